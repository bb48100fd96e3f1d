FRESHET-CE integration notes
============================

FRESHET-CE is delivered as one hard block, ``freshet_top``, of 556.672 x
358.88 um in ASAP7. It contains eight copies of the hardened partition
``freshet_partition`` (129.168 x 154.44 um, five SRAMs each) in two rows of
four around a spine of about 40 um, with 10 um channels between the columns
and a 5 um margin. The north row (``u_partition_0`` to ``u_partition_3``,
carrier 0) is placed R0 and the south row (``u_partition_4`` to
``u_partition_7``, carrier 1) mirrored, so that every partition's pins face
the spine. Ports, registers and their timing are given in Interfaces of
FRESHET-CE, and the function in the FRESHET-CE specification.

The partition is flow variant ``clocked`` and the top flow variant
``shallow``. The partition's ``core_clk`` pin sits at the middle of its
spine-facing edge and each SRAM has a clock leaf buffer of its own. At the
top, ``core_clk`` and ``test_clk`` each climb from their pins in the middle
channel to a trunk of two buffer stages in the spine's first rows, which
feeds a tap under each stagger group's two partition clock pins. There the
group's clock gate, mux and root drive the two partitions and one spine
chain for each region that holds registers of the group (FRESHET-CE
specification, section Clock distribution).

The layout of this hand-off is the one of run top-shallow, sixth run
(commit 7ecc854). Its whole sign-off run gives SIGNOFF PASS with 30
checks: timing is met in every mode at every corner (setup +14.3 ps at SS,
hold +3.0 ps at FF), no pin is over the slew limit, and routing, DRC and
LVS are clean. Every own check passes on it, the clock report with three
of the specification's clock targets open (Known weaknesses). The
partition is unchanged and gives SIGNOFF PASS with 29 checks (run
partition-clocked). Release 1.1 is the design and flow of commit a99b986:
``make signoff`` from a clean checkout of it rebuilt this layout byte for
byte in its DEF and netlist, gave SIGNOFF PASS at both levels with every
own check passing, and ``signoff run --release`` of each level passed
(run make-signoff, fourth run; FRESHET-CE releases, section Release 1.1).
The hand-off that ``make handoff`` wrote on that build is the one
described here.

Release 1.2 hands off the same partition and release 1.1's top with the
slot-start configuration ECO (flow variant ``eco1``, ``make eco-handoff``).
Its pins, outline and placement are release 1.1's, and 27 cells were
added on filler sites. What changes for the integrator is the
configuration rule: a per-slot register write now takes effect in full at
one slot start, the stream loses two cycles of input at each per-slot
write and four at each slot start, and no AHB-Lite transfer waits longer
(Interfaces of FRESHET-CE, section Where requests meet). The ECO's
figures are in FRESHET-CE releases, section Release 1.2. The figures
below are release 1.1's where the section does not give others.

Release 1.0 is the design and flow of commit 737cc9d (FRESHET-CE
releases, section Release 1.0), with the top in flow variant ``clocked``. Release 1.1 keeps its RTL,
its partition and the partition's views, the constraints, the floorplan
and the pins, and changes only the top's clock distribution.
``make top FLOW_VARIANT=clocked`` still builds release 1.0's top.

Every measured figure below names its run: partition-clocked for the
partition's layout and sign-off, and top-shallow (sixth run) for the top's
layout, its whole sign-off run, its clock report and the project's own
checks on it. Release 1.0's runs are named only where a figure is
unchanged by release 1.1, and in the comparison at the end. Positions and
sizes without a run come from the flow's scripts. Pin positions were read
for these notes from the committed LEF and from the top's final layout,
as marked.

Views
-----

``make handoff`` builds the views from the final databases of both levels.
``PARTITION_VARIANT`` and ``TOP_VARIANT`` name the variants and default to
the released ones, ``clocked`` for the partition and ``shallow`` for the
top (``RELEASE_PARTITION_VARIANT`` and ``RELEASE_TOP_VARIANT`` in the
Makefile), so ``make handoff`` without variables writes them under
``build/handoff/partition/clocked`` and ``build/handoff/top/shallow``, each
folder with a ``SHA256SUMS`` file. ``make handoff-views`` copies the
partition's LEF and Liberty into ``views/``, where they are committed. On
the release build both folders' ``SHA256SUMS`` check, and the partition's
LEF and three Liberty files equal ``views/`` byte for byte (run
make-signoff, fourth run).

.. list-table::
   :header-rows: 1
   :widths: 20 11 69

   * - file
     - corners
     - contents
   * - ``freshet_partition.lef``
     -
     - abstract of the partition: signal pins on M5 at the south edge, supply pins on the M6 straps, M1 to M6 blocked over the core
   * - ``freshet_partition_<corner>.lib``
     - SS, TT, FF
     - timing model of the partition in function, one file a corner
   * - ``freshet_partition_<corner>.insertion``
     - SS, TT, FF
     - mean, minimum and maximum register insertion from the ``core_clk`` pin, and the register count
   * - ``freshet_partition_views.sdc``
     -
     - the func constraints the Liberty files are written from
   * - ``freshet_partition.v``
     -
     - the partition's final netlist, scan chains stitched
   * - ``freshet_partition_<corner>.spef``
     - SS, TT, FF
     - the partition's parasitics
   * - ``freshet_partition_<mode>.sdc``
     - func, shift, capture
     - the partition's constraints
   * - ``freshet_top.gds``
     -
     - the top's layout, the eight partitions merged in
   * - ``freshet_top.v``
     -
     - the top's final netlist, partitions as instances
   * - ``freshet_top_<corner>.spef``
     - SS, TT, FF
     - the top's parasitics, without the partitions' insides
   * - ``freshet_top_<mode>.sdc``
     - func, shift, capture
     - the top's constraints

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
named ``slow``, ``typical`` and ``fast`` in the file names.

