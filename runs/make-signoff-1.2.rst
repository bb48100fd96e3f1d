make-signoff-1.2
================

Release 1.2's final layout, from one ``make signoff`` in a fresh clone of
commit 9ae7430 with build/ empty, on this machine's 15 cores (partition
flow 8 threads, top flow 12, the partition's sign-off 3 beside the top's
flow, the top's ``signoff run -j 8``). Beside it ran a global route of
the last trial below (6 threads, 17:56 to 18:20), the clock report on the
top flow's own netlist and extraction (3 jobs, 20:28 to 20:52) and ``make
check-selftest`` (from 21:20), so the times are upper bounds. A first
start on commit 01a8eb2 was stopped after 14 minutes, in the partition's
flow, when the trial of that commit's tree step read group 0's mux
slower.

The RTL and the partition's flow are release 1.2's (run release-1.2). The
top's clock tree changed in four places (commits 01a8eb2 and 9ae7430):

* A buffer of the tree builder whose loads include the tree builder's own
  dummy loads (``clkload*``) is split like any other wide branch. On
  release 1.2's first layout the dummy load beside
  ``clkbuf_1_1__f_clock_spine_2_2_chain_0_net`` (7 leaf buffers over
  121.7 um) kept it whole, and its loads read 70.1 ps at TT.
* A gate with a tree of its own stands at its loads' centre before its
  chain is built. The output aligner's aligned-word gate had started its
  chain on group 3's region-2 feed, 44 um from where it ended, and its 194
  registers read 66.7 ps at SS after their group's target in the first
  balance round, which set two partition chain stages.
* A larger gate's chain that starts more than 150 um from its tap keeps a
  path of its own, and every far chain or feed of a group hangs on one
  shared root at the mux. With a root of its own for each far chain,
  group 0's mux drove four roots and was 16 ps slower at SS on the
  placement's estimate.
