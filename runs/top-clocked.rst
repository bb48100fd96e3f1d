top-clocked
===========

``freshet_top`` at the frozen RTL with the designed clock distribution of
the specification (Clock distribution), on the views of run
partition-clocked. ``make top FLOW_VARIANT=clocked`` on 8 threads, from
synthesis to GDS, then a whole ``signoff run signoff/freshet_top.toml``
(build/signoff/top_clocked).

Clock distribution
------------------

Run top-final had registers at about 730 ps at SS, built by the tree
builder from group muxes at the centre of the spine, with BUFx24 delay
chains to reach the partitions' insertion and test clocks balanced to func
by delay cells after the tree. ``flow/top/clock_tree.tcl`` now builds the
distribution above the leaves from the floorplan: two trunks of two SLVT
BUFx24 stages from the clock pins at the middle channel, a tap under each
group's two partition clock pins with its gate, mux and root, a partition
chain, and one spine chain for each spine region that holds the group's
registers. The tree builder builds only the leaves below the spine chains
(clusters of 16 within 30 um). ``flow/top/post_cts.tcl`` then sets every
chain's length from the measured arrivals at SS and FF (``balance.tcl``).

Last balancing round, on the placement's parasitics (ps, target minus the
chain's register mean; spine chains named by group and region):

.. list-table::
   :header-rows: 1

   * - chain
     - SS
     - FF
   * - spine 0 0, 0 1, 0 2
     - +7.8, +0.3, +5.6
     - +10.9, -6.8, -9.5
   * - spine 1 0, 1 1, 1 2
     - +5.2, +9.5, +0.7
     - +2.2, +6.8, -0.3
   * - spine 2 0, 2 1, 2 2
     - +13.0, +8.4, +10.7
     - -9.0, -3.4, +9.8
   * - spine 3 2, 3 3
     - +10.5, -6.8
     - +7.0, +2.1
   * - hclk (against group 1)
     - -3.7
     - -1.8
   * - test control
     - -10.5
     - +16.3

The four group means in capture came within 6 ps of each other at SS and
FF (551.3, 556.2, 550.2 and 551.7 ps at SS on the placement's parasitics).
Routed and extracted, through a SPEF for each corner, a partition clock pin
sees ``core_clk`` 330.6 ps after the port at SS and 233.7 ps at FF, which
misses the specification's 250 ps at SS: the port's own driver takes 89 ps
to bring the edge up the 180 um of channel to the first buffer, and the
partition chains add two BUFx12 stages so that the partitions meet the
spine's deeper leaf trees.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree, func repair
     - 3,538 hold buffers on 2,097 endpoints, setup WNS +5.7 ps (estimate)
   * - hold repair of the test modes (FF, one corner a session)
     - 204 delay cells on 164 pins; worst before it -18.4 ps (capture)
   * - global route
     - no overflow, 395 hold buffers on 408 endpoints
   * - detailed route
     - 0 violations, 499,389 um of wire, 353,273 vias, 63 minutes
   * - design area
     - 165,104 um2 with the eight partitions (87% of the core)

The routed database first seemed to hold 2,600 hold misses down to
-41.6 ps in the flow's own ECO steps. Those steps had called
``extract_parasitics`` alone, which OpenSTA does not take up: every wire
was missing from the delays. Read through a SPEF for each corner, as the
flow's final report does, the same database has 56 hold misses in func down
to -15.5 ps (FF), 68 in capture (-8.2 ps) and 2 in shift (-3.1 ps), and
setup +7.9 ps. The hold ECO of run top-final had read the routed top the
same way, which explains its 6,229 cells. ``flow/top/parasitics.tcl`` now
reads the SPEF in every routed step.

A hold ECO on the routed database for those misses put 150 delay cells on
122 pins and moved no cell. Its detailed route rerouted every net and
reached 839,402 markers at half its first pass, so it was stopped, and
``make top`` leaves the stage out. The database signed below is the routed
one without it.

Sign-off
--------

``signoff run signoff/freshet_top.toml -D variant=clocked``
(build/signoff/top_clocked), with no pending row for the top:

::

  SIGNOFF FAIL freshet_top (not signed off): 27 passed; failed: slack, electrical, record
  fail hold/func/FF: -0.015507 ns (at least 0), u_fft_ingress/head[145]$_DFF_P_/QN to
       u_re_fanout/g_lane[6].u_beat/stage[1]$_DFF_P_/D; 61 of 17022 endpoints miss
  fail slew/func/SS: 176 pins over; worst scan_in_84_port5088/A 0.5185 ns (at most 0.32)

Every other check passed: DRC (0), LVS with the n-well taps, routing,
equivalence, RTL proofs, gate-level simulation 24 of 24, coverage 99.7%
and 99.7%, mutants 26 of 30 and 18 of 20, crossings, clocks (45 of 45,
test_clk's registers on their buffered branch), power, IR drop, levels and
the outline goal. The record check failed because runs/signoff.csv held the
figures of run top-final; the run was repeated with ``--record`` and the
pending rows of the misses (build/signoff/top_clocked_rec).

.. list-table::
   :header-rows: 1

   * - figure
     - top-final
     - top-clocked
   * - setup slack, func SS / TT / FF
     - -6.3 ps (``eq_tdata``)
     - +11.1 / +94.5 / +138.9 ps
   * - hold slack, func SS / TT / FF
     - -42.6 / -40.6 / -38.8 ps
     - +1.9 / -1.3 / -15.5 ps
   * - hold slack, shift and capture, worst
     - -67.3 ps (SS)
     - -3.1 ps and -8.2 ps (FF)
   * - register clock arrival, func SS / TT / FF (sign-off)
     - 727 / 537 / 429 ps
     - 519 / 409 / 350 ps
   * - clock-pin slew, worst at TT
     - 475 ps (test_clk unbuffered)
     - 55.4 ps
   * - scan-port slews, worst at SS
     - 0.95 ns, 258 ports unbuffered
     - 0.52 ns at the port buffers
   * - n-well taps (lvs)
     - 3,320 reported untapped
     - pass
   * - power on the workload (TT)
     - 261.4 mW
     - 258.8 mW
   * - static IR drop
     - 1.84%
     - 1.84% (12.9 mV)
   * - wire, top cell area
     - 519,431 um, 6,241 um2
     - 499,389 um, 5,463 um2

The repeated run (build/signoff/top_clocked_rec, ``--record``, with the
pending rows):

::

  SIGNOFF OPEN freshet_top (not signed off): 27 passed; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record