The Liberty files are written with ``write_timing_model`` from the routed
partition and that corner's parasitics, one corner a session. With two
corners loaded, the fast view takes the slow clock-to-output and hides hold
at the top. They are written from the partition's func constraints with
``set_driving_cell`` taken out, because the timing model would fold the
driver into every arc, and the top times its own drivers. The source latency
is 0, and the register insertion inside the partition is in the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path``. The same views serve the
top's shift and capture analysis.

The platform's extraction rules hold one process corner, so the three SPEF
files of a level differ only in their corner name. The wire parasitics are
the same at every corner.

The SDCs are the ones under ``constraints/``, loaded on the final layout and
written out again with ``write_sdc``. The committed files count their port
budgets from the register nearest the mean clock arrival with the sign-off
package's ``at_mean_arrival``, and the written files carry the register that
was chosen there as a plain ``-reference_pin``, so they need neither the
layout nor that procedure. They keep ``set_driving_cell`` (``BUFx4_ASAP7_75t_R``
at every input) and ``set_load`` (10 fF at every output), which chip-level
timing replaces with the real drivers and loads.

The top is timed as its sign-off times it, from the top's netlist and SPEF
and the partition's Liberty at the same corner, one corner a session. A flat
analysis with both netlists and both SPEFs (the partition's once for each
copy) is possible. Its port budgets then count from the register nearest the
mean of all registers, partitions included, which on this layout lies 1.5 ps
after the top's own mean at SS (483.6 against 482.1 ps). Flat, func setup
is +14.3 ps at SS, as in sign-off, and hold at FF +3.1 ps in func and
+3.0 ps in capture (run top-shallow, sixth run). The package holds no
abstract of the top itself, so the chip places it from its GDS and times
it from its netlist.

Pins
----

Partition
~~~~~~~~~

Every signal pin is on the south edge, on M5, 0.024 x 0.192 um, on an M5
track (offset 0.012 um, pitch 0.048 um). ``core_clk`` sits on the track
nearest the middle of the edge. The other inputs fill the west half and the
outputs the east half, each spread in the order of the partition port
table, lowest bit first, from 2 um inside the corner to 4 um short of the
middle. Inputs are 0.59 um apart on average and outputs 0.78 um. The x
positions below are pin centres from the partition's west edge, read from
the committed LEF (run partition-clocked).

.. list-table::
   :header-rows: 1
   :widths: 44 8 8 40

   * - pins
     - dir
     - bits
     - x (um)
   * - ``core_clk``
     - in
     - 1
     - 64.572
   * - ``rst_n`` to ``scan_in``, in port order
     - in
     - 100
     - 1.980 to 60.588
   * - ``re_hold`` to ``scan_out``, in port order
     - out
     - 76
     - 68.604 to 127.164
   * - ``VDD``, ``VSS``
     - inout
     -
     - M6 straps, 5.4 um pitch across the core

Top
~~~

Signal pins on the west and east edges use M4 and M6. On the south edge the
three clock pins use M5 (0.024 x 0.192 um) and every other signal pin M7
(0.032 x 0.192 um). The M7 pins stand under the partitions of the south
row, on every eighth M7 track, at least 0.4 um clear of the M7 supply
straps, and each net runs straight up M7 over its partition to its port
buffer in the spine's first rows above the pin. The supply pins are the M9
straps. Positions are pin centres from the die's south-west corner, read
from the final layout of run top-shallow, sixth run. They are the same as
on release 1.0's layout (run top-guided), since the floorplan and pins did
not change.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - pins
     - edge and layer
     - place
   * - ``fft_*``
     - west, M4 and M6
     - y 160.62 to 197.29
   * - ``eq_*``
     - east, M4 and M6
     - y 166.57 to 190.99
   * - ``core_clk``, ``test_clk``, ``hclk``
     - south, M5
     - x 276.828, 279.852, 282.828, in the middle channel 1.5 um west, 1.5 um east and 4.5 um east of its centre
   * - ``ahb_*``, ``core_rst_n``, ``scan_mode``, ``scan_enable``, ``scan_divider_enable``, ``scan_in[180]``, ``scan_out[180]``
     - south, M7
     - x 237.58 to 318.61, under partitions 5 and 6 on either side of the middle channel, bus bits in order
   * - ``scan_in``, ``scan_out`` of group 0
     - south, M7
     - x 38.80 to 100.05, under partition 4
   * - ``scan_in``, ``scan_out`` of group 1
     - south, M7
     - x 177.17 to 237.07, under partition 5
   * - ``scan_in``, ``scan_out`` of group 2
     - south, M7
     - x 319.12 to 379.02, under partition 6
   * - ``scan_in``, ``scan_out`` of group 3
     - south, M7
     - x 456.91 to 516.88, under partition 7

