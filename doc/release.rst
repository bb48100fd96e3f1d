FRESHET-CE releases
===================

Release 1.2
-----------

Release 1.2 mends three faults of release 1.1 in the RTL and lays both
levels out anew with release 1.1's flow variants (``clocked`` for the
partition, ``shallow`` for the top).

* Every per-slot register (``DMRS``, ``CRS_CELL``, ``CRS_TONES``, ``SLOT``
  and ``FIT``) takes effect in full at exactly one slot start, in the
  generators and in all eight partitions (FRESHET-CE specification,
  section Configuration; design review, rows P8 and E1 to E6). Release
  1.1 mixed two configurations in a slot when a write came a few cycles
  before its first beat.
* Pilot removal and CRS extraction saturate to 13 bits (specification,
  section Ingest). Release 1.1 wrapped the sum of a full-scale sample with
  dI = -1 or qI = -1 from +4,096 to -4,096 (design review, row F1).
* The slot number wraps from 9 to 0, as at 15 kHz (interface
  specification, section Per-slot registers). Release 1.1 counted to 19
  (design review, row F2).

The load of the test-control chain is timed in a mode of its own in the
project's flat timing and repaired for hold by the top's flow, the IR
budget takes every load of the workload at 1.25 times its power, the
SRAMs included, and the top's coverage exclusion matches only the arm that
its reason covers (design review, rows F3 to F5).

The slot-start rule was first made as an ECO on release 1.1's final top
(the slot-start configuration ECO document, run eco1). Its files stay in
the tree and run at commit 2bf5024, and the present flow does not use
them.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - release 1.1
     - release 1.2
     - limit
   * - partition setup, func, SS
     - +61.8 ps
     - +40.7 ps
     - 0 ps
   * - partition hold, every mode and corner
     - +3.1 ps
     - +4.6 ps
     - 0 ps
   * - partition power on the workload, TT
     - 30.66 mW
     - 30.64 mW
     - no limit
   * - partition wire
     - 192,907 um
     - 194,046 um
     - no limit
   * - top setup, func, SS
     - +14.3 ps
     - +7.9 ps
     - 0 ps
   * - top hold, func and test modes, FF
     - +3.0, +3.5, +3.0 ps
     - +4.5, +4.5, +2.9 ps
     - 0 ps
   * - top power on the workload, TT
     - 260.1 mW
     - 259.0 mW
     - no limit
   * - top wire
     - 524,130 um
     - 408,691 um
     - no limit
   * - top IR drop, 1.25 times the workload, VDD
     - 1.94% (SRAMs at 1.0)
     - 2.13%
     - 2.0%
   * - core_clk at the partition clock pins, SS
     - 288.6 ps
     - 278.7 ps
     - 250 ps
   * - skew inside a group, TT
     - 43.4 ps
     - 41.5 ps
     - 40 ps
   * - slew at the top's clock pins, TT
     - 58.4 ps
     - 53.6 ps
     - 60 ps
   * - slew at the partitions' clock pins, TT
     - 64.2 ps
     - 51.4 ps
     - 60 ps

Release 1.2's figures are those of one ``make signoff`` from a clean
checkout of commit 77ecda9, which laid the top out a third time with a
mended clock-tree step (run make-signoff-1.2b); the partition is byte for
byte that of its first layout (run release-1.2), whose figures the
partition rows give. Both levels give SIGNOFF PASS with 29
checks, and ``signoff run --release`` gives SIGNOFF PASS with 30 checks at
each level on that build. The flat timing, including the load of the
test-control chain, the clock report, the scan, four-state, well-tap,
BIST and slot-start checks pass on the final layouts. The IR budget
fails, so release 1.2 is not signed off.

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

* The top's own IR drop at 1.25 times the workload, SRAMs included, is
  2.13% on VDD against its 2.0% share (IR drop report). The sum of both
  levels is 2.30%, within 3%.
* Skew inside group 2 reads 41.5 ps at TT against 40 ps, open in
  signoff/pending.
* core_clk reaches the partition clock pins 278.7 ps after the port at SS
  against 250 ps, open in signoff/pending.
* The capture-mode hold slack at FF is +2.9 ps.
* ``make ir-report``, ``make scan-map``, the hold census and ``make
  check-selftest`` have not run on the final layout.
* Mutant survivors and uncovered points are listed in the testbench
  notes. Known weaknesses P7 and P9 stand (design review).

Release 1.1
-----------

