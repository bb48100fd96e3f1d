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