The channels lie at x = 134.208 to 144.192, 273.36 to 283.344 and 412.512
to 422.496 um, the spine at y = 159.57 to 199.26 um, and the partitions'
west edges at x = 5.04, 144.192, 283.344 and 422.496 um. A partition's
chains sit under its stagger group's column, found breadth first through
the scan output gate, and the spine regions' chains by their index.

Supply and bumps
----------------

The top's grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps
at 10.8 um and 1.6 um M8 and M9 straps with a 10 um pitch per net, VDD and
VSS alternating. The partitions connect through V6 from their M6 straps to
the top's M7, and the spine straps keep out of the channels.

The bump plan (``flow/top/bumps.tcl``, which ``make top-bumps`` runs on the
floorplan to write ``flow/top/bumps.toml``) puts 16 um pads on a 50 um grid
centred on the die, 11 columns by 7 rows, with VDD and VSS alternating as a
checkerboard: 39 VDD and 38 VSS bumps, VDD at the south-west corner at
(28.336, 29.44) um. The M8 and M9 straps run 2.5 um either side of each bump
row and column, VDD below and west, so every pad covers two straps of its
net. Each bump is modelled as five source points 3.2 um apart on each of
those two M9 straps, 390 points for VDD and 380 for VSS, and both IR-drop
analyses feed the top from them. A chip bump plan that is sparser over the
block, or a package with its own drop above the bumps, is outside these
figures.

The specification's limits give the partition 0.4% and the top 2.0% of
0.7 V at workload power, and the project's own check holds their sum to 3%
per rail. The top's share is taken at the partition pins, and the two add.

.. list-table::
   :header-rows: 1
   :widths: 24 18 19 19 20

   * - rail and load
     - partition
     - top
     - sum
     - run
   * - worst rail (VDD), workload
     - 0.148% (1.04 mV)
     -
     -
     - partition-clocked
   * - VDD, workload
     -
     - 1.83% (12.8 mV)
     -
     - top-shallow, sixth run
   * - VSS, workload
     -
     - 1.52% (10.7 mV)
     -
     - top-shallow, sixth run
   * - VDD, 1.25 x workload
     - 0.19% (1.30 mV)
     - 1.94% (13.60 mV)
     - 2.13% (14.90 mV)
     - top-shallow, sixth run
   * - VSS, 1.25 x workload
     - 0.18% (1.25 mV)
     - 1.76% (12.30 mV)
     - 1.94% (13.55 mV)
     - top-shallow, sixth run
   * - VDD, shift (group 1)
     - 0.15% (1.03 mV)
     - 1.50% (10.50 mV)
     - 1.65% (11.53 mV)
     - top-shallow, sixth run
   * - VSS, shift (group 1)
     - 0.13% (0.89 mV)
     - 1.35% (9.42 mV)
     - 1.47% (10.30 mV)
     - top-shallow, sixth run

The first three rows are sign-off's static analysis. The others are the
project's ``ir_budget`` check, whose workload load is 1.25 times each cell's
workload power with 3.0 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeram_256x64``. Group 1's shift window gives the largest drop on both
rails.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 25 20 41 13

   * - mode and load
     - scope
     - power
     - run
   * - func, workload, TT
     - partition
     - 30.7 mW, of it SRAMs 14.1 mW
     - partition-clocked
   * - func, workload, TT
     - top with eight partitions
     - 260.07 mW, each partition 30.66 mW, the top's own cells 14.8 mW (its clock network 6.5 mW)
     - top-shallow, sixth run
   * - func, 1.25 x workload (IR load)
     - top with eight partitions
     - 280.0 mW
     - top-shallow, sixth run
   * - shift, one group's 2.5 ns window
     - partition
     - 25.50 mW shifting, 1.29 mW in another group's window
     - top-shallow, sixth run
   * - shift, windows of groups 0 to 3
     - top with eight partitions
     - 65.8, 60.6, 59.3 and 62.6 mW
     - top-shallow, sixth run
   * - capture, memory BIST, idle
     -
     - not estimated
     -

The workload is the bench's ``workload`` run, two slots back to back at full
input rate. The shift figures are the loads of the IR check, with one
group's flops toggling at probability one half on the 400 MHz edge and the
SRAMs at a tenth of their active power, not a simulation.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 21 8 73

   * - clock
     - period
     - use
   * - ``core_clk``
     - 1.0 ns
     - function and memory BIST
   * - ``hclk``
     - 2.5 ns
     - AHB-Lite, asynchronous to core_clk
   * - ``test_clk``
     - 2.5 ns
     - test only, held low in function
   * - ``shift_clk0`` to 3
     - 10 ns
     - generated from test_clk, one 1.25 ns pulse per group, 2.5 ns apart
   * - ``capture_clk0`` to 3
     - 10 ns
     - generated from test_clk, all four groups on one edge
   * - ``se_sample``
     - 10 ns
     - generated from test_clk, the pulse that samples ``scan_enable``

hclk and core_clk have no phase relation. They meet only at the register
crossing, whose request and acknowledge levels pass two-flop synchronizers
while the words beside them are held, and at the core reset flag that hclk
synchronizes. The constraints bound each crossing path to 1.0 ns without
clock latency and check no hold on it.

