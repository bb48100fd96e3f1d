top-final
=========

``freshet_top`` at the frozen RTL (commit 1153df9), from synthesis to GDS
(variant ``final``, ``make top``, 8 threads), on the partition's views from
its signed-off database, followed by a whole ``signoff run`` of the top
(10 cores, ``--record``).

Flow
----

The run took up the three causes found in `top-base <top-base.rst>`_.

* The RTL keeps a read-pointer copy for each partition's slice of the pin
  mux, and ``eq_tready`` selects between next states computed from registers.
  Func setup after the clock tree went from -23.6 ps to +0.0 ps.
* The test clocks reach the group muxes with func's offsets (from 117 to
  220 ps apart at FF), in BUFx4 and BUFx2 steps after each group gate.
* Hold misses of all three modes get BUFx2 chains ahead of their pins as far
  as func setup at SS allows. Before routing this put 2,392 cells on 1,273
  pins. Eleven pins (the read-pointer copies and valid flags behind
  ``eq_tready``) had less setup room than their hold miss needed.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree, func hold repair
     - 3,718 buffers, worst -30.8 ps (FF, estimate)
   * - global route
     - no overflow, setup WNS +0.07 ps after repair, hold -33.9 ps
       (read-pointer copies)
   * - detailed route
     - 0 violations, 519,431 um of wire, 398,100 vias, 66 minutes
   * - design area
     - 165,882 um2 with the eight partitions (87% of the core)

A hold ECO on the routed database (``make top-eco``) found 2,317 capture
and 2,053 shift endpoints within 10 ps at FF, worst -99.3 ps, and put 6,229
cells on 2,294 pins. Legalisation then moved 2,010 cells, and the incremental
detailed route reported 328,114 markers at a fifth of its first pass. It was
stopped, and ``make top`` leaves the stage out. The sign-off run below is of
the database before it.

Sign-off
--------

``signoff run signoff/freshet_top.toml``: SIGNOFF FAIL, 24 checks passed,
5 failed (``slack``, ``clocks``, ``electrical``, ``lvs``, ``levels``), none
on DRC, routing, equivalence, gate-level simulation, power or IR drop.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, gatesim
     - 12 of 12 runs on the RTL; 24 of 24 on the synthesized and final
       netlists from three random starts and all ones
   * - coverage, mutants
     - 99.7% lines, 99.7% branches; 26 of 30 and 18 of 20 caught
   * - equiv, rtl, structure, crossings
     - pass (8,180 registers proved; five crossings listed by scheme)
   * - drc, routing
     - pass on 404 of 2,016 windows; 0 router violations, no opens or shorts
   * - power (TT, workload)
     - 261.4 mW, each partition at the 30.64 mW of its own run
   * - ir (bumps of ``flow/top/bumps.toml``)
     - VDD 1.84% (12.9 mV), VSS 1.53% (10.7 mV), limit 2%
   * - setup, func
     - +20.8 ps (SS); ``eq_tdata`` outputs -6.3 ps at 32 of 230
   * - hold, func
     - -42.6 ps (SS), -40.6 ps (TT), -38.8 ps (FF), all from ``eq_tready``
   * - hold, shift and capture
     - -67.3 ps (SS, ``ahb_*`` inputs into the AHB registers), -31.7 ps (FF),
       31 to 144 endpoints
   * - clocks
     - port skew within limits in every mode; clock-pin slew 71.6 ps at 15
       re_fanout flops (TT); test_clk drives three counter flops with no tree
       (475 ps)
   * - electrical
     - scan-input slews up to 0.95 ns at 61 pins; 258 scan ports without a
       buffer
   * - lvs
     - 3,320 n-wells reported untapped, about the 3,520 inside the partitions;
       ``scripts/well_taps``, counting taps at any depth, finds all 3,590
       tapped (a 'tool:' row)
   * - levels
     - the partition's whole run predated the output-aligner change, which
       is outside the partition but in its bench's files

Every miss stands in signoff/pending with its cause.

A second routed ECO (``make top-repair``) put buffers at the 258 scan ports
and at test_clk's three registers, and design repair added 41 buffers on
20 nets with the scan ports' case analysis lifted. Legalisation moved 109
cells, and 326 nets lost their wires. The incremental detailed route had
reached 40% of its first pass with 2,576 markers after 11 minutes when it
was stopped for lack of time, and the database above stands.

The partition's whole run was repeated on the frozen RTL (SIGNOFF PASS, 28
checks), and the top's whole run repeated after it with the pending list in
place (``--out build/signoff/freshet_top_frozen``): SIGNOFF OPEN, 26 checks
passed, ``levels`` among them, and ``lvs``, ``slack``, ``clocks`` and
``electrical`` open, with the same figures as the first run.

Causes that the next pass takes up
----------------------------------

* ``scan_in`` ports stand under case analysis in every mode, so port
  buffering and design repair leave them, and a spine chain's first flop
  can lie 340 um from its pin. ``case_nets.tcl`` should lift their case
  analysis for its repair as it does for ``scan_mode``.
* A buffer beside the test-control flops on test_clk.
* Design repair after the hold chains, before routing, and a narrower clock
  cluster for the re_fanout leaves.
* ``eq_tready`` and the ``eq_*`` outputs need a top clock tree shorter than
  about 800 ps at SS. The partition's insertion (about 300 ps) and the tree
  to its pins (about 500 ps) both count, so a custom trunk from the clock
  pins is the likely change.
