mends-tests
===========

The tests of two RTL mends that the design review lists as rows F1 and F2.
Pilot removal and CRS extraction in ``ingest`` wrapped the sum +4,096 of a
full-scale sample y = (-2,048, -2,048) with dI = -1 (or qI = -1) to -4,096,
and now saturate it to +4,095. The slot number counted 0 to 19, and now
wraps from 9 to 0, as at 15 kHz. The reference model had the same two
faults, so no case could show them. The model now saturates both sums and
counts as the RTL does, and the cases hold both corners.

Cases
-----

``model/make_cases.py`` writes every case again. Case ``default`` holds the
full-scale sample on every stream in slot 0, at tone 604 of symbol 2 (DMRS
with dI = -1, no CRS) and at tone 612 of symbol 11 (CRS with qI = -1, DMRS
with dI = +1), so that each saturation shows alone, and the model requires
both in its coverage. Case ``slot_length`` writes ``SLOT`` to 8, so its
third slot, a regular one, is slot 0. No case writes a number above 9 any
more. ``config`` runs in slot 7 instead of 17, ``reset_crs`` in slot 9
instead of 19, and the slot-start sweep's ``SLOT`` alternates between 9 and
4 instead of 19 and 7. The model's own test checks both saturations and
the counts 8, 9, 0, 1 and 30, 31, 0.

The RTL before the mends was built from the last commit's ``rtl/`` with the
slot-start configuration patch applied (``git archive HEAD rtl``, then
``patch -p1 < eco/rtl.patch``), in ``build/verif/premend``. A third copy
saturates z but wraps r, to show that the CRS tone fails by itself.

Runs
----

::

  python3 model/make_cases.py                      written in 160 s
  python3 model/make_cases.py --check              cases match the generator (208.0 s)
  cd model && python3 test_model.py                Ran 23 tests, OK (5.5 s)
  signoff run signoff/freshet_top.toml --only bench -j 4 --out build/verif/signoff_bench
  signoff run signoff/freshet_partition.toml --only bench -j 4 --out build/verif/signoff_bench_partition
  build/verif/signoff_bench/bench/obj/bench +verilator+seed+1 +test=slot_length +period_ns=1
  CHECKS_SCRATCH=build/verif/checks tb/pilot_check --jobs 4
  make check-slot-start SLOT_START_OPTIONS="--scratch build/verif/slot_start_check --jobs 4"

The RTL before the mends and the copy that wraps r ran the same signoff
bench item from a tree of links to the project whose ``rtl`` is the copy,
and the ``slot_length`` run with that item's bench. Before the mends the
five runs of case ``default`` fail at the DMRS tone, and ``slot_length``
fails at its third slot::

  fail run/test=workload: BENCH FAIL: output beat 1206 (slot 0 symbol 0 tone 603 port 0) lane 0 expected (-15, 57) got (-2, -70)
  fail run/test=backpressure, table_write, reset_core, reset_ahb: the same line
  BENCH FAIL: output beat 35616 (slot 1 symbol 0 tone 0 port 0) lane 0 expected (13, -2) got (33, 20)

The copy that wraps r fails the same five runs at the CRS tone::

  fail run/test=workload: BENCH FAIL: output beat 1224 (slot 0 symbol 0 tone 612 port 0) lane 0 expected (20, -3) got (-1, 30)

The slot-start sweep of ``SLOT`` under running and short, run on the RTL
before the mends (``scripts/slot_start_check --rtl build/verif/premend/rtl
--registers SLOT --conditions running short``), fails with 13 misses in 70
slots and trials, each a slot after slot 9 that takes neither number::

  SWEEP SLOT running slot 2 lead -9 take 0 w 1 x 2 takes neither - expected old/0 MISS

Results
-------

=========================================  ==================  ==================  ==================
run                                        before the mends    r wraps             after the mends
=========================================  ==================  ==================  ==================
bench, top (12 runs)                       7 pass, 5 fail      7 pass, 5 fail      12 pass
bench, partition (12 runs)                 not run             not run             12 pass
the five runs of ``default``               fail at beat 1206   fail at beat 1224   pass
``slot_length``                            fail at beat        not run             pass
                                           35,616
pilot check (config, slot_length)          not run             not run             pass, 0 differ
slot-start sweep, ``SLOT``                 13 misses in 70     not run             0 misses in 1,410
                                                                                   (all registers)
time of the bench item, top                59 s                54 s                64 s (runs 56 s)
=========================================  ==================  ==================  ==================

After the mends the bench item gives 17 of 17 items at the top and 15 of
15 at the partition, with ``slot_cycles`` 53,449 and ``slot_period``
66,201 as before. ``slot_length`` passes in 22.6 s with 101,989 input
beats in 7 slots and 178,080 output beats. ``make check-slot-start``
passes in 1,878 s on 4 jobs, its sweep in 1,755 s, with every register's
boundary at lead -10 under running, gaps, tready and table and at lead -6
under short, and no miss and no stall in 1,410 slots and trials.

Open points
-----------

``slot_length`` is not among the bench runs of the design file, so the
signoff bench item does not see the slot count. The ``slot_length`` run,
the pilot check and the slot-start check do. The bench item's runs take
56 s in all, over the 40 s after which signoff warns that gate simulation
and mutants slow down. Under short, ``SLOT`` shows no single boundary,
since leads -26 to -13 number the short slot before the trial slot, which
the rule allows and the check counts as no miss. The netlist mode of the
slot-start check was not run, since no final netlist of the release top
was built. Coverage and mutants were not run here. The bench document
(Top-level testbench, Runs) still gives slot 17 for ``config`` and slot
number 19 for ``reset_min``.