Stagger group g is partitions g and g+4 and spine region g, the quarter of
the spine between them, west to east. Each group's clock is a clock mux that
selects core_clk while ``scan_mode`` is 0 and the group's test clock while
it is 1. The group test clock is an ICG on test_clk, enabled from a two-bit
counter on test_clk. The pulses repeat every 10 ns. Their rising edges are
given from group 0's shift pulse, the origin of the generated clocks in the
constraints.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - clock
     - rising edge
   * - shift, group g
     - 2.5 g ns (group 0 at 0, group 3 at 7.5 ns)
   * - capture, every group
     - 0 ns
   * - ``se_sample``
     - 5.0 ns, on the same test_clk edge as group 2's shift pulse

The ``se_sample`` pulse starts the tester cycle. ``scan_enable`` may change
up to 4 ns after it and is sampled at the next one, 6 ns after its last
allowed change. The sampled value is retimed on test_clk and changes on
group 3's pulse edge, after group 3 has used the old value, so between two
changes the four groups either all shift once, in the order 0 to 3, or all
capture once together on group 0's edge. The hclk flops take group 1's test
clock through a mux in test.

``scan_mode`` is static and changes only with core_clk, hclk and test_clk
stopped. The counter and the two ``scan_enable`` flops have no reset. The
tester sets them by shifting the test-control chain (``scan_in[180]`` to
``scan_out[180]``, four flops on test_clk) with ``scan_divider_enable`` high,
which also holds every group clock, and then keeps ``scan_divider_enable`` at
0 for the whole test.

Clock arrival
~~~~~~~~~~~~~

The partition's tree is rooted at its ``core_clk`` pin. At the top,
``core_clk`` and ``test_clk`` each climb about 160 um on M7 from their pins
to the centre buffer of a trunk of two SLVT ``BUFx24`` stages in the
spine's first rows. The centre buffer drives a quarter buffer in each half,
through one repeater, and each quarter buffer the taps of its half. Tap g
lies at the x of the clock pins of partitions g and g+4 and holds the
group's clock gate, fed from the test_clk trunk through a repeater, its
clock mux and a root ``BUFx24``. On this layout each root feeds its two
partition pins through two ``BUFx12`` partition chain stages, and the spine
through one chain for each region that holds registers of the group. The
chains of one region share a feed buffer where there are several. The hclk
registers take a chain of their own from group 1's tap, and the
test-control registers one from the test_clk trunk's centre. The flow sets
each chain's length from the measured arrivals at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 44 34 8 14

   * - point
     - figure
     - corner
     - run
   * - partition, ``core_clk`` pin to registers, mean (min to max), as the views give it
     - 193.1 (183.0 to 224.4) ps, 147.3 (139.6 to 174.6) ps, 120.8 (114.6 to 146.1) ps
     - SS, TT, FF
     - partition-clocked
   * - partition, the Liberty views' ``min_clock_tree_path`` to ``max_clock_tree_path``, rising edge
     - 179.1 to 229.0 ps, 136.8 to 178.1 ps, 112.5 to 149.0 ps
     - SS, TT, FF
     - partition-clocked
   * - partition, sign-off's register arrival, skew and clock-pin slew
     - 215.9 ps, 41.4 ps, 15.7 ps
     - SS, SS, TT
     - partition-clocked
   * - partition, SRAM clock pins, worst slew
     - 19.8 ps
     - TT
     - top-shallow, sixth run
   * - top, ``core_clk`` port to each of the eight partition clock pins
     - 281.1 to 288.6 ps, 219.0 to 224.9 ps, 186.6 to 191.5 ps, latest at ``u_partition_6``
     - SS, TT, FF
     - top-shallow, sixth run
   * - top, ``core_clk`` port to the top's own registers, mean (sign-off)
     - 482.1 ps, 371.8 ps, 312.8 ps
     - SS, TT, FF
     - top-shallow, sixth run
   * - top, registers on port paths, furthest from that mean (sign-off)
     - 17.2 ps, 11.9 ps, 9.6 ps
     - SS, TT, FF
     - top-shallow, sixth run
   * - top, core_clk, mean register insertion of groups 0 to 3, partitions included
     - 482.5, 479.3, 487.0, 485.4 ps
     - SS
     - top-shallow, sixth run
   * - the same
     - 370.8, 368.4, 374.7, 373.4 ps
     - TT
     - top-shallow, sixth run
   * - the same
     - 309.8, 307.7, 312.8, 312.3 ps
     - FF
     - top-shallow, sixth run
   * - top, core_clk, skew inside groups 0 to 3, earliest to latest register
     - 43.4, 35.8, 36.9, 38.4 ps
     - TT
     - top-shallow, sixth run
   * - top, group test clocks in shift and capture, mean insertion of groups 0 to 3
     - 539.4, 548.3, 545.0, 543.2 ps
     - SS
     - top-shallow, sixth run
   * - the same
     - 411.4, 416.8, 416.4, 414.4 ps
     - TT
     - top-shallow, sixth run
   * - the same
     - 341.3, 344.8, 345.8, 344.1 ps
     - FF
     - top-shallow, sixth run
   * - top, group test clocks in shift and capture, skew inside groups 0 to 3
     - 43.3, 40.6, 36.9, 38.3 ps
     - TT
     - top-shallow, sixth run
   * - top, hclk registers, mean and skew
     - 391.0 ps and 9.1 ps, 299.6 ps and 8.7 ps, 250.4 ps and 8.9 ps
     - SS, TT, FF
     - top-shallow, sixth run
   * - top, test_clk registers (``count[0]``, ``count[1]``, ``scan_enable_retimed``), mean and skew
     - 562.5 ps and 0.4 ps, 422.8 ps and 0.4 ps, 346.2 ps and 0.4 ps
     - SS, TT, FF
     - top-shallow, sixth run
   * - top, ``se_sample`` register
     - 561.5 ps, 420.7 ps, 343.4 ps
     - SS, TT, FF
     - top-shallow, sixth run
   * - top, register clock pins, worst slew
     - 47.5 ps (``u_re_fanout/g_lane[2].u_beat`` output flops)
     - TT
     - top-shallow, sixth run
   * - top, other clock pins from each port's first buffer on, worst slew
     - 58.4 ps (``clkbuf_leaf_18_clock_spine_3_3_chain_0_net/A``)
     - TT
     - top-shallow, sixth run
   * - partition tree in the flat design, worst slew
     - 64.2 ps (``clkbuf_leaf_110_core_clk/A``), four leaf-buffer inputs over 60 ps in every copy
     - TT
     - top-shallow, sixth run