* The partition chains take whole stages up to the latest spine chain's
  need, and a trim of their last stage adds the rest (``BUFx4f`` then
  ``BUFx16f`` here, the latest spine chain then 7.8 ps early at SS and
  9.7 ps late at FF on the placement's estimate).

Trials on the work tree's own build, tree step only, on release 1.2's
placement: with the first two changes alone, group 0's region-2 gate
chain became the latest, 12.4 ps late with one partition stage, and the
trim put the partition pins back where two stages had them (408.3 to
421.0 ps at SS on the placement's estimate, from the clock's edge); with
a root of its own for each far chain, groups 1 to 3 moved 10 ps earlier
and group 0 5.5 ps later; with the shared far root, 398.0 to 408.9 ps.

Run
---

=====================  ==============================================================
step                   outcome
=====================  ==============================================================
start, end             17:55:32 to 21:41:33 UTC, 3 h 46 min
partition flow         17:55 to 18:37: synthesis to GDS and its three views, byte for
                       byte those in views/
partition sign-off     SIGNOFF PASS, 29 checks (setup +40.7 ps SS, hold +4.6 ps,
                       30.64 mW, the figures of run release-1.2)
top flow               18:39 to 20:24 (1 h 45 min): tree step 8 min, global route
                       7 min (no overflow), detailed route 38 min (9,164 violations
                       after the first pass, 0 after the seventh, 408,623 um), routed
                       ECO stage 39 min, finish 4 min
top sign-off           SIGNOFF PASS, 29 checks (48 min, DRC 47 min of it)
own checks             10 of 12 pass; clock_report and ir_budget fail
slot-start check       RTL and netlist pass
exit                   2 (``make signoff: partition 0, top 0, own checks 2,
                       slot-start check 0``)
=====================  ==============================================================

Tree step::

  clock_tree.tcl: 9 gates with a tree of their own at their loads' centre
  post_cts.tcl: 6 branches split             (release 1.2's first layout: 5)
  trim: partition chains, BUFx4f_ASAP7_75t_L then BUFx16f_ASAP7_75t_L (was BUFx12_ASAP7_75t_L)
  post_cts.tcl: 22 chains trimmed
  repair: 4,301 hold buffers                 (4,314)
  test modes: 379 pins get delay chains of 435 cells   (205 pins, 254 cells)

Routed ECO stage::

  clock_slew: 886 clock cells, 6 over 54 ps at their loads
  clock_slew_eco: 6 clock cells to resize, 0 buffers to split and 0 gates to buffer
  clock_slew_eco: clkbuf_2_3_0_clock_spine_0_1_chain_0_net left, 54.8 ps at its loads as the strongest cell
  clock_slew_eco: clkbuf_2_0_0_clock_spine_1_1_chain_0_net left, 69.1 ps at its loads as the strongest cell
  clock_slew_eco: clkbuf_1_1_0_clock_spine_2_1_chain_0_net left, 56.7 ps at its loads as the strongest cell
  hold_needs: 0 endpoint misses in shift, capture and load
  hold_eco: 8 cells resized for setup and slew
  hold_eco: 1 pins get delay chains of 1 cells
  detailed route: 9,114 violations after the first pass, 0 after the seventh, 408,661 um
  worst slack max 5.8, min 3.0

Top sign-off (build/signoff/freshet_top):

=====================================  ==============  ==============
figure                                 first layout    final layout
                                       (release-1.2)
=====================================  ==============  ==============
setup slack, func, SS                  +17.6 ps        +9.2 ps (eq_tdata[177] budget)
hold slack, func, FF                   +1.3 ps         +3.0 ps
hold slack, shift and capture, FF      +1.3, +0.06 ps  +3.0, +0.9 ps
worst slew, SS                         0.276 ns        0.259 ns
static IR drop at the workload         1.84% VDD       1.84% VDD, 1.53% VSS
power on the workload, TT              258.9 mW        258.9 mW
cell area                              5,560.1 um2     5,549.9 um2
wire                                   408,669 um      408,662 um
=====================================  ==============  ==============

The setup slack of register paths at SS is +19.7 ps (``eq_tready`` into
``u_output_aligner/bank_valid[1]``); the +9.2 ps is an output budget. The
capture hold at FF is ``u_fft_ingress/head[126]`` into a lane register of
the re-fanout.

Own checks (make signoff's log)::

  vt_share, scan_check (both levels), scan_shift       PASS   16 of 16 and 180 of 180 chains, 0 errors
  four_state, well_taps, pilot_check                   PASS
  bist_netlist (both levels)                           PASS   5,148 cycles, 8 of 8 signatures
  slot_start_check (RTL and netlist)                   PASS
  flat_timing                                          PASS   func setup +13.6 ps SS, hold +3.0 ps FF,
                                                              capture hold +0.9 ps FF, load hold +20.3 ps FF
  clock_report                                         FAIL
  ir_budget                                            FAIL   VDD top 14.90 mV, 2.13% (as run release-1.2)

Clock report (sign-off's netlist and parasitics)::

  core_clk at the partition clock pins, after the port SS  func     278.8  250 open   u_partition_4/core_clk
  mean register arrival, partitions included           SS  func     471.5  600 met
  registers on port paths, from that mean              SS  func      18.7   20 met
  registers on port paths, from that mean              FF  func      16.2   20 met
  skew inside a group                                  TT  func      45.0   40 WORSE  core_clk group 2; above 43.4
  group means in capture, from each other              SS  capture   14.2   20 met
  group means in capture, from each other              FF  capture    4.9   20 met
  slew at the top's clock pins                         TT  func      71.6   60 MISSED clkbuf_leaf_22_clock_spine_1_1_chain_0_net/A
  slew at the partitions' clock pins                   TT  func      51.4   60 met

The partition pins moved from 291.7 ps to 278.8 ps (271.2 to 278.8 ps
over the eight; the partition chain is one ``BUFx16f`` behind a
``BUFx4f`` trim, 53.2 ps with wire at ``u_partition_4`` where two
``BUFx12`` took 62.5 ps). The pins below ``clkbuf_1_1__f_clock_spine_2_2_chain_0_net``
are no longer among the ten worst (at most 53.5 ps there). The slew
target is now missed at four leaf inputs below
``clkbuf_2_0_0_clock_spine_1_1_chain_0_net`` (71.6, 70.8, 68.8 and
66.3 ps), a buffer of the tree builder with 8 leaf buffers over 69.5 um
and the tree builder's ``INVx13`` dummy load, which the routed ECO stage
took to ``BUFx24`` and left. The same buffer, with the same dummy load,
stands in the tree of release 1.2's first layout; the worst pin there hid
it, and its figure on that layout was not read. The tree step's split
does not take it (8 buffers, 69.5 um), and the routed ECO stage does not
split a buffer above other clock buffers. Skew inside group 2 rose from
43.3 to 45.0 ps (343.0 to 388.0 ps at TT); its earliest registers have
not been traced.

Not run on this layout: ``make ir-report`` and ``make scan-map`` (the IR
budget and the placement, and so the chains, are those of run
release-1.2, whose reports stand), ``make handoff``, ``make
hold-census`` and ``signoff run --release``.

``make check-selftest`` on the same build (21:20 to 21:58 UTC, beside the
command's last checks) gave ``selftest: PASS``: every own check failed on
its bad input, the clock report on a leaf buffer of the partition's tree
cut down to ``HB1xp67`` (112 of 112 pins over, worst 103.0 ps) and on a
buffer of the top's tree cut down the same way (10 of 10 buffer inputs
over, worst 501.6 ps).
