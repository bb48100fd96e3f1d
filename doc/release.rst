FRESHET-CE release 1.0
======================

Release 1.0 is the design and flow of commit 737cc9d. One ``make signoff``
from a fresh clone of that commit, with build/ empty, rebuilt both levels
from the RTL, gave SIGNOFF PASS at both levels, and every own check passed
on the layouts that it built (run make-signoff, third run). On that build,
``signoff run --release`` gave SIGNOFF PASS for each level: 30 checks
passed for the partition and 30 for the top. Commits after 737cc9d change
records and documents only.

Views
-----

The views are built by make from the final databases. Section Views of
the FRESHET-CE integration notes gives each file's contents and use.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - file
     - where
     - built by
   * - ``freshet_partition.lef``
     - views/, committed
     - ``make handoff-views``, a copy of the hand-off's file
   * - ``freshet_partition_slow.lib``, ``freshet_partition_typical.lib``,
       ``freshet_partition_fast.lib``
     - views/, committed
     - ``make handoff-views``, one corner a session
   * - ``freshet_partition.v``, ``freshet_partition_<corner>.spef``,
       ``freshet_partition_<mode>.sdc``, ``freshet_partition_<corner>.insertion``
     - build/handoff/partition/clocked
     - ``make handoff PARTITION_VARIANT=clocked TOP_VARIANT=clocked``
   * - ``freshet_top.gds``, ``freshet_top.v``, ``freshet_top_<corner>.spef``,
       ``freshet_top_<mode>.sdc``
     - build/handoff/top/clocked
     - the same ``make handoff``; each folder has a ``SHA256SUMS`` file

On the release build, ``make handoff`` wrote every file, and the
partition's LEF and three Liberty files are the committed views/ byte for
byte. Sign-off's ``rebuilt`` check of the partition passed in both of its
runs (4 of 4). Netlists, GDS and SPEF are built, never committed.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it gives
   * - ``make signoff``, third run (runs/make-signoff)
     - the release build: partition SIGNOFF PASS (29 checks), top SIGNOFF
       PASS (29 checks), the own checks, and the recorded figures in
       runs/signoff.csv
   * - ``signoff run --release`` of each level on that build (runs/make-signoff)
     - SIGNOFF PASS, 30 checks each, ``record`` passing: the recorded
       figures are those of the build
   * - partition-clocked (runs/partition-clocked)
     - the partition's figures: setup +61.8 ps at SS, hold +3.1 ps at FF,
       30.66 mW on the workload, outline 19,949 um2 at 1.196; the release
       build gives the same figures
   * - top-closure (runs/top-closure)
     - the top's figures: setup +12.5 ps at SS, hold +0.7 ps (func) and
       +2.2 ps (test modes) at FF, worst slew 0.283 ns, 259.89 mW, 1.83%
       static IR drop; the release build gives the same 135 figures of
       sign-off's report but the simulator's run time
   * - own checks on the release build (runs/make-signoff)
     - flat timing, clock_report, scan check and scan shift at both levels,
       four-state, BIST on the final netlists of both levels, IR budget,
       SLVT share, well taps and the pilot check
   * - the IR drop report and scan chain map (doc/ir_drop.rst,
       doc/scan_map.rst)
     - generated from top-closure's layout (``TOP_VARIANT=closure``), which
       the release build reproduces
   * - the bench and mutants (tb/README.rst)
     - bench 12 of 12 on the RTL, with ``slot_length``; mutants 26 of 30 and
       18 of 20 at the top, 28 of 30 and 18 of 20 in the partition

Open at release
---------------

* Clock targets of the specification that the release layout misses (the
  sign-off limits on clocks pass): skew inside group 3 of 107.2 ps at TT
  against 40 ps; capture means 24.0 ps apart at SS against 20 ps;
  port-path registers up to 45.2 ps from the mean at SS against 20 ps
  (sign-off's clocks check holds them to 50 ps); core_clk at the partition
  clock pins, last measured at 330.6 ps at SS on the layout of run
  top-clocked against 250 ps, not measured on the release layout.
* Small margins: func hold +0.7 ps at FF and setup +12.5 ps at SS at the
  top.
* Listed miss: the bench run ``slot_start_write`` fails (design review P8).
  Known weaknesses P7 to P9 stand (design review).
* The SRAMs' SS and FF timing is their typical view derated, and the IR
  figures that include SRAM current are estimates (FRESHET-CE integration
  notes, SRAM models).
* Sign-off's own notes: the DRC deck ran on 404 of the top's 2,016
  windows; LVS traces metal and vias to the cells' pins, since the kit has
  no LVS deck; power leaves out glitches.