Release 1.1 is the design and flow of commit a99b986. It keeps release
1.0's RTL, partition, partition views, constraints, floorplan and pins,
and redesigns the top's clock distribution in the top flow variant
``shallow`` (FRESHET-CE specification, section Clock distribution). The
partition stays the flow variant ``clocked``. One ``make signoff`` from a
fresh clone of that commit, with build/ empty, rebuilt both levels from
the RTL, gave SIGNOFF PASS at both levels, and every own check passed on
the layouts that it built, in 4 h 40 min (run make-signoff, fourth run).
On that build, ``signoff run --release`` gave SIGNOFF PASS for each level
with 29 checks passed, ``lock`` being not applicable in a clone outside
the project's tree. Commits after
a99b986 change records, documents and pictures, and add a printed table of
clock-port drivers to the clock report, which judges nothing new.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - release 1.0
     - release 1.1
     - limit
   * - top setup, func, SS
     - +12.5 ps
     - +14.3 ps
     - 0 ps
   * - top hold, func, FF
     - +0.7 ps
     - +3.0 ps
     - 0 ps
   * - top hold, shift and capture, FF
     - +2.2 ps
     - +3.5 and +3.0 ps
     - 0 ps
   * - top power on the workload, TT
     - 259.89 mW
     - 260.07 mW
     - no limit
   * - top wire
     - 526,349 um
     - 524,130 um
     - no limit
   * - core_clk at the partition clock pins, SS
     - 339.1 ps
     - 288.6 ps
     - 250 ps
   * - registers on port paths from the mean, SS and FF
     - 48.0 and 29.6 ps
     - 15.7 and 11.7 ps
     - 20 ps
   * - skew inside a group, worst group, TT
     - 107.8 ps
     - 43.4 ps
     - 40 ps
   * - capture group means apart, SS and FF
     - 24.7 and 15.5 ps
     - 8.9 and 4.4 ps
     - 20 ps
   * - slew at the top's own clock pins, TT
     - 58.6 ps, most network pins not judged
     - 58.4 ps, every pin judged
     - 60 ps
   * - hold and delay cells at the top
     - 5,689
     - 5,182
     - no limit

Release 1.0's clock figures are those of run clock-baseline (its layout
rebuilt and measured with the present clock report), its timing, power
and wire those of run top-closure. Release 1.1's figures are those of the
release build, which equal run top-shallow's sixth run.

Views, release 1.1
~~~~~~~~~~~~~~~~~~

The partition's views are release 1.0's (views/, committed), and sign-off's
``rebuilt`` check holds the release build's to them. ``make handoff``
without variables writes the package of the released variants under
build/handoff/partition/clocked and build/handoff/top/shallow, with the
files listed for release 1.0 below. Netlists, GDS and SPEF are built, never
committed.

Runs behind the figures, release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it gives
   * - ``make signoff``, fourth run (runs/make-signoff)
     - the release build: partition and top SIGNOFF PASS, the own checks,
       ``make handoff`` and the recorded figures in runs/signoff.csv
   * - ``signoff run --release`` of each level on that build (runs/make-signoff)
     - SIGNOFF PASS, 29 checks each, ``record`` passing
   * - top-shallow, sixth run (runs/top-shallow)
     - the layout that the release build rebuilds byte for byte (DEF and
       netlist), its whole sign-off run (SIGNOFF PASS, 30 checks), clock
       report, hold census and own checks
   * - top-shallow, section Release 1.0 against release 1.1
     - both releases' tops measured the same way on sign-off's netlists
       and parasitics: clock arrival, skew and capture means by group,
       slew per corner, setup and hold per mode and corner, hold cells by
       class, cells, power and wire
   * - clock-baseline (runs/clock-baseline)
     - release 1.0's clock figures and hold census, measured the same way
   * - the IR drop report and scan chain map (doc/ir_drop.rst,
       doc/scan_map.rst)
     - generated from the sixth layout of top-shallow
       (``TOP_VARIANT=shallow``), which the release build reproduces

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

* Three of the specification's clock targets stand open in
  signoff/pending after three or more attempts each: core_clk at the
  partition clock pins (288.6 ps at SS against 250 ps), skew inside
  group 0 (43.4 ps at TT in func) and group 1 in the test modes
  (40.6 ps) against 40 ps, and four leaf-buffer inputs of the partition's
  own tree at 64.2 ps at TT against 60 ps (the partition is kept as
  released). The README gives their causes and attempts. The release is
  not signed off against these three targets.
* Small margins: func hold +3.0 ps at FF and setup +14.3 ps at SS at the
  top.
* Listed miss: the bench run ``slot_start_write`` fails (design review P8).
  Known weaknesses P7 to P9 stand (design review).
* The SRAMs' SS and FF timing is their typical view derated, and the IR
  figures that include SRAM current are estimates (FRESHET-CE integration
  notes, SRAM models).
* Sign-off's own notes: the DRC deck ran on 404 of the top's 2,016
  windows; LVS traces metal and vias to the cells' pins, since the kit has
  no LVS deck; power leaves out glitches.

Release 1.0
-----------

Release 1.0 is the design and flow of commit 737cc9d. One ``make signoff``
from a fresh clone of that commit, with build/ empty, rebuilt both levels
from the RTL, gave SIGNOFF PASS at both levels, and every own check passed
on the layouts that it built (run make-signoff, third run). On that build,
``signoff run --release`` gave SIGNOFF PASS for each level: 30 checks
passed for the partition and 30 for the top. Commits after 737cc9d change
records and documents only.

Views, release 1.0
~~~~~~~~~~~~~~~~~~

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

Runs behind the figures, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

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
