release-1.2
===========

Both levels of release 1.2 were first built anew from the RTL in the work tree of
commit ab0ba6a, with build/ empty, by the targets that ``make signoff``
runs, one after the other: ``make signoff-partition-build``, ``make
handoff-views``, then ``make signoff-partition-run`` beside ``make top
FLOW_VARIANT=shallow``. Flows on 8 threads, the partition's sign-off on 6.
Other runs shared the machine (the testbench's functional checks on 4
threads during the partition's routing), so the times are upper bounds.

The RTL differs from release 1.1 in three places: the slot-start
configuration rule in ``core_registers``, ``fft_ingress`` and
``freshet_top``, the 13-bit saturation of pilot removal and CRS extraction
in ``ingest``, and the slot count wrapping from 9 to 0 in
``core_registers``. The top's flow also repairs hold in the load of the
test-control chain (``constraints/freshet_top_load.sdc``).

Partition
---------

Synthesis gave 40,550 cells (release 1.1: 40,353). The detailed router
took 48 min on 8 threads (release 1.1: 26.6 min), with 7,322 violations
after its first pass and none after the last. The views were written one
corner a session from ``6_final`` and copied to views/ (commit cfb33b1).
The LEF changed only in its threshold-layer obstructions, which end
0.09 um lower, and the Liberty arcs moved with the new placement.

``signoff run signoff/freshet_partition.toml -D variant=clocked -j 6
--record`` (build/signoff/freshet_partition)::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  slack        54 of 54 items passed, 382 s
  PASS  bench        15 of 15 items passed, 1389 s
  SIGNOFF PASS freshet_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ==============  ==============
figure                                 release 1.1     release 1.2
=====================================  ==============  ==============
setup slack, func, SS                  +61.8 ps        +40.7 ps
hold slack, every mode and corner      +3.1 ps         +4.6 ps
power on the workload, TT              30.66 mW        30.64 mW
cell area                              5,458.5 um2     5,483.2 um2
wire                                   192,907 um      194,046 um
synthesized cells                      40,353          40,550
=====================================  ==============  ==============

The partition's ``signoff run --release`` on the same build
(build/signoff/partition_release, 3 threads) gave SIGNOFF PASS, 30 checks
passed, ``record`` included.

The own checks that read only the partition's layout or the RTL passed:
``make check-scan-shift-partition`` (16 of 16 chains, 315 to 316 flops)
and ``make check-pilots`` (config and slot_length, 0 of 569,856 pilots
differ in slot_length).

Top, first attempt
------------------

``make top FLOW_VARIANT=shallow`` (8 threads) ran from 21:06 UTC. Synthesis
took 1 min, the tree step 10 min with its hold repair, global routing 13
min with no overflow (511,828 um of guides). The hold repair after the tree
judged the new load mode with the gates' arcs open and found one miss there,
``count[0]`` from ``scan_in[180]`` at -10.5 ps at FF, which it mended with
the others (205 pins, 254 cells). The detailed router took 1 h 46 min and
ended with 0 violations and 408,543 um of signal wire. The routed ECO stage
was stopped 1 h 24 min in, while it was routing every signal net again, and
its build folder was lost with the machine, so that attempt has no final
database.

Rebuild
-------

Both levels were built again from an empty build/ on commit ba7f73a, which
runs the top's flow on 12 threads and judges the hold repair's three modes
side by side. ``make signoff-partition-build`` ran first (8 threads). The
top's first start, beside it, stopped in the tree step, because the tree
step reads the partition's register insertion
(``freshet_partition_slow.insertion``), which only the partition's views
step writes. The top was then started again from synthesis once the views
were written.

The partition came out as before. The detailed router took 23 min (12,074
violations after its first pass, none after the last), and the hand-off
views are byte for byte those in views/. Its sign-off with ``--record``
(build/signoff/freshet_partition, 4 threads, 46 min) gave SIGNOFF PASS with
29 checks and the same 16 figures as above, and ``--release`` (3 threads,
54 min) SIGNOFF PASS with 30 checks. ``make check-scan-shift-partition``
and ``make check-pilots`` passed again.

The top took 1 h 50 min from 03:46 UTC. The tree step took 8 min with its hold
repair (205 pins, 254 cells, as before), global routing 8 min
(511,828 um of guides, no overflow) and the detailed router 36 min (9,363
violations after its first pass, none after the fourth, 408,543 um). Every
figure of the routed database equals the first attempt's. The routed ECO
stage took 42 min::

  clock_slew_eco: 5 clock cells to resize, 0 buffers to split and 0 gates to buffer
  hold_needs: 9 endpoint misses in capture
  hold_needs: 8 endpoint misses in shift
  hold_needs: 0 endpoint misses in load    (worst slack min 20.0)
  hold_eco: 196 output budgets of core_clk 12 ps tighter for setup
  hold_eco: 20 cells resized for setup and slew
  hold_eco: 121 pins get delay chains of 132 cells
  hold_eco: wires of all 34522 routed signal nets cleared for the detailed route
  worst slack max 3.0
  worst slack min 1.3

Its detailed route ended with 0 violations after four passes (9,426 after
the first) and 408,668 um of wire. Finish took 5 min.

``signoff run signoff/freshet_top.toml -D variant=shallow -j 8 --record``
(build/signoff/freshet_top, 48 min)::

  PASS  slack        45 of 45 items passed, 416 s
  PASS  ir           2 of 2 items passed, 778 s
  PASS  drc          3 of 3 items passed, 2897 s
  SIGNOFF PASS freshet_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==============  ==============
figure                                 release 1.1     release 1.2
=====================================  ==============  ==============
setup slack, func, SS                  +14.3 ps        +17.6 ps
hold slack, func, FF                   +3.0 ps         +1.3 ps
hold slack, shift and capture, FF      +3.5, +3.0 ps   +1.3, +0.06 ps
worst slew, SS                         0.302 ns        0.276 ns
static IR drop at the workload         1.83% VDD       1.84% VDD (12.9 mV), 1.53% VSS
power on the workload, TT              260.1 mW        258.9 mW
cell area                              5,792.5 um2     5,560.1 um2
wire                                   524,130 um      408,669 um
synthesized cells                      26,396          26,646
hold and delay cells                   5,182           5,265
=====================================  ==============  ==============

The release 1.1 column is run make-signoff. The wire figure is 22% below
release 1.1's, and the router's own total agrees with it; the cause has not
been traced. The hold slack at FF in capture,
+0.055 ps, is ``u_fft_ingress/head[44]`` to a lane register of the
re-fanout, and flat timing reads it at +0.1 ps. The IR figure is sign-off's,
at 1.0 times the workload with SRAM loads from its own power check.

``signoff run signoff/freshet_top.toml -D variant=shallow --release -j 4``
(build/signoff/top_release, beside the sign-off above, 89 min) gave
SIGNOFF PASS with 30 checks.

Own checks on the final layouts (build/<target>.log)::

  make check-vt-share              PASS     4 s
  make check-scan                  PASS    11 s
  make check-scan-shift-top        PASS  1215 s   180 of 180 chains, 72,487 bits, 0 errors
  make check-four-state            PASS    69 s
  make check-well-taps             PASS    31 s
  make check-bist-netlist          PASS  1012 s   5,148 cycles, 8 of 8 signatures at both levels
  make check-slot-start-netlist    PASS   348 s
  make check-flat-timing           PASS   618 s   load: setup +1,129.6 ps SS, hold +20.0 ps FF
  make check-clock-report          FAIL  1030 s
  make check-ir-budget             FAIL   185 s
  make hold-census                 done   499 s   5,265 hold and delay cells

The RTL's slot-start check (``make check-slot-start``, 1,078 s), which the
netlist check compares with, passed before the flows.

Flat timing reads func setup +12.7 ps at SS and hold +1.3 ps in func and
+0.1 ps in capture at FF. The load of the test-control chain is met at both
corners, the worst hold being ``se_retimed`` from ``se_sample`` at +20.0 ps
at FF.

The clock report fails on one target with no pending row::

  core_clk at the partition clock pins, after the port SS  func  291.7  250 open  u_partition_4/core_clk
  skew inside a group                                  TT  func   43.3   40 open  core_clk group 2
  slew at the top's clock pins                         TT  func   70.1   60 MISSED clkbuf_leaf_0_clock_spine_2_2_chain_0_net/A
  slew at the partitions' clock pins                   TT  func   51.4   60 met

The leaf buffer's input hangs below ``clkbuf_1_1__f_clock_spine_2_2_chain_0_net``,
which the routed ECO stage took from ``BUFx16f`` (72.2 ps) to ``BUFx24``
(69.9 ps), the strongest buffer. It drives other clock buffers, so the
stage does not split it. The miss stands in signoff/pending
(``clock_report_top_slew``). The partitions' clock pins, open on release
1.1 at 64.2 ps, now meet 60 ps, so ``clock_report_slew`` has left the list.

The IR budget, with every load at 1.25 times its workload power, fails on
the top's share::

  rail scenario  partition mV      %   top mV      %   sum mV      %  top power mW
  VDD  workload          1.20   0.17    14.90   2.13    16.10   2.30     302.0  FAIL: top over its 2.0%
  VSS  workload          1.23   0.18    13.50   1.93    14.73   2.10     302.0  ok

The top's grid is release 1.1's, on which release 1.1's figures scaled to
about 2.12%, so the miss was expected. It stands in signoff/pending
(``ir_budget_top_share``). ``make ir-report`` wrote the IR drop report
from the same loads.

``make handoff`` (351 s) wrote both folders. Their ``SHA256SUMS`` match,
and the partition's LEF and three Liberty files equal views/ byte for
byte. ``make scan-map`` rewrote the scan map, which now states that the
load is timed.

``make check-selftest`` (2,149 s) passed, every own check failing on its
bad input, the load mode's case (400 ps of latency at the sampling gate's
output) included. ``.ci/run`` on a clean clone of commit 110387b passed in
1,457 s.

Not run: ``make signoff`` as one command. Its targets ran one by one, as
above.
