eco1
====

The slot-start configuration ECO (release 1.2) on release 1.1's final top
(``build/top/results/asap7/freshet_top/shallow/6_final.odb``, the sixth
layout of run top-shallow), variant ``eco1``. The design is in the
slot-start configuration ECO document; this record gives the runs.

Starting point
--------------

On release 1.1's RTL the bench run ``slot_start_write`` fails, as its
document lists, and the slot-start check fails on release 1.1's RTL and on
its final netlist (``scripts/slot_start_check --rtl rtl`` and ``--netlist
build/top/results/asap7/freshet_top/shallow/6_final.v``, 1,233 s and
408 s on 4 jobs)::

  slot_start_write: 1 of 6 slots with a DMRS write near their start are not processed as the specification states
  DMRS, CRS_CELL, CRS_TONES: neither value at w = x - 3 and x - 2, under every condition
  SLOT: a wrong number for x - 3 <= w <= x
  191 misses and 2,593 cycles popped in w + 2 or w + 3, in 1,410 slots and trials

First cut: 20 cells
-------------------

The first patch had the two-cycle stop after each per-slot write and the
kept ``SLOT`` write, 4 registers and 16 gates. The edit script placed them
on filler runs with every start cell locked (0 um of displacement) and
routed every signal net again from its guides: 35,663 nets, 72.5 minutes
on 8 threads, 11,387 markers after the first pass and none after the
seventh. A sign-off run of that layout was stopped after these results::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        45 of 45 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  FAIL  electrical   fail slew/func/SS: 4 pins over; worst eco1_stall_age/A 0.3393 ns (at most 0.32)
  FAIL  frozen       fail listed: 25 frozen.except names that match no change
  FAIL  design       fail bench/inside: 5 places where the bench reaches inside the design
  ERROR gatesim      the bench does not build

* The slew misses were on the ECO's own long nets: an ``INVx1`` driving
  the core reset 75 um to the age registers, and an ``AND3x1`` from the
  decode to the stall register. The gate that reads only new cells had
  gone beside the slot number, by default, 60 um from its peers.
* Sign-off does not compare fillers, so an ``except`` list of the fillers
  taken out matches nothing. The list is gone.
* The ECO's design file named the patched bench, whose sweep probes the
  register file and the ingress by hierarchy. The design file names the
  locked bench again, and the sweep runs only in the slot-start check.

Sweep: slots of four beats or fewer
-----------------------------------

The slot-start sweep on the first cut's RTL passed every condition but
``short``, with 144 misses there: a slot whose first beat left within four
cycles of the one before took that slot's number, in release 1.1 too. The
generators take the number three cycles before a pop, and the count lands
two cycles after one (design review, row E6).

Second cut: 28 cells
--------------------

The patch now also holds the input buffer for four cycles after every slot
start (``slot_gap`` in the ingress). Its netlist edit adds 6 registers and
22 gates. Each cell with a peer on a start cell goes by its start peers,
and a cell whose peers are all new goes by theirs. The stall registers are
``SDFHx2`` and the core reset inverter ``INVx3``, and each new register
takes the clock leaf of its own unit's nearest flop. On the placed
database, estimated parasitics give at most 221 ps of slew at any new
pin. The goals were set again for this change before its layout's first
sign-off run.

The 28-cell layout routed clean (11,708 markers after the first pass,
none after the seventh, 68 minutes) but failed sign-off's setup by
18.1 ps at SS in func, on 6 of 17,113 endpoints::

  fail setup/func/SS: -0.018057 ns (at least 0), u_fft_ingress/head[193]$_DFF_P_/QN to g_carrier[0].u_crs_gold/next_c_init[22]$_DFFE_PP_/D

The guard's OR gate was a second load on the ingress head's slot flag,
which starts the generators' critical path: the flag's ``QN`` went from
1.23 fF and 86.5 ps (release 1.1) to 5.02 fF and 117.1 ps, and its
rebuffer from 26.4 to 33.9 ps. Every other item of that run that had
finished passed, hold and slew among them.

Final cut: 27 cells
-------------------

The guard now takes the pop from the ``slot_start`` flop's input, which is
the pop outside reset, through one inverter (in reset the hold and
``fft_tready`` flops load 0 either way, and equivalence proves the
registers' next states). That leaves the head's flag with its release
load. The edit adds 6 registers and 21 gates and takes out 34 fillers and
decaps, and the route again ends with no marker (11,708 after the first
pass, 68 minutes on 8 threads).

Sign-off and own checks of the final cut
----------------------------------------

``make signoff-eco-run`` (``signoff run signoff/freshet_top_eco1.toml -j 8
--record``) on the 27-cell layout, 08:56 onward; the items that had
finished when this record was written::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       5 of 5 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  bench        17 of 17 items passed
  PASS  lvs          7 of 7 items passed
  PASS  clocks       45 of 45 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  rtl          6 of 6 items passed

The flow's own timing sessions on the routed database (``make
eco-timing``, the gates' clock arcs open as sign-off times them) read
+18.5 ps of setup and -1.3 ps of hold in func, +3.2 ps of hold in shift
and +0.5 ps in capture at FF, where release 1.1's routed ECO stage read
+11.0 and -1.0 ps in func.

Own checks on the ECO layout, all passing: SLVT share (partition 18.08%,
top 15.72%), scan check (every flop on a chain, 48,518 flops in 180
chains with the partitions, chains of 35 to 335 flops, each in one stagger
group), scan shift through every chain of the top, four-state, well taps,
the pilot check on the patched RTL, BIST on the top's final netlist
(5,148 cycles, 3 of 3 runs) and the slot-start check on the final
netlist (``slot_start_write`` and the leads -11 to -9 of every register
match the RTL, 437 s).

The clock report (``--ceiling partition_pins=288.6 --ceiling skew=43.4
--ceiling slew_partition=64.2``) fails on one ceiling::

  core_clk at the partition clock pins, after the port SS func 289.4 250 WORSE u_partition_6/core_clk; pending row clock_report_partition_pins; above 288.6
  skew inside a group                                  TT func 43.4  40 open  core_clk group 0
  slew at the partitions' clock pins                   TT func 64.2  60 open  u_partition_*/clkbuf_leaf_110_core_clk/A
  registers on port paths, from that mean              SS func 18.0  20 met
  group means in capture, from each other              SS capture 8.6 20 met

The edit touched only four clock leaf nets, yet the route cleared every
net that is not a supply, the clock trees' nets too, and routed them again
from their guides. Group 2's partition chain came back 0.8 ps slower
(289.4 against 288.6 ps at ``u_partition_6``). The next run keeps the wires
of every clock net that the edit did not touch and routes only its four
leaves and the signal nets again. The check also shows the ceiling
failing as it should.

Flat timing of the partition's and the ECO top's sign-off netlists and
parasitics passes (``make check-flat-timing``): func setup +6.0 ps at SS
and hold +2.9 ps at FF, shift hold +3.1 ps and capture hold +0.5 ps at
FF, none failing.

Not run in this session: the IR budget on the final layout, the hold
census, the ECO's ``signoff run --release``, ``make eco-handoff``
and a ``make signoff`` from a clean checkout. The partition's ``signoff
run --release`` on the present build gave SIGNOFF PASS (30 checks).
