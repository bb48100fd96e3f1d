make-signoff
============

``make signoff`` once, end to end, in a fresh clone of commit 7bc224c with
build/ empty, on this machine's 15 cores (the flows on 8 threads,
``signoff run -j 8``). Part of it ran beside the runs of top-guided, so its
time is an upper bound.

=====================  ==============================================================
step                   outcome
=====================  ==============================================================
start, end             17:18:11 to 20:51:43 UTC, 12,811 s (3 h 34 min)
partition flow         synthesis to GDS and its three timing views, about 30 minutes
partition sign-off     SIGNOFF PASS, 29 checks passed; ``rebuilt`` 4 of 4: the
                       rebuilt LEF and Liberty equal the committed views/
top flow               synthesis to GDS; detailed route 0 violations, 499,389 um
top sign-off           SIGNOFF OPEN, 27 passed; open: slack, electrical (the pending
                       rows of that commit); setup +11.1 ps at SS, 258.82 mW
own checks             10 of 11 pass: vt_share, scan_check, scan_shift at both
                       levels, four_state, clock_report, ir_budget, well_taps,
                       pilot_check, bist_netlist at both levels; flat_timing fails
exit                   2 (``make signoff: partition 0, top 0, own checks 2``)
=====================  ==============================================================

The top's figures equal those of run top-clocked (wire length, setup
slack, power, the hold and slew misses), so the flow of commit 7bc224c
rebuilds the database that top-clocked signed, which until this run was
not confirmed.

The run showed one fault of the target itself: ``signoff run`` exits with
0 on SIGNOFF OPEN as well as on SIGNOFF PASS, so the target counted the
top as passed. ``flow/signoff.mk`` now passes a level only when its verdict
line reads SIGNOFF PASS; the whole target still failed here, on the own
checks.

The run was made before the flow changes of run top-guided. ``make
signoff`` has not run on the flow that builds the top-guided database.

Second run, commit dd5e557
--------------------------

``make signoff`` was started again from a fresh clone of commit dd5e557
with build/ empty, beside the run top-closure (22:37:59 UTC). The
partition's flow took 32 minutes, and its ``signoff run`` gave SIGNOFF
PASS, 29 checks passed, with ``rebuilt`` 4 of 4 (the rebuilt LEF and
Liberty equal the committed views/), 52 minutes after the start. The run
was stopped during the top's detailed route, once run top-closure had
shown a setup miss after routing that the ECO stage of that commit did
not repair; the top's part of ``make signoff`` has not run on the present
flow.

Third run, commit 737cc9d
-------------------------

``make signoff`` from a fresh clone of commit 737cc9d with build/ empty
(``/var/cache/freshet/ms_737cc9d``), on this machine's 15 cores with the
flows on 8 threads and ``signoff run -j 8``. Other runs shared the
machine: the whole sign-off run of top-closure's layout for its first
hour, then the own checks of that layout, and the release runs and
``make handoff`` on this build as marked.

=====================  ==============================================================
step                   outcome
=====================  ==============================================================
start                  04:33:23 UTC
partition flow         synthesis to GDS and its three timing views, 36 min (05:09)
partition sign-off     SIGNOFF PASS, 29 checks passed; ``rebuilt`` 4 of 4: the
                       rebuilt LEF and Liberty equal the committed views/ (05:31)
top flow               ``make top``, 2 h 57 min: synthesis to global route 17 min;
                       detailed route 0 violations in 72 min (07:00); the routed
                       ECO stage (2 threshold swaps, 13 sizing steps for slew, 38
                       delay cells, 1 cell moved, every signal net routed again,
                       0 violations in 78 min); finish and GDS (08:28)
top sign-off           SIGNOFF PASS, 29 checks passed (09:14); setup +12.5 ps at SS,
                       hold +0.7 ps at FF, 259.89 mW, 526,349 um of wire
own checks             every one passes (10:09): vt_share, scan_check and scan_shift at
                       both levels, four_state, flat_timing, clock_report,
                       ir_budget, well_taps, pilot_check, bist_netlist at both
                       levels, with the figures of run top-closure's own checks
end, exit              10:09:02 UTC, 20,139 s (5 h 36 min); exit 0 (``make signoff:
                       partition 0, top 0, own checks 0``)
=====================  ==============================================================

The top's sign-off figures equal those of run top-closure's second ECO
layout (build/signoff/top_closure_final) in all 135 figures of the report
but the simulator's run time, and the recorded figures in runs/signoff.csv
are the same at both levels: the flow of commit 737cc9d rebuilds from a
clean checkout the databases that were signed off.

