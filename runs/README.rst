Runs
====

Each row is one flow run that decided something. Figures are the flow's own
reports at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, unless a record says otherwise. Variants are ORFS
``FLOW_VARIANT`` names under ``build/``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - GR overflow
     - DRC
     - area (um2)
   * - `partition-first-synthesis <partition-first-synthesis.rst>`_
     - partition
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,157 (46,272 cells)
   * - `partition-base <partition-base.rst>`_
     - partition
     - GDS
     - +83.5
     - 0
     - -4.1
     - 0
     - 1
     - 11,143 (43,047 cells)
   * - `partition-signoff <partition-signoff.rst>`_
     - partition
     - GDS and a whole sign-off run
     - +47.5 (sign-off, SS)
     - 0
     - -1.2 (sign-off, FF)
     - 0
     - 0
     - 11,152 (43,123 cells)
   * - `partition-signoff <partition-signoff.rst>`_ (second run, hold margin 10 ps)
     - partition
     - GDS and a whole sign-off run
     - +54.2 (sign-off, SS)
     - 0
     - +3.6 (sign-off, SS)
     - 0
     - 0
     - 41,011 placed cells
   * - `top-real <top-real.rst>`_
     - top
     - clock tree
     - -40.8 (placed)
     - -2,414 (placed)
     - -187 (func, after repair)
     - not run
     - not run
     - 174,919 with partitions
   * - `top-balanced <top-balanced.rst>`_
     - top
     - clock tree
     - -11.7
     - -756
     - -202 (func), -555 (test modes)
     - not run
     - not run
     - 164,953 with partitions
   * - `top-margin <top-margin.rst>`_
     - top
     - clock tree
     - -15.4
     - -20.8
     - -114 (func), -147 (test modes, FF)
     - not run
     - not run
     - 165,701 with partitions
   * - `top-base <top-base.rst>`_
     - top
     - detailed route, stopped
     - -23.6 (clock tree); +0.0 (global route)
     - -1,185 (clock tree)
     - -56.6 (func, FF), -103.3 (capture, FF)
     - 0
     - not run
     - 165,666 with partitions
   * - `top-final <top-final.rst>`_
     - top
     - GDS and a whole sign-off run (OPEN, 26 passed)
     - +20.8 (sign-off, SS); -6.3 at outputs
     - -66.5 (outputs)
     - -42.6 (func, SS), -67.3 (test modes, SS)
     - 0
     - 0
     - 165,882 with partitions (cells 6,241)
   * - `partition-clocked <partition-clocked.rst>`_
     - partition
     - GDS and a whole sign-off run (PASS, 29 passed)
     - +61.8 (sign-off, SS)
     - 0
     - +3.1 (FF)
     - not read
     - 0
     - 19,949 die (cells 5,459, SRAMs 5,618)
   * - `top-clocked <top-clocked.rst>`_
     - top
     - GDS and a whole sign-off run (FAIL, 27 passed; slack and electrical pending)
     - +11.1 (sign-off, SS)
     - 0
     - -15.5 (func, FF), -8.2 (capture, FF)
     - 0
     - 0
     - 165,104 with partitions (cells 5,463)
   * - `checks-clocked <checks-clocked.rst>`_
     - both
     - own checks on the final layouts (10 of 11 pass)
     - -0.6 (flat, SS)
     - -0.6 (flat)
     - -15.5 (flat, FF)
     - n/a
     - n/a
     - n/a
   * - `make-signoff <make-signoff.rst>`_
     - both
     - ``make signoff`` from a clean checkout of 7bc224c, 3 h 34 min (partition PASS, top OPEN, own checks 10 of 11)
     - +11.1 (sign-off, SS)
     - 0
     - -15.5 (func, FF)
     - 0
     - 0
     - as top-clocked
   * - `top-guided <top-guided.rst>`_ (m7guide)
     - top
     - GDS and a whole sign-off run (OPEN, 27 passed; slack and electrical pending)
     - +4.0 (sign-off, SS)
     - 0
     - func met; -34.3 (shift and capture, FF, one port path)
     - 0
     - 0
     - 165,257 with partitions
   * - `top-guided <top-guided.rst>`_ (m7eco)
     - top
     - routed ECO stage with slew repair, then slack and electrical only (withdrawn)
     - -72.6 (sign-off, SS)
     - -1,545
     - -24.2 (FF, every mode)
     - 0
     - 0
     - n/a
   * - `top-closure <top-closure.rst>`_ (closure)
     - top
     - GDS and a whole sign-off run (FAIL, 24 passed: routing, DRC and LVS on patches that the ECO stage's extraction dropped; 4 slew pins)
     - +12.5 (sign-off, SS)
     - 0
     - +1.4 (func, FF), +1.5 (test modes, FF)
     - 0
     - 0 in the router; 32,883 in sign-off (lost patches)
     - 165,347 with partitions
   * - `top-closure <top-closure.rst>`_ (closure, second ECO)
     - top
     - the routed ECO stage run again on the same routed database, GDS, a whole sign-off run (PASS, 29 passed) and every own check passing
     - +12.5 (sign-off, SS)
     - 0
     - +0.7 (func, FF), +2.2 (test modes, FF)
     - 0
     - 0
     - 165,347 with partitions
   * - `make-signoff <make-signoff.rst>`_ (second)
     - both
     - ``make signoff`` from a clean checkout of dd5e557, stopped in the top's detailed route (partition PASS)
     - +61.8 (partition)
     - 0
     - +3.1 (partition, FF)
     - 0
     - 0
     - as partition-clocked
   * - `make-signoff <make-signoff.rst>`_ (third, release 1.0)
     - both
     - ``make signoff`` from a clean checkout of 737cc9d, end to end: SIGNOFF PASS at both levels, every own check passing; ``--release`` of each level PASS
     - +12.5 (top, SS); +61.8 (partition)
     - 0
     - +0.7 (top func, FF), +2.2 (top test modes, FF)
     - 0
     - 0
     - as partition-clocked and top-closure
   * - `clock-baseline <clock-baseline.rst>`_
     - top
     - release 1.0's flow rebuilt to the routed database, measured by the extended clock report (7 clock targets missed) and the hold census (5,651 cells)
     - n/a
     - n/a
     - n/a
     - 0
     - 0 in the router
     - 35,414 top cells before the ECO stage
   * - `top-shallow <top-shallow.rst>`_ (shallow)
     - top
     - detailed route (0 violations), clock report and hold census: partition pins 276.8 ps at SS, port paths and capture means met, slew and skew missed
     - -0.7 (tree step estimate)
     - n/a
     - n/a
     - 0
     - 0 in the router
     - 34,977 top cells, 5,876 of them hold cells
   * - `top-shallow <top-shallow.rst>`_ (shallow, second run)
     - top
     - global route with each aligner gate behind one BUFx8 and the port nets whole: 4,113 hold cells at the tree step (release 1.0: 5,267)
     - +1 (global route estimate)
     - n/a
     - +4.8 (global route estimate)
     - 0
     - n/a
     - 33,128 top cells at the tree step
   * - `top-shallow <top-shallow.rst>`_ (shallow, third run)
     - top
     - GDS and a whole ``signoff run``: SIGNOFF FAIL (clocks, electrical, levels) on the select net's slew (1.7 ns, its case analysis kept from design repair), 218 clock pins over 60 ps at TT and the partition report of the build folder; setup +4.2 ps, hold +2.2 ps; partition pins 271.2 ps at SS, skew met in groups 1 and 2
     - +1.3 (after the ECO stage)
     - n/a
     - -3.9 (after the ECO stage, both corners)
     - 0
     - 0 in the router
     - 34,366 top cells, 5,125 of them hold cells
   * - `top-shallow <top-shallow.rst>`_ (shallow, fourth run)
     - top
     - GDS and a whole ``signoff run``: SIGNOFF FAIL (slack, electrical) on one scan-in hold miss of 3.7 ps at FF after the ECO reroute and a gate's tie cell left 282 um away (0.381 ns); clocks, DRC, LVS pass; clock report: skew met in groups 0 to 2 (group 3 48.5 ps), the top's clock pins under 60 ps, partition pins 273.9 ps, port paths 30.7 ps after the ECO stage's split
     - +0.1 (sign-off, output path at SS)
     - n/a
     - -3.7 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 35,356 top cells, 5,903 of them hold cells
   * - `top-shallow <top-shallow.rst>`_ (shallow, fifth run)
     - top
     - detailed route (0 violations); the routed ECO stage stopped at 1,023 delay cells after resizing six larger gates whose buffers the tree builder had moved up to 51 um away (98.7 ps at TT), which moved the aligned word 150 ps against the banks
     - -0.2 (global route estimate)
     - n/a
     - -46.0 (ECO stage, after its resizing)
     - 0
     - 0 in the router
     - n/a
   * - `top-shallow <top-shallow.rst>`_ (shallow, sixth run)
     - top
     - GDS and SIGNOFF PASS (30 checks, DRC and LVS clean) once the GDS was merged again with the partition's LEF found; gates beside their buffers, region feeds, test-trunk repeaters; clock report on the final layout passes with three pending rows open: the top's clock pins 58.4 ps, port paths 15.7/11.7 ps, capture means met, skew 43.4 ps in group 0 and 35.8 to 38.4 ps in groups 1 to 3, partition pins 288.6 ps; every own check passes
     - +14.3 (sign-off, func, SS)
     - 0
     - +3.0 (sign-off, func, FF)
     - 0
     - 0
     - 34,765 top cells, 5,182 of them hold cells
   * - `make-signoff <make-signoff.rst>`_ (fourth, release 1.1)
     - both
     - ``make signoff`` from a clean checkout of a99b986, end to end in 4 h 40 min: SIGNOFF PASS at both levels, every own check passing (clock report with three pending rows open); ``--release`` of each level PASS; ``make handoff``
     - +14.3 (top, SS); +61.8 (partition)
     - 0
     - +3.0 (top func, FF), +3.5 and +3.0 (top test modes, FF)
     - 0
     - 0
     - as partition-clocked and top-shallow's sixth run
   * - `eco1 <eco1.rst>`_ (first cut, 20 cells)
     - top ECO
     - routed; sign-off stopped: 4 slew pins on the ECO's own nets, bench probing the design
     - met (sign-off slack 45 of 45)
     - 0
     - met
     - 0
     - 0
     - 20 cells added
   * - `eco1 <eco1.rst>`_ (second cut, 28 cells)
     - top ECO
     - routed; sign-off setup fail on the ingress head's slot flag
     - -18.1 (sign-off, func, SS)
     - -46.7
     - met
     - 0
     - 0
     - 28 cells added
   * - `eco1 <eco1.rst>`_ (final cut, 27 cells)
     - top ECO
     - routed, finished; sign-off items passing so far, clock report 0.8 ps over release 1.1 at the partition pins
     - met (sign-off slack 45 of 45)
     - 0
     - met
     - 0
     - 0
     - 27 cells added
   * - `release-1.2 <release-1.2.rst>`_ (partition)
     - partition
     - GDS and views; whole sign-off SIGNOFF PASS
     - +40.7 (sign-off, func, SS)
     - 0
     - +4.6
     - 0
     - 0
     - 5,483 (40,550 cells)
   * - `release-1.2 <release-1.2.rst>`_ (top, first attempt)
     - top
     - routed; routed ECO stage stopped in its detailed route
     - +9.7 (flow, routed, before the ECO stage)
     - n/a
     - -3.2 (flow, before the ECO stage's 132 delay cells)
     - 0
     - 0
     - n/a
   * - `release-1.2 <release-1.2.rst>`_ (top, rebuild)
     - top
     - GDS; whole sign-off SIGNOFF PASS
     - +17.6 (sign-off, func, SS)
     - 0
     - +0.06 (sign-off, capture, FF)
     - 0
     - 0
     - 5,560 (26,646 cells)
   * - `make-signoff-1.2 <make-signoff-1.2.rst>`_
     - both
     - GDS from one ``make signoff`` on a clean checkout; both levels SIGNOFF PASS; clock report and IR budget fail
     - +9.2 (sign-off, func, SS)
     - 0
     - +0.9 (sign-off, capture, FF)
     - 0
     - 0
     - 5,550 (26,646 cells)
   * - `make-signoff-1.2b <make-signoff-1.2b.rst>`_
     - both
     - GDS from one ``make signoff`` on a clean checkout; both levels SIGNOFF PASS and ``--release`` PASS; IR budget fails
     - +7.9 (sign-off, func, SS)
     - 0
     - +2.9 (sign-off, capture, FF)
     - 0
     - 0
     - 5,543 (26,646 cells)