Sign-off's partition figures are timed with the func constraints, which put
``BUFx4_ASAP7_75t_R`` on every input, ``core_clk`` included, and the views
leave that driver out. The rows marked sign-off come from the top's
sign-off, which times the top with the partition's views. The other top
figures come from the own clock report, which times the flat design with
both netlists and both levels' parasitics and takes each register midway
between its early and late arrival. On the sixth layout it gives the same
figures from the flow's netlist and extraction as from sign-off's netlist
and parasitics. A partition's clock pin is read at the input of its first
tree buffer, because OpenSTA keeps no timing at a hierarchical pin.

The latest partition pin, ``u_partition_6``'s, is reached at SS through
these stages:

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - stage
     - cells
     - delay with wire
   * - port net (climb)
     - driver of the constraints
     - 46.4 ps
   * - trunk (centre buffer, repeater, east quarter buffer)
     - three ``BUFx24`` SLVT
     - 124.4 ps
   * - group 2's clock mux
     - two ``NAND2x2`` SLVT
     - 24.7 ps
   * - group root
     - ``BUFx24`` SLVT
     - 28.2 ps
   * - partition chain
     - two ``BUFx12`` LVT
     - 64.9 ps
   * - partition clock pin
     -
     - 288.6 ps

The far end of each clock port's net, at the first buffer about 160 um up,
is set by the chip's driver on the pin, ``BUFx4_ASAP7_75t_R`` in the
constraints. The clock report lists it but does not judge it:

.. list-table::
   :header-rows: 1
   :widths: 14 24 20 21 21

   * - port
     - far-end pin
     - slew at the pin, SS, TT, FF
     - slew at the far end, SS, TT, FF
     - delay, SS, TT, FF
   * - ``core_clk``
     - ``clock_core_centre/A``
     - 82.1, 51.2, 33.8 ps
     - 101.1, 78.6, 69.3 ps
     - 46.4, 34.1, 28.4 ps
   * - ``test_clk``
     - ``clock_test_centre/A``
     - 82.3, 51.2, 33.7 ps
     - 101.0, 78.2, 68.8 ps
     - 46.6, 34.2, 28.4 ps
   * - ``hclk``
     - ``clock_hclk_entry/A``
     - 68.2, 40.3, 23.8 ps
     - 102.4, 86.7, 81.1 ps
     - 44.1, 34.6, 30.5 ps