Beside the run, on the same build:

* ``signoff run signoff/freshet_partition.toml -D variant=clocked
  --release -j 6`` (build/signoff/partition_release): **SIGNOFF PASS,
  freshet_partition: 30 passed**, ``record`` 18 of 18 (the recorded
  figures equal runs/signoff.csv) and ``rebuilt`` 4 of 4.
* ``signoff run signoff/freshet_top.toml -D variant=clocked --release -j
  7`` (build/signoff/top_release), started on the GDS while the run's own
  sign-off of the top went on, with the clone brought to commit fad703f,
  which changes records and documents only: **SIGNOFF PASS, freshet_top:
  30 passed**, ``record`` 19 of 19.
* ``make handoff PARTITION_VARIANT=clocked TOP_VARIANT=clocked``: every
  view of both levels with its ``SHA256SUMS`` (16 min); the partition's
  LEF and three Liberty files equal the committed views/ byte for byte.

Fourth run, commit a99b986 (release 1.1)
----------------------------------------

``make signoff`` from a fresh clone of commit a99b986 with build/ empty
(``/var/cache/freshet/ms_a99b986``), on 15 cores with the flows on 8
threads. From this commit the target runs the partition's sign-off beside
the top's flow (``-j 6``) and the own checks that read only the layouts
beside the top's sign-off. The whole sign-off run of the sixth layout of
run top-shallow shared the machine for the first hour, and the release
runs and ``make handoff`` below for the last one and a half.

=====================  ==============================================================
step                   outcome
=====================  ==============================================================
start                  18:31:58 UTC
partition flow         synthesis to GDS and its three timing views, 36 min (19:08)
partition sign-off     SIGNOFF PASS, 28 passed, beside the top's flow (to
                       19:32); ``rebuilt`` 4 of 4; the figures written to
                       runs/signoff.csv equal the committed ones
top flow               ``make top``, 2 h 30 min: synthesis to global route 25 min;
                       detailed route 0 violations in 56 min (20:31); the routed
                       ECO stage (1 clock buffer resized, 23 cells resized for
                       setup and slew, 71 delay cells on 67 pins, every signal
                       net routed again, 0 violations, 63 min); finish and GDS
                       (21:40)
top sign-off           SIGNOFF PASS, 28 passed (22:40); setup +14.3 ps at SS,
                       hold +3.0 ps at FF, 260.07 mW, 524,130 um of wire
own checks             every one passes (23:12): vt_share, scan_check and
                       scan_shift at both levels, four_state, well_taps,
                       pilot_check, bist_netlist at both levels, flat_timing
                       (func setup +14.3 ps at SS, hold +3.1 ps at FF),
                       clock_report (three pending rows open), ir_budget
end, exit              23:12:27 UTC, 16,829 s (4 h 40 min); exit 0 (``make signoff:
                       partition 0, top 0, own checks 0``)
=====================  ==============================================================

Both sign-off runs show ``lock`` as not applicable, since the clone lies
outside the project's tree and finds no lock to compare; the lock check
passes in the project's own tree (run top-shallow). The top's final DEF
and netlist are byte for byte those of run top-shallow's sixth layout,
its SPEF equals that layout's but for the date line, and its GDS has the
same records but for the library and structure dates. The top's sign-off
report equals the sixth layout's whole run (build/signoff/top6_whole) in
134 of its 135 figures, the simulator's run time being the other, and the
clock report gives the same figures on both. The flow of commit a99b986
therefore rebuilds release 1.1's layout from a clean checkout.

Beside the run, on the same build:

* ``signoff run signoff/freshet_partition.toml -D variant=clocked
  --release -j 6`` (build/signoff/partition_release, 19:33 to 19:54):
  **SIGNOFF PASS, freshet_partition: 29 passed**, ``record`` 18 of 18
  and ``rebuilt`` 4 of 4.
* ``signoff run signoff/freshet_top.toml --release -j 6``
  (build/signoff/top_release, 21:45 to 22:56), started on the GDS while
  the run's own sign-off of the top went on: **SIGNOFF PASS, freshet_top:
  29 passed**, ``record`` 19 of 19.
* ``make handoff`` without variables (22:46 to 22:54, 459 s): the
  partition's package in build/handoff/partition/clocked and the top's in
  build/handoff/top/shallow, each with its ``SHA256SUMS``, which check;
  the partition's LEF and three Liberty files equal the committed views/
  byte for byte.

The run took 56 minutes less than the third run's 5 h 36 min, from the
two overlaps and a shorter detailed route and ECO stage.
