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

Every per-slot register (``DMRS``, ``CRS_CELL``, ``CRS_TONES``, ``SLOT``
and ``FIT``) takes effect in full at one slot start, in the Gold-sequence
generators and in every partition alike, so software may write these
registers at any time. The stream gives up two cycles of input at each
per-slot write and four at each slot start, and these stops add no wait to
an AHB-Lite transfer (Interfaces of FRESHET-CE, section Where requests meet).

Both levels of this hand-off are built from the RTL by ``make signoff``
with the released variants, through each level's normal flow, its
sign-off and the project's own checks; one such run from a clean checkout
built release 1.2's final layout (run make-signoff-1.2b). Sign-off's
verdict on the top is SIGNOFF PASS with 29 checks, and on the partition
SIGNOFF PASS with 29 checks; ``signoff run --release`` gives SIGNOFF PASS
with 30 checks at each level. Of the own checks on the layouts, ``make
check-ir-budget`` fails and the other eleven pass, so the design is not
signed off (Known weaknesses, below). ``make handoff`` ran on the final
layout, and its partition views equal views/.

Every measured figure below names the run that it comes from. Figures
of run release-1.2 come from release 1.2's first layout of the same RTL
and partition, and figures of run make-signoff-1.2 from its second,
which has the final layout's placement and power grid but not its clock
tree and routing; the final layout is that of run make-signoff-1.2b, whose
record does not give those figures. Positions
and sizes without a run come from the flow's scripts. Pin positions are
read from the committed LEF and from the top's final layout, as marked.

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
the release build, the check of both folders' ``SHA256SUMS`` and the
comparison of the partition's LEF and three Liberty files with ``views/``
give a match in all 19 sums and in all four views.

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
package's ``at_mean_arrival``, and the written files carry the register
chosen there as a plain ``-reference_pin``, so they need neither the
layout nor that procedure. They keep ``set_driving_cell`` (``BUFx4_ASAP7_75t_R``
at every input) and ``set_load`` (10 fF at every output), which chip-level
timing replaces with the real drivers and loads.

The top is timed as its sign-off times it, from the top's netlist and SPEF
and the partition's Liberty at the same corner, one corner a session. A flat
analysis with both netlists and both SPEFs (the partition's once for each
copy) is possible. Its port budgets then count from the register nearest the
mean of all registers, partitions included, which on this layout lies
8.4 ps after the top's own mean at SS. Flat, func setup at SS is
+12.7 ps, and hold at FF +1.3 ps in func and
+0.1 ps in capture. The project's flat timing also times the
load of the test-control chain (Clocks, below) as a fourth mode, load,
from ``constraints/freshet_top_load.sdc``, and the top's flow repairs its
hold. Sign-off and the package's constraints cover func, shift and capture
only. The package holds no abstract of the top itself, so the chip places
it from its GDS and times it from its netlist.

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
the committed LEF (run release-1.2).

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
straps. Positions are pin centres from the die's south-west corner. The
floorplan sets them, and they are read from the final layout of run
top-shallow, sixth run, which has the floorplan of release 1.2's layout.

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
   * - worst rail, workload
     - 0.141% (0.987 mV, VSS)
     -
     -
     - release-1.2
   * - VDD, workload
     -
     - 1.84% (12.9 mV)
     -
     - release-1.2
   * - VSS, workload
     -
     - 1.53% (10.7 mV)
     -
     - release-1.2
   * - VDD, 1.25 x workload
     - 0.17% (1.20 mV)
     - 2.13% (14.90 mV)
     - 2.30% (16.10 mV)
     - release-1.2
   * - VSS, 1.25 x workload
     - 0.18% (1.23 mV)
     - 1.93% (13.50 mV)
     - 2.10% (14.73 mV)
     - release-1.2
   * - VDD, shift (worst group)
     - 0.17% (1.22 mV)
     - 1.50% (10.50 mV)
     - 1.67% (11.72 mV)
     - release-1.2
   * - VSS, shift (worst group)
     - 0.20% (1.43 mV)
     - 1.35% (9.42 mV)
     - 1.55% (10.85 mV)
     - release-1.2

