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

The partition is signed off. Its whole sign-off run gives SIGNOFF PASS with
28 checks (run partition-signoff). The top is not. Its whole sign-off run
gives SIGNOFF OPEN with 26 checks passed, among them DRC, routing,
equivalence, gate-level simulation, power and IR drop, while output setup,
hold, clock slew, scan-port slew and the n-well taps inside the partitions
stay open (run top-final). The open items are listed under Known weaknesses.

Every measured figure below names the run that recorded it. Positions and
sizes without a run come from the flow's scripts. A rebuild of both levels
is under way, with the partition's ``core_clk`` pin moved to the middle of
its spine-facing edge and a new clock distribution at the top. Its figures
are not in these notes, and the places they go are marked.

Views
-----

``make handoff`` builds the views from the final databases of both levels
(``PARTITION_VARIANT`` and ``TOP_VARIANT`` name the variants, ``base`` and
``final`` for the runs named here). It writes them under
``build/handoff/partition/<variant>`` and ``build/handoff/top/<variant>``,
each folder with a ``SHA256SUMS`` file, and ``make handoff-views`` copies the
partition's LEF and Liberty into ``views/``, where they are committed. The
package was not built for these notes.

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
and the partition's Liberty at the same corner, one corner a session. A flat analysis with both netlists and both SPEFs (the partition's
once for each copy) is possible, but then the port budgets count from the
register nearest the mean of all registers, a partition register, and the
top's port paths fail (``eq_tdata`` setup -60.6 ps at SS against -6.3 ps in
sign-off, run checks-final). The package holds no abstract of the top
itself, so the chip places it from its GDS and times it from its netlist.

Pins
----

Partition
~~~~~~~~~

Every signal pin is on the south edge, on M5, 0.024 x 0.192 um, on an M5
track (offset 0.012 um, pitch 0.048 um). In the rebuild, ``core_clk`` sits
on the track nearest the middle of the edge. The other inputs fill the west
half and the outputs the east half, each evenly spread in the order of the
partition port table, lowest bit first, from 2 um inside the corner to 4 um
short of the middle (2 um in the current runs). The x positions below are
measured from the partition's west edge.

.. list-table::
   :header-rows: 1
   :widths: 39 8 8 36 16

   * - pins
     - dir
     - bits
     - rebuild (script)
     - current runs
   * - ``core_clk``
     - in
     - 1
     - 64.572
     - 1.980
   * - ``rst_n`` to ``scan_in``, in port order
     - in
     - 100
     - 1.980 to 60.588
     - 2.604 to 62.604
   * - ``re_hold`` to ``scan_out``, in port order
     - out
     - 76
     - 68.604 to 127.164
     - 66.588 to 127.164
   * - ``VDD``, ``VSS``
     - inout
     -
     - M6 straps, 5.4 um pitch across the core
     - the same

The rebuild's positions are computed from the placement script on the
present outline, and the current ones come from the LEF of the signed-off
partition (run partition-signoff), in which ``core_clk`` was the first input
at the west end. Inputs are 0.59 um apart in the rebuild and outputs 0.78 um.

Top
~~~

Signal pins on the west and east edges use M4 and M6, and pins on the south
edge use M5. The supply pins are the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 32 24

   * - pins
     - edge and layer
     - place (script, rebuild)
     - current run (top-final)
   * - ``fft_*``
     - west, M4 and M6
     - within the spine's height
     - y 159.66 to 198.16
   * - ``eq_*``
     - east, M4 and M6
     - within the spine's height
     - y 164.84 to 187.60
   * - ``core_clk``, ``test_clk``, ``hclk``
     - south, M5
     - 1.5 um west, 1.5 um east and 4.5 um east of the middle channel's centre: x 276.828, 279.852, 282.828
     - x 264.204, 263.532, 263.916, placed with the next row
   * - ``ahb_*``, ``core_rst_n``, ``scan_mode``, ``scan_enable``, ``scan_divider_enable``, ``scan_in[180]``, ``scan_out[180]``
     - south, M5
     - the middle channel and 10 um either side
     - x 263.44 to 293.29
   * - ``scan_in``, ``scan_out`` of groups 0 and 1
     - south, M5
     - the west channel and 10 um either side
     - x 124.24 to 154.19
   * - ``scan_in``, ``scan_out`` of groups 2 and 3
     - south, M5
     - the east channel and 10 um either side
     - x 402.51 to 432.49

In the current run the channels lie at x = 134.208 to 144.192, 273.36 to
283.344 and 412.512 to 422.496 um, the spine at y = 159.57 to 199.26 um, and
the partitions' west edges at x = 5.04, 144.192, 283.344 and 422.496 um.
A partition's chains go to the channel beside its stagger group, found
through the scan output gate, and the spine regions' chains by their index.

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
     - 0.15% (1.06 mV)
     -
     -
     - partition-signoff
   * - VDD, workload
     -
     - 1.84% (12.9 mV)
     -
     - top-final
   * - VSS, workload
     -
     - 1.53% (10.7 mV)
     -
     - top-final
   * - VDD, 1.25 x workload
     - 0.19% (1.33 mV)
     - 1.96% (13.70 mV)
     - 2.15% (15.03 mV)
     - checks-final
   * - VSS, 1.25 x workload
     - 0.18% (1.27 mV)
     - 1.77% (12.40 mV)
     - 1.95% (13.67 mV)
     - checks-final
   * - VDD, shift (group 1)
     - 0.16% (1.12 mV)
     - 1.50% (10.50 mV)
     - 1.66% (11.62 mV)
     - checks-final
   * - VSS, shift (group 1)
     - 0.16% (1.09 mV)
     - 1.34% (9.41 mV)
     - 1.50% (10.50 mV)
     - checks-final