The clock report also drives the clock ports with stronger buffers in
turn, after its judged figures are taken. For ``core_clk`` it gives the
figures below (``test_clk`` is within 0.5 ps of them). The times start at
the port, so the chip driver's own delay comes on top. A driver of
``BUFx16f_ASAP7_75t_R`` or stronger brings the far end under 60 ps at TT
and makes the first buffer's output about 28 ps earlier at SS, which
would bring the partition clock pins to about 261 ps at SS. ``hclk``
feeds a longer net, whose far end stays at 70 to 74 ps at TT with any of
these drivers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - driver on ``core_clk``
     - far-end slew, SS
     - net delay, SS
     - first buffer output, SS
     - far-end slew, TT
   * - ``BUFx4_ASAP7_75t_R`` (the constraints')
     - 101.1 ps
     - 46.4 ps
     - 83.1 ps
     - 78.6 ps
   * - ``BUFx8_ASAP7_75t_R``
     - 74.4 ps
     - 31.3 ps
     - 65.3 ps
     - 64.2 ps
   * - ``BUFx12_ASAP7_75t_R``
     - 66.8 ps
     - 27.0 ps
     - 60.0 ps
     - 60.3 ps
   * - ``BUFx16f_ASAP7_75t_R``
     - 61.6 ps
     - 22.8 ps
     - 55.1 ps
     - 57.6 ps
   * - ``BUFx24_ASAP7_75t_R``
     - 59.5 ps
     - 21.1 ps
     - 53.1 ps
     - 56.2 ps

Against the specification's clock targets:

.. list-table::
   :header-rows: 1
   :widths: 42 12 12 22 12

   * - target
     - corner
     - limit
     - measured
     - run
   * - core_clk at the partition clock pins, after the port
     - SS
     - 250 ps
     - 288.6 ps, missed
     - top-shallow, sixth run
   * - mean register arrival, partitions included
     - SS
     - 600 ps
     - 483.6 ps, met
     - top-shallow, sixth run
   * - registers on port paths, from that mean
     - SS and FF
     - 20 ps
     - 15.7 ps and 11.7 ps, met
     - top-shallow, sixth run
   * - skew inside a group, func
     - TT
     - 40 ps
     - 35.8 to 43.4 ps, missed in group 0
     - top-shallow, sixth run
   * - skew inside a group, shift and capture
     - TT
     - 40 ps
     - 36.9 to 43.3 ps, missed in groups 0 and 1
     - top-shallow, sixth run
   * - group means in capture, from each other
     - SS and FF
     - 20 ps
     - 8.9 ps and 4.4 ps, met
     - top-shallow, sixth run
   * - slew at every clock pin, the top's own
     - TT
     - 60 ps
     - 58.4 ps, met
     - top-shallow, sixth run
   * - slew at every clock pin, the partitions'
     - TT
     - 60 ps
     - 64.2 ps, missed
     - top-shallow, sixth run

Each of the three misses stands as an open item of sign-off's pending list
(``clock_report_partition_pins``, ``clock_report_skew`` and
``clock_report_slew``), so the clock report shows it as open and passes.

The top's port budgets count from its own registers, so a chip that times
the block from its ``core_clk`` port sees their insertion, about 0.48 ns
at SS (482.1 ps at SS, 371.8 ps at TT and 312.8 ps at FF, run top-shallow,
sixth run), ahead of every budget below.

Port budgets
------------

Every budget is an external delay counted from the clock pin of the level's
register nearest the mean clock arrival, the partitions' registers left out
at the top. The minimum is 0 in every case, and the block takes the rest of
the period less the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 23 8 30

   * - ports
     - clock
     - max delay
     - inside
   * - **top, func**
     -
     -
     -
   * - ``fft_tdata``, ``fft_tvalid``, ``fft_tlast``, ``fft_tuser`` in, ``fft_tready`` out
     - core_clk
     - 450 ps
     - 520 ps
   * - ``eq_tready`` in, ``eq_tdata``, ``eq_tvalid``, ``eq_tlast``, ``eq_tuser`` out
     - core_clk
     - 650 ps
     - 320 ps
   * - ``ahb_*`` in and out
     - hclk
     - 1,100 ps
     - 1,325 ps
   * - ``core_rst_n``
     - core_clk, ideal edge
     - 0 ps
     - max delay 1 ns to the synchronizer
   * - **top, shift and capture**
     -
     -
     -
   * - ``scan_in``, ``scan_out`` of group g
     - shift_clk g, capture_clk g
     - 4,000 ps
     -
   * - ``scan_in[180]``, ``scan_out[180]``
     - test_clk
     - 1,000 ps
     -
   * - ``scan_enable`` in shift (held at 0 in capture)
     - se_sample
     - 4,000 ps
     -
   * - ``fft_*``
     - group 0's test clock
     - 4,000 ps
     -
   * - ``ahb_*``
     - group 1's test clock
     - 4,000 ps
     -
   * - ``eq_*``
     - group 3's test clock
     - 4,000 ps
     -
   * - **partition, func**
     -
     -
     -
   * - every input but ``core_clk``, every output
     - core_clk
     - 500 ps
     -
   * - **partition, shift and capture**
     -
     -
     -
   * - ``scan_in``, ``scan_enable``, ``scan_out``
     - shift_clk, capture_clk
     - 4,000 ps
     -
   * - every other input and output
     - shift_clk, capture_clk
     - 5,000 ps
     -

Uncertainty is 30 ps for setup and 10 ps for hold on core_clk, 75 ps and
10 ps on hclk and test_clk, and 300 ps and 10 ps on the 10 ns clocks.
Derates are 0.95 early and 1.05 late, and at the partition the SRAM arcs
carry 0.90 and 1.10. Held by case analysis in func: ``scan_mode``,
``scan_divider_enable``, ``test_clk`` and ``scan_in`` at 0. In shift and
capture: ``scan_mode`` 1, ``scan_divider_enable`` 0, ``core_rst_n`` 1, and in
capture ``scan_enable`` 0. The partition's test-mode constraints hold its
``scan_enable`` at 1 in shift and 0 in capture.

Resets and bring-up
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 22 56

   * - reset
     - domain
     - minimum length
     - timing
   * - ``core_rst_n``
     - core
     - 16 core_clk cycles, clock running
     - Asynchronous. The top's reset register sets on the third core_clk edge after the fall and clears on the fifth edge after the rise, one edge later if the synchronizer resolves late. The partitions follow one edge behind the top.
   * - ``ahb_hresetn``
     - hclk
     - 4 hclk cycles, clock running
     - Synchronous to hclk, used directly as the domain's reset.

The 16 cycles let hclk see every core reset through its synchronizer, so
that ``HSTATUS.CORE_RESET_SEEN`` is set and a waiting transfer ends. A core
reset keeps the SRAM contents. It returns the configuration registers to
their reset values, cuts a table write or a BIST run in flight, and leaves
the partitions outside any slot.

Power-up in function:

#. Hold ``scan_mode``, ``scan_divider_enable``, ``scan_in``, ``scan_enable``
   and ``test_clk`` at 0.
#. Run core_clk and hclk, hold ``core_rst_n`` low for at least 16 core_clk
   cycles and ``ahb_hresetn`` low for at least 4 hclk cycles, and release
   ``ahb_hresetn`` on hclk. The order is free.
#. Poll ``HSTATUS`` until CORE_RESET reads 0, then write 0x2 to clear
   CORE_RESET_SEEN.
#. Run memory BIST if it is wanted (below).
#. Write the configuration registers and the covariance table, then
   ``CONTROL.ENABLE`` = 1.
#. Start the FFT stream at a slot's first beat.

After a core reset alone, software sees CORE_RESET_SEEN, writes the
configuration again, writes the table again (a word in flight may be lost),
and restarts the stream at a slot's first beat. A reset of ``ahb_hresetn``
alone leaves the core and its configuration as they were.

For test, core_clk, hclk and test_clk are stopped, ``scan_mode`` is set, and
``core_rst_n`` is held high for the whole test. After test every flop holds
scan data, so both resets are applied before function.

Memory BIST
-----------

#. Stop traffic. Either apply a core reset, or set ``CONTROL.ENABLE`` to 0
   and wait until the last estimate of the last slot has been taken on
   ``eq_*``. A run started while a slot is in the partitions is not refused
   and corrupts that slot.
#. Write 1 to ``BIST_CONTROL`` (0x0030). START is ignored while ENABLE is 1
   or a run goes on.
#. Poll ``BIST_STATUS`` (0x0034) until it reads 0x2: RUNNING 0, DONE 1.
#. Read ``BIST_CYCLES`` (0x0038) and ``SIGNATURE0`` to ``SIGNATURE7``
   (0x0040 to 0x005C).
#. Write the covariance table again before ``CONTROL.ENABLE`` = 1.

A run is March C- on all 40 SRAMs at once, with a solid and a checkerboard
background: 5,120 operations, one a cycle, and 28 more cycles to settle,
send the compaction command, compact 16 steps and return the signatures.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - figure
     - expected
     - source
   * - ``BIST_CYCLES``
     - 5,148
     - bench run ``bist`` on the RTL, and the final netlists of both levels in run top-shallow, sixth run
   * - ``SIGNATURE0`` to ``SIGNATURE7``
     - 0x65730B7F each
     - the reference model, good memories
   * - run time at 1.0 GHz
     - 5.15 us
     - from ``BIST_CYCLES``

In run top-shallow, sixth run, all eight signatures matched on the
netlists of both levels, and the two fault runs (an address bit of
partition 0's ``grid0`` stuck at 0, and every output of partition 5's
``cov1`` stuck at 0) changed only the faulty partition's signature. The
power drawn during a run was not estimated.

SRAM models
-----------

The kit's SRAMs (``fakeram_256x128`` in the pilot grid, ``fakeram_256x64``
in the covariance store) come with a Liberty view at one corner only,
``tt_1.0_25.0`` at 0.7 V. Their arcs are used unchanged at SS and FF, with a
derate of 0.90 early and 1.10 late in the partition's constraints, and the
partition's Liberty views inherit that. Their real timing at SS and FF is
not known.