The first three rows are sign-off's static analysis. The others are the
project's ``ir_budget`` check. Its workload load is 1.25 times the
workload power of every load, SRAMs included, where each
``fakeram_256x128`` draws 3.0 mW and each ``fakeram_256x64`` 1.5 mW before
the factor. Its shift rows are the worst of the four groups' windows,
which is group 1.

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
     - 30.6 mW, of it SRAMs 14.1 mW
     - release-1.2
   * - func, workload, TT
     - top with eight partitions
     - 258.93 mW, each partition 30.64 mW, the top's own cells 13.8 mW (its clock network 5.9 mW)
     - release-1.2
   * - func, 1.25 x workload (IR load)
     - top with eight partitions
     - 302.0 mW
     - release-1.2
   * - shift, one group's 2.5 ns window
     - partition
     - 25.53 mW shifting, 1.29 mW in another group's window
     - release-1.2
   * - shift, windows of groups 0 to 3
     - top with eight partitions
     - 65.0, 60.3, 59.3 and 62.3 mW
     - release-1.2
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
0 for the whole test. The load is timed in the project's flat timing as
mode load (Views, above).

Clock arrival
~~~~~~~~~~~~~

The partition's tree is rooted at its ``core_clk`` pin. At the top,
``core_clk`` and ``test_clk`` each climb about 160 um on M7 from their pins
to the centre buffer of a trunk of two SLVT ``BUFx24`` stages in the
spine's first rows. The centre buffer drives a quarter buffer in each half,
through one repeater, and each quarter buffer the taps of its half. Tap g
lies at the x of the clock pins of partitions g and g+4 and holds the
group's clock gate, fed from the test_clk trunk through a repeater, its
clock mux and a root ``BUFx24``. Each root feeds its two partition pins,
through a partition chain where a spine chain is deeper
than the partitions, and the spine through one chain for each region that
holds registers of the group. The partition chain has one
``BUFx16f`` stage behind a ``BUFx4f`` trim on this layout. The chains of one region share a feed buffer where
there are several. The hclk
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
     - 193.3 (182.5 to 210.8) ps, 147.2 (138.3 to 162.8) ps, 120.7 (112.7 to 135.1) ps
     - SS, TT, FF
     - release-1.2
   * - partition, the Liberty views' ``min_clock_tree_path`` to ``max_clock_tree_path``, rising edge
     - 178.9 to 223.9 ps, 135.7 to 172.3 ps, 110.8 to 142.4 ps
     - SS, TT, FF
     - release-1.2
   * - partition, sign-off's register arrival, skew and clock-pin slew
     - 215.5 ps, 28.3 ps, 18.2 ps
     - SS, SS, TT
     - release-1.2
   * - partition, SRAM clock pins, worst slew
     - 20.0 ps
     - TT
     - release-1.2
   * - top, ``core_clk`` port to each of the eight partition clock pins
     - 271.7 to 278.7 ps, latest at ``u_partition_4``
     - SS
     - make-signoff-1.2b
   * - top, ``core_clk`` port to the top's own registers, mean (sign-off)
     - 473.9 ps, 366.8 ps, 309.7 ps
     - SS, TT, FF
     - release-1.2
   * - top, registers on port paths, furthest from that mean (sign-off)
     - 19.2 ps, 16.8 ps, 15.6 ps
     - SS, TT, FF
     - release-1.2
   * - top, core_clk, mean register insertion of groups 0 to 3, partitions included
     - 475.0, 470.5, 473.4, 467.9 ps; 366.9, 363.3, 365.5, 361.5 ps; 307.9, 304.6, 306.3, 303.7 ps
     - SS, TT, FF
     - make-signoff-1.2
   * - top, core_clk, skew inside groups 0 to 3, earliest to latest register
     - 37.5, 31.6, 41.5, 36.8 ps
     - TT
     - make-signoff-1.2b
   * - top, group test clocks in shift and capture, mean insertion of groups 0 to 3
     - 534.4, 542.5, 535.0, 528.2 ps; 409.8, 413.8, 410.7, 405.3 ps; 341.7, 343.5, 342.5, 338.5 ps
     - SS, TT, FF
     - make-signoff-1.2
   * - top, group test clocks in shift and capture, skew inside groups 0 to 3
     - 36.8, 32.0, 45.0, 36.4 ps
     - TT
     - make-signoff-1.2
   * - top, hclk registers, mean and skew
     - 385.9 ps and 6.1 ps, 295.5 ps and 5.9 ps, 246.7 ps and 6.1 ps
     - SS, TT, FF
     - make-signoff-1.2
   * - top, test_clk registers (``count[0]``, ``count[1]``, ``se_retimed``), mean and skew
     - 570.6 ps and 0.1 ps, 428.9 ps and 0.1 ps, 350.6 ps and 0.1 ps
     - SS, TT, FF
     - make-signoff-1.2
   * - top, ``se_sample`` register
     - 569.3 ps, 426.6 ps, 347.9 ps
     - SS, TT, FF
     - make-signoff-1.2
   * - top, register clock pins, worst slew
     - at most 53.6 ps (the top's worst clock pin, below)
     - TT
     - make-signoff-1.2b
   * - top, other clock pins from each port's first buffer on, worst slew
     - 53.5 ps in func (``clkbuf_leaf_15_clock_spine_2_2_chain_0_net/A``), 53.6 ps in shift (``clock_test_east_repeat_0/A``)
     - TT
     - make-signoff-1.2b
   * - partition tree in the flat design, worst slew
     - 51.4 ps (``u_pilot_grid/u_grid0/u_macro_clock_leaf/A``)
     - TT
     - make-signoff-1.2

Sign-off's partition figures are timed with the func constraints, which put
``BUFx4_ASAP7_75t_R`` on every input, ``core_clk`` included, and the views
leave that driver out. The rows marked sign-off come from the top's
sign-off, which times the top with the partition's views. The other top
figures come from the own clock report, which times the flat design with
both netlists and both levels' parasitics and takes each register midway
between its early and late arrival. A partition's clock pin is read at the input of its first
tree buffer, because OpenSTA keeps no timing at a hierarchical pin.

The latest partition pin, ``u_partition_4``'s, is reached at SS through these stages (run make-signoff-1.2):

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - stage
     - cells
     - delay with wire
   * - port net (climb)
     - driver of the constraints
     - 46.5 ps
   * - trunk (centre buffer, repeater, quarter buffer)
     - three ``BUFx24`` SLVT
     - 126.8 ps
   * - the group's clock mux
     - two ``NAND2x2`` SLVT
     - 25.0 ps
   * - group root
     - ``BUFx24`` SLVT
     - 27.3 ps
   * - partition chain
     - ``BUFx4f`` trim and one ``BUFx16f``, LVT
     - 53.2 ps
   * - partition clock pin
     -
     - 278.8 ps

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
     - 82.2, 51.3, 33.8 ps
     - 101.3, 78.7, 69.4 ps
     - 46.5, 34.2, 28.4 ps
   * - ``test_clk``
     - ``clock_test_centre/A``
     - 82.1, 51.1, 33.6 ps
     - 100.7, 78.0, 68.6 ps
     - 46.5, 34.1, 28.3 ps
   * - ``hclk``
     - ``clock_hclk_entry/A``
     - 68.2, 40.3, 23.8 ps
     - 102.1, 86.3, 80.7 ps
     - 44.0, 34.4, 30.4 ps

The clock report also drives the clock ports with stronger buffers in
turn, after its judged figures are taken. For ``core_clk`` it gives the
figures below, and ``test_clk`` is within 1.0 ps of them. The times start
at the port, so the chip driver's own delay comes on top. With a
``BUFx16f_ASAP7_75t_R`` or stronger driver, the first buffer's output
moves about 28 ps earlier at SS, which would bring the partition clock pins to
about 251 ps at SS (run make-signoff-1.2). The far end of ``hclk``, a longer net, reads 70 to 76 ps at TT
with these drivers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - driver on ``core_clk``
     - far-end slew, SS
     - net delay, SS
     - first buffer output, SS
     - far-end slew, TT
   * - ``BUFx4_ASAP7_75t_R`` (the constraints')
     - 101.3 ps
     - 46.5 ps
     - 82.9 ps
     - 78.7 ps
   * - ``BUFx8_ASAP7_75t_R``
     - 74.5 ps
     - 31.4 ps
     - 65.1 ps
     - 64.4 ps
   * - ``BUFx12_ASAP7_75t_R``
     - 67.0 ps
     - 27.0 ps
     - 59.8 ps
     - 60.4 ps
   * - ``BUFx16f_ASAP7_75t_R``
     - 61.7 ps
     - 22.8 ps
     - 54.8 ps
     - 57.7 ps
   * - ``BUFx24_ASAP7_75t_R``
     - 59.7 ps
     - 21.1 ps
     - 52.8 ps
     - 56.4 ps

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
     - 278.7 ps, missed
     - make-signoff-1.2b
   * - mean register arrival, partitions included
     - SS
     - 600 ps
     - 471.4 ps, met
     - make-signoff-1.2b
   * - registers on port paths, from that mean
     - SS and FF
     - 20 ps
     - 17.7 ps and 15.9 ps, met
     - make-signoff-1.2b
   * - skew inside a group, func
     - TT
     - 40 ps
     - 31.6 to 41.5 ps, missed in group 2
     - make-signoff-1.2b
   * - skew inside a group, shift and capture
     - TT
     - 40 ps
     - 31.6 to 41.5 ps, missed in group 2
     - make-signoff-1.2b
   * - group means in capture, from each other
     - SS and FF
     - 20 ps
     - 11.7 ps and 3.5 ps, met
     - make-signoff-1.2b
   * - slew at every clock pin, the top's own
     - TT
     - 60 ps
     - 53.6 ps, met
     - make-signoff-1.2b
   * - slew at every clock pin, the partitions'
     - TT
     - 60 ps
     - 51.4 ps, met
     - make-signoff-1.2b

Sign-off's pending list holds two of these targets open, and the clock
report passes with them. core_clk at the partition clock pins
(``clock_report_partition_pins``) has been missed by more than three
attempts, and skew inside a group (``clock_report_skew``) reads 41.5 ps in
group 2, from the spine's earliest registers (345.6 ps at TT) to the
partitions' SRAM clocks (387.1 ps). The clock report fails if either reads
above 278.8 ps or 43.4 ps.

The top's port budgets count from its own registers, so a chip that times
the block from its ``core_clk`` port sees their mean insertion (Clock
arrival, above) ahead of every budget below.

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
   * - **top, load (flat timing only)**
     -
     -
     -
   * - ``scan_in[180]``, ``scan_out[180]``
     - test_clk
     - 1,000 ps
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
capture ``scan_enable`` 0. In load: ``scan_mode``, ``scan_divider_enable``
and ``core_rst_n`` 1, with no clock past the group clock gates. The
partition's test-mode constraints hold its ``scan_enable`` at 1 in shift
and 0 in capture.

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
     - bench run ``bist`` on the RTL, and the final netlists of both levels in run release-1.2
   * - ``SIGNATURE0`` to ``SIGNATURE7``
     - 0x65730B7F each
     - the reference model, good memories
   * - run time at 1.0 GHz
     - 5.15 us
     - from ``BIST_CYCLES``

The own BIST check compares the eight signatures on the final netlists
of both levels, and two fault runs (an address bit of partition 0's
``grid0`` stuck at 0, and every output of partition 5's ``cov1`` stuck at
0) must change only the faulty partition's signature. On the released
layouts it gives PASS at both levels, BIST_CYCLES 5,148 with all eight signatures matching, and each fault run changing only the faulty partition's signature. The power drawn during a run is not
estimated.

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

Implementation
~~~~~~~~~~~~~~

Worst slack of register and port paths together in the top's whole
sign-off run (run make-signoff-1.2b):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - mode
     - setup, SS
     - hold, FF
   * - func
     - +7.9 ps
     - +4.5 ps
   * - shift
     - not recorded by that run
     - +4.5 ps
   * - capture
     - not recorded by that run
     - +2.9 ps

* The worst setup path at SS ends at the output budget of
  ``eq_tdata[172]`` (+7.9 ps; register paths +22.9 ps, ``eq_tready``
  into ``u_output_aligner/bank_valid[1]``). The worst capture hold path at
  FF is ``g_return[4].u_signature/out[20]`` into
  ``u_bist_controller/signatures[148]`` (+2.9 ps). The worst slew of a
  signal pin at SS is 0.288 ns against the 0.32 ns limit.
* Sign-off's DRC deck runs on 404 of the die's 2,016
  windows, and its LVS traces metal and vias to the cells' pins, since the
  kit has no LVS deck.
* On the tester, a scan input's own board delay adds to the hold of its
  path.
* Sign-off's pending list holds the specification's clock targets that
  this layout misses: core_clk at the partition clock pins (278.7 ps at
  SS against 250 ps) and skew inside group 2 (41.5 ps at TT against
  40 ps) (Clock arrival, above); the clock report passes with them. It
  also lists the top's share of the IR drop at 1.25 times the workload
  (2.13% on VDD against 2.0%), on which the IR budget fails. Between the
  ``core_clk`` port and the partition clock pins lie the port net's climb
  and the partition chain, which the tree step sets by the latest spine
  chain. A stronger chip driver on the pin shortens the climb.
* The slew and delay of the clock ports' own nets are left to the chip's
  driver (Clock arrival, above).
* Release 1.2's first layout held 5,265 hold and delay cells, counted by
  class by the hold census (run release-1.2); the census has not run on
  the final layout.