The first three rows are sign-off's static analysis. The others are the
project's ``ir_budget`` check, whose workload load is 1.25 times each cell's
workload power with 3.0 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeram_256x64``.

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
     - partition-signoff
   * - func, workload, TT
     - top with eight partitions
     - 261.4 mW, each partition 30.64 mW
     - top-final
   * - func, 1.25 x workload (IR load)
     - top with eight partitions
     - 282.0 mW
     - checks-final
   * - shift, one group's 2.5 ns window
     - partition
     - 25.54 mW shifting, 1.29 mW in another group's window
     - checks-final
   * - shift, worst window (group 1)
     - top with eight partitions
     - 60.5 mW
     - checks-final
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

Figures of the current runs, partition before the ``core_clk`` pin move:

.. list-table::
   :header-rows: 1
   :widths: 49 31 8 15

   * - point
     - figure
     - corner
     - run
   * - partition, ``core_clk`` pin to registers (the Liberty views' clock tree path, min to max)
     - 195.5 to 301.5 ps, 150.9 to 239.6 ps, 124.5 to 204.8 ps
     - SS, TT, FF
     - partition-signoff
   * - partition, latency, skew, clock-pin slew
     - 240 ps, 39 ps, 34.8 ps
     - as recorded
     - partition-signoff
   * - top, ``core_clk`` port to the partitions' clock pins
     - about 500 ps
     - SS
     - top-final
   * - top, ``core_clk`` port to registers, partitions included
     - about 800 ps
     - SS
     - top-final
   * - top, func arrivals at the four group muxes
     - 117 to 220 ps
     - FF
     - top-final
   * - top, core_clk, mean register insertion of groups 0 to 3, partitions included, and skew
     - 509, 530, 522, 505 ps; 71.0, 77.7, 107.3, 83.1 ps
     - TT
     - checks-final
   * - top, hclk registers, mean and skew
     - 571 ps, 6.9 ps
     - TT
     - checks-final
   * - top, group test clocks, mean insertion of groups 0 to 3
     - 586, 613, 613, 581 ps
     - TT
     - checks-final
   * - top, test_clk registers, mean and skew
     - 148 ps, 0.4 ps
     - TT
     - checks-final

Figures of the rebuild, ``core_clk`` at the middle of the partition's edge:

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - point
     - figure
   * - partition, ``core_clk`` pin to registers, SS, TT, FF
     - not yet recorded
   * - top, ``core_clk`` port to the partitions' clock pins
     - not yet recorded
   * - top, mean register insertion and skew by group
     - not yet recorded
   * - top, test clocks and test_clk registers
     - not yet recorded

The top's port budgets count from its registers, so a chip that times the
block from its ``core_clk`` port sees their insertion (about 0.8 ns at SS in
run top-final) ahead of every budget below.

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
     - bench run ``bist`` on the RTL, and both netlists of both levels in run checks-final
   * - ``SIGNATURE0`` to ``SIGNATURE7``
     - 0x65730B7F each
     - the reference model, good memories
   * - run time at 1.0 GHz
     - 5.15 us
     - from ``BIST_CYCLES``

In run checks-final all eight signatures matched on the netlists, and the
two fault runs (an address bit of partition 0's ``grid0`` stuck at 0, and
every output of partition 5's ``cov1`` stuck at 0) changed only the faulty
partition's signature. The power drawn during a run was not estimated.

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
* A per-slot register written within a few cycles of a slot start can reach
  the generators and the partitions for different slots, which spoils that
  slot, and a ``SLOT`` write just before a slot start is skipped. The cycle
  windows are in Interfaces of FRESHET-CE, section Where requests meet.
  Software writes these registers while the stream is stopped or well
  inside a slot (design review, row P8).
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

Implementation (runs top-final and checks-final)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Func setup misses by 6.3 ps at 32 ``eq_tdata`` outputs (SS), and func
  hold by 42.6 ps (SS), 40.6 ps (TT) and 38.8 ps (FF), all from
  ``eq_tready`` into the read-pointer copies and valid flags. The top's
  clock tree (about 800 ps at SS) is too long for the 0.65 ns budget with
  5% derates. In chip-level timing these misses shrink by any delay that
  the chip adds beyond the 0 ns minimum that the constraints assume.
* Shift and capture hold miss by up to 67.3 ps (SS) from ``ahb_hresetn``
  and ``ahb_haddr`` into the AHB-Lite slave, and by 31.5 ps (FF) from
  ``eq_tready``. The hold ECO on the routed top did not converge, and
  ``make top`` leaves it out.
* test_clk drives the three counter flops and five clock gates of the test
  control with no buffer (475 ps slew at TT in shift and capture), and 15
  ``re_fanout`` flops see 71.6 ps of clock slew at TT in func.
* The 258 scan ports have no buffer, and the first flops of spine chains see
  input slews up to 0.95 ns (limit 0.32 ns). The routed repair ECO that
  buffers them was stopped for time and is not part of ``make top``.
* Sign-off's n-well check reports 3,320 untapped n-wells at the top, about
  as many as lie inside the partitions, whose own run finds all tapped. The
  project's ``make check-well-taps`` finds all 3,590 tapped. It stays open
  as a 'tool:' row of the pending list.
* The project's clock-slew check fails at 16 SRAM clock pins (``u_grid0``
  and ``u_grid1`` of every partition, 99.5 ps and 84.7 ps at TT against
  60 ps, which sign-off does not judge), at 17 top pins and at the test_clk
  pins. Flat timing fails at the top's port paths, as given under Views.
* ``make signoff`` has not run end to end in one go. Its steps were run one
  at a time for the records.