The kit's behavioural model ORs each write into the old word and drives its
output unknown after a cycle without chip enable. March C- writes 0 over 1,
so with that model BIST fails and a table word is merged with the old one.
The models under ``models/`` store the written word and keep the last read,
and every simulation of the project uses them, the bench, sign-off's
gate-level runs and the own BIST check included. A chip-level simulation
binds them in place of the kit's model. They also take ``+sram_fault`` and
``+sram_fault_at`` to inject the faults above.

Known weaknesses
----------------

Design
~~~~~~

* Estimation quality on tones that carry CRS rests on the priors. The DMRS
  and CRS observations of such a tone are one resource element, so the fit
  has two unknowns and one observation. The host sets the priors from the
  measured leakage and noise power. The bench checks bit accuracy against
  the reference model, not quality (design review, row P7).
* In releases 1.0 and 1.1 a per-slot register written within a few cycles
  of a slot start can reach the generators and the partitions for
  different slots, which spoils that slot, and a ``SLOT`` write just
  before a slot start is skipped (design review, row P8). The bench run
  ``slot_start_write`` fails there. Release 1.2 removes the weakness: a
  write lands on one side of a one-cycle boundary, so software may write
  these registers at any time, and the run passes on its RTL and
  netlist.
* One ``est_hold`` serves all eight streams. The partitions run in
  lockstep from one beat stream, so this holds as long as they stay
  identical (design review, row P9).
* A table write to the bank of the class in use holds the AHB-Lite bus
  until the output phase ends, and longer under ``eq_tready``
  back-pressure. At two lanes the phase lasts about as long as the bench's
  ``slot_cycles`` (53,449 in its ``workload`` run). Software writes the other
  class's bank and selects it (design review, row P4).
