top-closure
===========

``freshet_top`` at the frozen RTL on the views of run partition-clocked,
built by ``make top`` (``FLOW_VARIANT=closure``, 8 threads) with three fixes
found by comparing the flow's estimates with sign-off on the layout of run
top-guided (design review C11 to C13), then judged by a whole
``signoff run`` (``-D variant=closure --record``, output in
build/signoff/top_closure_rec).

Cause of the open items of run top-guided
-----------------------------------------

*Slew.* The 40 worst slew pins of sign-off at SS (0.347 to 0.398 ns) were
read on the global route's parasitics of the same database
(``5_1_grt``, ``estimate_parasitics -global_routing``): 0.270 to
0.318 ns, 1.12 to 1.40 times less. Design repair at global route had left
each just under the limit of 0.32 ns. Fix: ``SLEW_MARGIN = 30`` in
flow/top/config.mk, so that every design repair before routing aims at
0.224 ns.

*Scan input hold.* Every scan_in hold path of the test modes was read at
FF twice, on the placed database with the placement estimate on which the
test modes' hold is repaired (``4_cts``), and on the routed one with
sign-off's SPEF. The routed paths were 56 to 125 ps faster (median of all
port paths 6.3 ps, fft_tdata paths 2 to 9 ps). On scan_in[176] the port
buffer's delay, which carries the port net, fell from 114.5 to 51.0 ps:
the placement estimate times the port net on the platform's signal layer,
while port_guides.tcl routes it on M7. Fix
(``flow/top/hold_needs.tcl``): paths from the south-edge inputs on M7 are
judged in a second pass with every signal net on M7, and input-port paths
get 35 ps more margin before routing. On the top-guided database that
pass read scan_in[176] at -8.7 ps, against -27.2 ps in OpenROAD on
sign-off's SPEF and -34.3 ps in sign-off.

*Setup after routing.* The routed ECO stage, run first without a setup
step on this run's routed database, read func setup at SS as -14.8 ps on
the flow's extraction, at three endpoints ``g_carrier[0].u_crs_gold/
next_c_init[22,23,26]``, reached from ``u_fft_ingress/head[193]`` through
buffers of design repair (a ``BUFx16f`` of fanout 23, a ``BUFx2`` of
fanout 12 into an ``AO32x1`` of 149.7 ps). That run was stopped during its
detailed route. Fix (``flow/top/hold_eco.tcl``): the stage first repairs
setup by sizing and threshold swaps alone (``repair_timing -setup
-skip_buffering -skip_gate_cloning -skip_buffer_removal``, 5 ps margin),
which keep every net and so its extraction, then places its hold cells.

