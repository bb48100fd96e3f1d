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