* Memory BIST does not check that the datapath is idle, so software stops
  the traffic first (Memory BIST, above).
* The SRAMs' SS and FF timing is the typical view derated (SRAM models,
  above).

Implementation (run top-shallow, sixth run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of register and port paths together in the top's whole
sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - +14.3 / +29.0 ps
     - +116.9 / +14.5 ps
     - +159.0 / +3.0 ps
   * - shift
     - +1,059.1 / +29.0 ps
     - +1,200.7 / +14.5 ps
     - +1,254.4 / +3.5 ps
   * - capture
     - +1,059.1 / +29.0 ps
     - +1,200.7 / +14.5 ps
     - +1,254.4 / +3.0 ps

* The margins are thin where they bind. Func hold at FF is +3.0 ps
  (``eq_tready`` into ``u_output_aligner/bank_valid[0]``), hold in the
  test modes +3.5 ps (shift) and +3.0 ps (capture), and func setup at SS
  +14.3 ps (``u_fft_ingress/hold`` into
  ``g_carrier[1].u_dmrs_gold/next_c_init[30]``). Flat timing of both
  levels agrees: func setup +14.3 ps at SS and hold +3.1 ps at FF. The
  worst slew of a signal pin is 0.302 ns at SS
  (``u_re_fanout/g_lane[6].u_beat/_070_/Y``) against the 0.32 ns limit.
* Sign-off's DRC deck ran on 404 of the die's 2,016 windows, and its LVS
  traces metal and vias to the cells' pins, since the kit has no LVS deck.
* On the tester, a scan input's own board delay adds to the hold of its
  path.
* core_clk reaches the partition clock pins 288.6 ps after the port at SS,
  against 250 ps. The climb takes 46.4 ps with the constraints' driver and
  the two partition chain stages 64.9 ps (Clock arrival, above). The
  chain stages were set at the tree step by the deepest spine chains,
  those of group 3's aligner branches. A ``BUFx16f_ASAP7_75t_R`` or
  stronger driver on the pin makes the first buffer about 28 ps earlier
  at SS, which still leaves about 261 ps.
* Skew inside group 0 is 43.4 ps at TT in func and 43.3 ps in the test
  modes, and inside group 1 40.6 ps in the test modes, against 40 ps.
  Group 0 spans from spine registers of ``g_carrier[1].u_dmrs_gold`` and
  the output aligner's stream 0 (355.0 ps in func) to partition 0's own
  registers (398.4 ps). In the test modes group 1 spans from the AHB-Lite
  registers, which take group 1's test clock through their mux (404.1 ps),
  to partition 5's registers (444.7 ps).
* Four leaf-buffer inputs of the partition's own tree read 60.9 to
  64.2 ps at TT in all eight copies, against 60 ps. They were over on
  release 1.0's layout as well (run clock-baseline) and belong to the
  released partition, which release 1.1 keeps.
* The slew and delay of the clock ports' own nets are left to the chip's
  driver (Clock arrival, above).
* The top holds 5,182 hold and delay cells, against 5,689 in release
  1.0's final database, both counted by the hold census in run
  top-shallow:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - class of the worst path through the cell
     - release 1.0
     - release 1.1
   * - inside a group
     - 3,953
     - 3,438
   * - between groups
     - 351
     - 373
   * - into partitions
     - 2
     - 45
   * - ports
     - 1,238
     - 1,197
   * - test modes only
     - 145
     - 129
   * - all
     - 5,689
     - 5,182

Inside a group 3,416 of the 3,438 cells sit on scan-in pins.

Release 1.0
-----------

Release 1.0's top (flow variant ``clocked``) differs from this one only in
its clock distribution. Its figures, against those of run top-shallow,
sixth run:

.. list-table::
   :header-rows: 1
   :widths: 40 18 22 20

   * - figure
     - release 1.0
     - run
     - release 1.1
   * - setup, func, SS
     - +12.5 ps
     - top-closure
     - +14.3 ps
   * - hold, func, FF
     - +0.7 ps
     - top-closure
     - +3.0 ps
   * - hold, shift and capture, FF
     - +2.2 ps
     - top-closure
     - +3.5 and +3.0 ps
   * - power on the workload, TT
     - 259.89 mW
     - top-closure
     - 260.07 mW
   * - wire
     - 526,349 um
     - top-closure
     - 524,130 um
   * - core_clk at the partition clock pins, SS
     - 339.1 ps
     - clock-baseline
     - 288.6 ps
   * - mean register arrival, partitions included, SS
     - 532.5 ps
     - clock-baseline
     - 483.6 ps
   * - registers on port paths, from that mean, SS and FF
     - 48.0 and 29.6 ps
     - clock-baseline
     - 15.7 and 11.7 ps
   * - skew inside a group, worst group, TT
     - 107.8 ps (group 3)
     - clock-baseline
     - 43.4 ps (group 0)
   * - group means in capture, apart, SS and FF
     - 24.7 and 15.5 ps
     - clock-baseline
     - 8.9 and 4.4 ps
   * - slew at the top's own clock pins, TT
     - 58.6 ps
     - clock-baseline
     - 58.4 ps
   * - clock tree cells
     - 1,267
     - clock-baseline
     - 1,149