Steps (variant ``closure``, against ``m7guide`` of run top-guided)
--------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - m7guide
     - closure
   * - design repair after placement (``3_4``)
     - 154 slew misses, 472 buffers, 3 resized
     - 471 slew misses, 1,156 buffers, 68 resized
   * - hold buffers of the tree step (func)
     - 4,686
     - 4,667
   * - test modes' hold before routing (``4_4``)
     - 306 delay cells on 259 pins
     - 600 delay cells on 411 pins
   * - design repair at global route
     - 45 slew misses, 58 buffers
     - 201 slew misses, 265 buffers, 25 resized
   * - hold buffers at global route (func)
     - 434
     - 385
   * - setup at global route (flow, SS)
     - +0.6 ps
     - +0.7 ps
   * - detailed route
     - 0 violations, 522,554 um, 68 min
     - 0 violations, 526,355 um, 66 min
   * - routed ECO stage: needs (flow's extraction)
     - not run in this form
     - hold: 27 endpoints in capture and 1 in shift (file), func at both
       corners; worst hold -5.0 ps; setup -14.8 ps at 3 endpoints
   * - routed ECO stage: edits
     - 
     - 2 threshold swaps (setup -14.8 to +7.5 ps), then 38 delay cells on
       38 pins, no cell moved
   * - routed ECO stage: detailed route of every signal net
     - 
     - 0 violations after 8 passes, 90 min; setup +4.1 ps, hold +1.4 ps
       on the flow's extraction

Incremental reroute, tried again
--------------------------------

The routed ECO stage clears the wires of every signal net before its
detailed route. To see whether a small ECO allows keeping them, the stage
was run on a copy of the m7guide routed database (variant ``inctest``)
with only the touched nets' wires destroyed: 4 cells resized, 47 delay
cells on 42 pins, no cell moved. The detailed router's first pass reached
971,370 markers at half its tiles, as on run top-clocked, and was stopped.
The stage keeps the full reroute.

Sign-off
--------

``signoff run signoff/freshet_top.toml -D variant=closure -j 14 --record``
(build/signoff/top_closure_rec, 27 min): **SIGNOFF FAIL, 24 passed;
failed: routing, drc, lvs, slack, electrical.**

.. list-table::
   :header-rows: 1

   * - check
     - top-guided
     - closure
   * - setup, func, SS
     - +4.0 ps
     - +12.5 ps
   * - hold, func, worst corner
     - met
     - +1.4 ps (FF)
   * - hold, shift and capture, worst corner
     - -34.3 ps (FF, scan_in[176]), seven capture paths to -2.2 ps
     - +1.5 ps (FF)
   * - slew over 0.32 ns
     - 169 pins at SS (worst 0.398 ns), 45 at TT, 52 at FF
     - 4 pins at SS (worst 0.381 ns), none at TT or FF
   * - routing, DRC, LVS
     - clean
     - failed: 25,870 Min_Area markers on M2 and 3,792 more on M3 to M6,
       3,307 corner-spacing markers, 30,316 V1 enclosures by M2, 8 wires
       missing from the GDS
   * - power on the workload, TT
     - 259.8 mW
     - 259.9 mW
   * - wire
     - 522,554 um
     - 526,368 um
   * - static IR drop at workload
     - 
     - 1.83% (12.8 mV)

Slack failed only on the six pending rows of run top-guided, under which
nothing now fails: timing is met in every mode at every corner. Clocks (45
of 45), gatesim, power, IR, crossings, equivalence and the bench passed.

*Cause of the routing, DRC and LVS failures.* The detailed route of the
ECO stage ended with 0 violations, but ``hold_eco.tcl`` extracted the
parasitics before it wrote the database, and extraction drops the router's
patches (sign-off's note: "no wire has a patch"). The markers are the
missing minimum-area patches and the via enclosures and corner spacings
that they had mended. Fix: the stage writes the database before it
extracts (commit e6a3a7a).

*Cause of the four slew pins.* Four inverters of
``u_re_fanout/g_lane[6].u_beat`` in the spine (x = 47 to 66 um) drive
about 240 um to partition 6's ``re_data`` pins at 0.330 to 0.381 ns. Fix:
the routed ECO stage sizes such drivers up one step a pass, with the
routed nets extracted again after each pass, 10% under the limit. A trial
on this layout's flow extraction took 13 steps in two passes (two
inverters twice) and left no cell pin over 0.288 ns, with setup and hold
unchanged.

A partial run with the pending rows of this layout (``--only
slack,electrical,routing,lvs``, build/signoff/top_closure_pending):
SIGNOFF PARTIAL, slack passed; routing, lvs and electrical open on those
rows alone.

Own checks on this layout
-------------------------

Run by hand (``make checks`` targets with ``TOP_VARIANT=closure``, and
build/signoff/freshet_top pointing at this sign-off): vt_share,
scan_check, scan_shift at both levels, four_state, well_taps,
pilot_check and bist_netlist at both levels pass, and so do the three
that read this sign-off's output:

* flat_timing: flat func setup +12.5 ps at SS, hold +1.4 ps at FF; shift
  and capture hold +1.5 ps at FF.
* clock_report: every register clock pin at or under 52.5 ps of slew at
  TT (test-control gate of group 0); flat mean register arrival 529.9 to
  536.9 ps at SS by group in func; skew inside group 3 107.3 ps at TT; the
  capture means 590.1 to 614.0 ps at SS.
* ir_budget: at 1.25 times the workload, 2.13% on VDD (partition 0.19%,
  top 1.94%) and 1.94% on VSS; in group 1's shift window 1.65% and 1.47%.

The layout pictures in doc/images stay those of run top-guided.

The stage again
---------------

The ECO stage of commit e6a3a7a was started again on this variant's
routed database (``make top-eco FLOW_VARIANT=closure``). It read the same
needs, made the same two threshold swaps, sized 12 drivers for slew (13
steps) and placed the same 38 delay cells, moving one cell. Its detailed route of every signal net ended with 0
violations (setup +4.6 ps, hold +0.7 ps on the flow's extraction), and
finish wrote the GDS. A partial sign-off of that layout (``--only
slack,electrical,routing,lvs,clocks,parasitics``,
build/signoff/top_closure_eco2, 7 min): slack 45 of 45 (setup +12.5 ps at
SS, hold +0.7 ps func and +2.2 ps test modes at FF), clocks 45 of 45,
parasitics passed; routing, LVS and electrical failed only on the pending
rows of the first ECO, under which nothing now fails (no slew pin over the
limit, no routing marker, no wire missing from the GDS). The rows are
removed. DRC and the other checks have not run on this layout, and the own
checks above were run on the first ECO's layout.

Whole sign-off of the second ECO layout
---------------------------------------

``signoff run signoff/freshet_top.toml -D variant=closure -j 7 --record``
on the layout of the stage's second run (build/signoff/top_closure_final,
51 min beside ``make signoff`` in a fresh clone): **SIGNOFF PASS,
freshet_top: 29 passed**; not applicable: frozen, antenna, rebuilt, faults,
record.

.. list-table::
   :header-rows: 1

   * - check
     - first ECO (top_closure_rec)
     - second ECO (top_closure_final)
   * - setup, func, SS
     - +12.5 ps
     - +12.5 ps
   * - hold, func, FF
     - +1.4 ps
     - +0.7 ps
   * - hold, shift and capture, FF
     - +1.5 ps
     - +2.2 ps
   * - slew over 0.32 ns
     - 4 pins at SS, worst 0.381 ns
     - none; worst 0.283 ns at SS (``u_re_fanout/g_lane[6].u_beat``)
   * - routing
     - failed (patches lost)
     - 0 violations, 0 opens, 0 shorts of 36,280 signal nets
   * - DRC
     - failed (patches lost)
     - passed on 404 of 2,016 windows; 0 wires or cells differ between
       GDS and database
   * - LVS (traced)
     - failed (8 wires missing from the GDS)
     - 0 opens of 36,282 nets, 0 shorts, 0 untapped n-wells
   * - register clock-pin slew, TT
     - 52.5 ps
     - 45.7 ps (sign-off's clocks check, func)
   * - port skew, core_clk, SS
     - 
     - 45.2 ps (limit 50), 0 of 595 port registers over
   * - static IR drop at workload
     - 1.83% (12.8 mV)
     - VDD 1.83% (12.8 mV), VSS 1.53% (10.7 mV)
   * - power on the workload, TT
     - 259.9 mW
     - 259.9 mW
   * - wire
     - 526,368 um
     - 526,349 um, 397,483 vias
   * - mutants, all / control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Gate-level simulation (24 of 24), the bench (17 of 17), equivalence, the
RTL proofs, crossings, coverage (99.7% lines and branches), the
constraints checks and the goals passed as well.

Own checks on the second ECO layout
-----------------------------------

``make -k checks check-bist-netlist PARTITION_VARIANT=clocked
TOP_VARIANT=closure``, with build/signoff/freshet_top pointing at
top_closure_final: every check passes (vt_share, scan_check and
scan_shift at both levels, four_state, flat_timing, clock_report,
ir_budget, well_taps, pilot_check, bist_netlist at both levels).

* flat_timing: func setup +12.5 ps at SS, hold +0.7 ps at FF; shift and
  capture hold +2.2 ps at FF; the partitions' own paths in the flat
  design +72.0 ps setup at SS and +3.1 ps hold at FF.
* clock_report: every register clock pin at or under 52.5 ps at TT (the
  test-control gate of group 0; the worst func pin 45.7 ps); mean register
  arrival in func 529.7 to 536.9 ps at SS by group, 344.4 to 349.0 ps at
  FF; skew inside a group at TT 37.0 to 107.2 ps (group 3); the capture
  means 590.0 to 614.0 ps at SS (24.0 ps apart) and 386.2 to 400.9 ps at
  FF (14.7 ps apart).
* ir_budget: at 1.25 times the workload, VDD 2.13% (partition 0.19%, top
  1.94%) and VSS 1.94%; in group 1's shift window 1.65% and 1.47%.
* scan_shift: 180 chains, 72,493 scan_out bits compared, 0 errors at the
  top; 16 chains, 5,102 bits, 0 errors in the partition.
* bist_netlist: 5,148 cycles, 8 of 8 signatures match on the final
  netlists of both levels, and the two planted SRAM faults are each seen
  in their own partition alone.
* well_taps: 3,590 n-wells, 0 untapped.

The layout pictures doc/images/top.png and top_clock.png showed this
layout (``make top-image FLOW_VARIANT=closure TOP_IMAGE_STAGE=6_final``,
then ``make doc-images``) until release 1.1, whose top they now show.
