make-signoff-1.2b
=================

Release 1.2's third layout, from one ``make signoff`` in a fresh clone of
commit 77ecda9 with build/ empty, on this machine's 15 cores (partition
flow 8 threads, top flow 12, the partition's sign-off 3 beside the top's
flow, the top's ``signoff run -j 8``). Beside it ran three trials of the
tree step on the work tree's own build (12 and 4 threads, 02:35 to 03:08
UTC), the partition's ``signoff run --release`` (3 threads, from 04:10)
and the top's (4 threads, from the top's sign-off onwards), so the times
are upper bounds.

The RTL, the partition's flow and the partition are release 1.2's. Only
the top's clock-tree flow changed (commit 77ecda9), for the two clock
figures that run make-signoff-1.2 missed:

* The tree step's branch split also takes a buffer of the tree builder
  whose loads' input capacitance times the distance to its farthest load
  passes 1300 fF um (``TOP_CTS_SPLIT_LOAD_REACH``). On run
  make-signoff-1.2, ``clkbuf_2_0_0_clock_spine_1_1_chain_0_net`` drove 8
  leaf buffers and an ``INVx13`` dummy load, 27.6 fF at TT up to 51.2 um
  away; after routing its output read 23.2 ps and its far loads up to
  71.6 ps. Sign-off's extraction gave that net 12.9 fF and 2.4 kOhm of
  wire, so the far loads hung on a long minimum-width trunk, which a
  stronger driver does not mend. No buffer of the tree builder under
  1300 fF um read more than 54.4 ps there. The split reads the Liberty
  capacitance of the tree step's session (slow corner first), about 10%
  over the TT figures above, so it took 15 branches (6 before): 12 in its
  first pass and 3 of their parents, whose twins then stood more than
  100 um apart.
* The routed ECO stage may split a buffer of the tree builder whose loads
  are all leaf buffers or dummy loads, where it stays over its mark as the
  strongest cell; before, it left every buffer above another clock
  buffer. A second split of one buffer takes the next free name. It did
  not act on this layout.
* The spine registers aim 10 ps after the partitions' mean register
  arrival at SS (was 7) and 5 ps at FF, since on run make-signoff-1.2 the
  spine's mean came 3.5 to 7.9 ps before the partitions' at SS and within
  2.6 ps at FF.

Trials (tree step only, on release 1.2's placement, which the clean run
rebuilt byte for byte): the commit's tree step at 12 threads gave the same
``4_1_cts.odb`` as the clean run. With the lead at 7 ps and the split mark
at 1300 or 1500 fF um (4 threads), the partition chains took the same
``BUFx4f`` trim before a ``BUFx24`` as at 10 ps, where run
make-signoff-1.2 had a ``BUFx16f``: the added splits made the latest spine
chain later at FF, so the partition pins come about 3.5 ps later on the
placement's estimate. The lead and the mark of the commit were kept.

Run
---

=====================  ==============================================================
step                   outcome
=====================  ==============================================================
start, end             02:34:15 to 06:05:18 UTC, 3 h 31 min
partition flow         02:34 to 03:17: synthesis to GDS and its three views, byte for
                       byte those in views/
partition sign-off     SIGNOFF PASS, 29 checks (setup +40.7 ps SS, hold +4.6 ps,
                       30.64 mW, the figures of run release-1.2)
top flow               03:17 to 04:46: tree step to 03:31, global route to 03:37
                       (no overflow), detailed route to 04:09 (9,025 violations after
                       the first pass, 0 at the end), routed ECO stage to 04:42
top sign-off           SIGNOFF PASS, 29 checks
own checks             11 of 12 pass; ir_budget fails, as before
slot-start check       RTL and netlist pass
exit                   2 (``make signoff: partition 0, top 0, own checks 2,
                       slot-start check 0``)
=====================  ==============================================================

Tree step::

  post_cts.tcl: 15 branches split            (make-signoff-1.2: 6)
  trim: partition chains, BUFx4f_ASAP7_75t_L then BUFx24_ASAP7_75t_L (was BUFx12_ASAP7_75t_L)

Routed ECO stage::

  clock_slew: 898 clock cells, 0 over 54 ps at their loads (worst 52.9 ps)
  clock_slew_eco: 0 clock cells to resize, 0 buffers to split and 0 gates to buffer
  hold_eco: 3 cells resized for setup and slew
  hold_eco: 2 pins get delay chains of 2 cells
  worst slack max 6.6, min 4.5

Top sign-off (build/signoff/freshet_top):

=====================================  ==================  ==============
figure                                 make-signoff-1.2    this run
=====================================  ==================  ==============
setup slack, func, SS                  +9.2 ps             +7.9 ps (eq_tdata[172] budget)
hold slack, func, FF                   +3.0 ps             +4.5 ps
hold slack, shift and capture, FF      +3.0, +0.9 ps       +4.5, +2.9 ps
worst slew, SS                         0.259 ns            0.288 ns
static IR drop at the workload         1.84% VDD           1.84% VDD, 1.53% VSS
power on the workload, TT              258.9 mW            259.0 mW
cell area                              5,549.9 um2         5,543.5 um2
wire                                   408,662 um          408,691 um
=====================================  ==================  ==============

The setup slack of register paths at SS is +22.9 ps (``eq_tready`` into
``u_output_aligner/bank_valid[1]``); the +7.9 ps is an output budget. The
capture hold at FF is ``g_return[4].u_signature/out[20]`` into
``u_bist_controller/signatures[148]``.

Own checks (make signoff's log)::

  vt_share, scan_check (both levels), scan_shift       PASS
  four_state, well_taps, pilot_check                   PASS
  bist_netlist (both levels)                           PASS
  slot_start_check (RTL and netlist)                   PASS
  flat_timing                                          PASS   func setup +11.6 ps SS, hold +4.5 ps FF,
                                                              capture hold +2.9 ps FF, load hold +20.1 ps FF
  clock_report                                         PASS   two targets open in signoff/pending
  ir_budget                                            FAIL   VDD top 14.90 mV, 2.13% (as run release-1.2)

Clock report (sign-off's netlist and parasitics)::

  core_clk at the partition clock pins, after the port SS  func     278.7  250 open  u_partition_4/core_clk
  mean register arrival, partitions included           SS  func     471.4  600 met
  registers on port paths, from that mean              SS  func      17.7   20 met
  registers on port paths, from that mean              FF  func      15.9   20 met
  skew inside a group                                  TT  func      41.5   40 open  core_clk group 2
  group means in capture, from each other              SS  capture   11.7   20 met
  group means in capture, from each other              FF  capture    3.5   20 met
  slew at the top's clock pins                         TT  func      53.5   60 met   clkbuf_leaf_15_clock_spine_2_2_chain_0_net/A
  slew at the top's clock pins                         TT  shift     53.6   60 met   clock_test_east_repeat_0/A
  slew at the partitions' clock pins                   TT  func      51.4   60 met

The clock report ran with the ceilings 278.8 and 43.4 ps. Skew inside the groups at TT: 37.5, 31.6, 41.5 and
36.8 ps; group 2 runs from 345.6 ps (the spine's earliest registers) to
387.1 ps (the partitions' SRAM clocks). The partition pins read 271.7 to
278.7 ps over the eight, through one ``BUFx24`` behind a ``BUFx4f``
trim.

Beside the run, on the same build:

* ``signoff run signoff/freshet_partition.toml -D variant=clocked
  --release -j 3`` (build/signoff/partition_release): **SIGNOFF PASS,
  freshet_partition: 30 passed**.
* ``signoff run signoff/freshet_top.toml -D variant=shallow --release -j
  4`` (build/signoff/top_release): **SIGNOFF PASS, freshet_top: 30
  passed**, ``record`` 19 of 19.
* ``make handoff``: both packages with their ``SHA256SUMS``, which check;
  the partition's LEF and three Liberty files equal the committed views/.
* ``make top-image TOP_IMAGE_STAGE=6_final`` and ``make doc-images``: the
  top pictures in doc/images.

Not run on this layout: ``make check-selftest`` (it passed on run
make-signoff-1.2's layout), ``make ir-report`` (the IR budget's figures
equal run release-1.2's), ``make scan-map`` and ``make hold-census``.

Repeat on commit a879c79
------------------------

The first run's build was gone before ``make check-selftest``, ``make
ir-report``, ``make scan-map`` and ``make hold-census`` could read it, so
a second ``make signoff`` ran in a fresh clone of commit a879c79, whose
flow differs from 77ecda9 only in comments, with build/ empty, from
02:21 UTC. This machine ran about twice as slowly as on the first run:
the partition's detailed route took 45 min 16 s and the top's
77 min 32 s. Beside it ran the partition's ``signoff run --release`` (3
threads, from 05:05), ``.ci/run`` on a clean clone of commit 9ea4c47
(05:00 to 05:48) and, from the top's sign-off on, the top's ``signoff
run --release`` (4 threads).

=====================  ==============================================================
step                   outcome
=====================  ==============================================================
partition flow         02:21 to 03:45; its three Liberty views byte for byte those in
                       views/, and its LEF too below views/' three header lines
partition sign-off     SIGNOFF PASS, 29 checks, the figures above
partition release      ``signoff run --release -j 3``: SIGNOFF PASS, 30 checks
top flow               to 07:15; tree step as in the first run (15 branches split in
                       three passes, partition chains ``BUFx4f`` then ``BUFx24``);
                       routed ECO stage: 0 clock cells resized or split, 3 cells
                       resized, 2 pins with delay chains, worst slack max 6.6 and
                       min 4.5 ps, as in the first run
top pictures           ``make top-image TOP_IMAGE_STAGE=6_final`` and ``make
                       doc-images``: byte for byte the committed pictures of the
                       first run
CI                     ``.ci/run`` on a clean clone of commit 9ea4c47: passed,
                       47 min 16 s
=====================  ==============================================================

Not finished when this record was written: the top's sign-off and its
``signoff run --release``, the own checks that read the layouts or the
sign-off, and ``make handoff`` (which ran on the first run's build).
``make scan-map`` stopped at once, since
it reads the flat timing of the load mode, which ``make
check-flat-timing`` writes after the top's sign-off. ``make
check-selftest``, ``make ir-report`` and ``make hold-census`` wait for the
top's sign-off and have not run.
