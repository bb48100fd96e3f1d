Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives a case that failed on the plan, its severity, the
fix that the specification now carries, and the test or run that covers it.
Rows R1 to R10 come from the first review of the plan and rows S1 to S4 from
a second review. Rows P1 to P9 were found while the specification was
written. Rows C1 to C10 come from reading the scripts, constraints and
records of the first routed top and partition (runs top-final,
partition-signoff and checks-final) before closure, and rows C11 to C14
from comparing the flow's estimates with sign-off on the layout of run
top-guided. Rows D1 to D7 come from reading release 1.0's records,
scripts and documents and one ``make signoff`` of it, and rows T1 to T5
from the review of the release 1.1 plan for the top's clock distribution.
Rows E1 to E5 come from the review of the release 1.2 plan for the
slot-start configuration rule, and row E6 from its slot-start sweep. Row
F1 comes from working the specification's Ingest formulas through a
full-scale case, and row F2 from the slot numbering of 3GPP TS 38.211.
Rows F3 to F5 come from the constraints, the IR script and the top's
sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A two-flop Johnson divider never has every phase low, so a change of
       ``scan_enable`` gives a group a spurious or cut edge while scan-enable
       pins switch, and capture patterns are corrupted.
     - high
     - Group test clocks are ICGs on test_clk, enabled by a two-bit counter
       (count g in shift, count 0 in capture), and ``scan_enable`` is
       retimed on test_clk before the enables and the scan-enable tree.
     - Netlist scan simulation with shift, capture, shift on every chain;
       timing of the generated clocks in ``shift`` and ``capture``.
   * - R2
     - With ``eq_tready`` registered into one flop, the output stage acts on
       the last cycle's ready, so a beat is sent twice or dropped.
     - high
     - Two-entry output buffer (two banks, a 2:1 mux at each pin) in which
       ``eq_tready`` moves only the read pointer and valid flags, as a select
       between next states computed from registers. The read pointer has a
       copy for each partition's slice of the pin mux. In the first layout of
       the top, one pointer drove all 194 mux selects and left the ``eq_*``
       outputs 23.6 ps short at SS, and the unequal logic depths behind
       ``eq_tready`` left no window for both hold and setup.
     - Bench run ``backpressure`` (single-cycle pulses and long stalls, every
       beat once and in order); ``eq_*`` port budgets in sign-off timing.
   * - R3
     - The grid holds one slot, so the next slot's first DMRS symbol arrives
       about 30,000 beats before the grid is free, and no port can stop the
       stream. Grid words are overwritten or beats dropped.
     - high
     - Registered ``re_hold`` from each partition, combined into
       ``fft_tready``, raised at 4 beats held in a 16-beat ingest buffer, so
       a round trip of up to 12 beats is absorbed.
     - Bench run ``workload`` (two back-to-back slots at full input rate,
       every estimate checked, ``FIGURE slot_period``).
   * - R4
     - BIST results are made on core_clk and read on hclk with no crossing,
       and a write to the core side during a core reset is never
       acknowledged, so the bus hangs.
     - medium
     - Request and acknowledge handshake both ways with held data, a core
       reset flag synchronized into hclk, and ERROR for core registers while
       the core is in reset.
     - Sign-off crossings check; bench runs ``bist`` and ``reset_core``.
   * - R5
     - ``set_max_delay -datapath_only`` is not an OpenSTA option, so the
       ``func`` SDC stops at the first crossing bound.
     - low
     - Bounds are ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold``.
     - ``signoff run --early`` of both levels in CI.
   * - R6
     - ``ahb_hresetn`` through a two-flop synchronizer keeps the slave in
       reset for three cycles after AHB-Lite released it, so the first
       transfer is dropped, and resetting held data mid-transfer corrupts a
       write.
     - medium
     - ``ahb_hresetn`` is the hclk domain's synchronous reset, used
       directly. Held data registers have no reset.
     - Bench runs ``reset_ahb`` (a transfer in the first cycle after the
       reset) and ``reset_crossing`` (a reset in each cycle of a transfer).
   * - R7
     - The divider flops were planned off every chain.
     - medium
     - The test_clk flops form a chain of their own, shifted only while
       ``scan_divider_enable`` is high, which it is only in the chain's
       load (row F3).
     - Chain check counts every flop; scan shift simulation includes that
       chain.
   * - R8
     - One estimate per stream per cycle at the output means four lanes
       can't reach a lane-scaled target (35,616 x 4/3 > 40,000).
     - medium
     - The goal is ``slot_cycles * min(MAC_LANES, 3) / 3 <= 40,000``.
     - Bench run ``workload`` prints ``slot_cycles`` and ``mac_lanes``; the
       goal in the top's limits.
   * - R9
     - At about 1.3 W/mm2 one source point per bump reads about 2.2% of drop
       at the top alone.
     - medium
     - Shares of 0.4% (partition) and 2.0% (top) at workload power; each
       bump is a group of source points under its pad; VDD and VSS
       alternate on the 50 um grid.
     - Sign-off ``ir`` at both levels; the project's IR script at 1.25 times
       power and in shift.
   * - R10
     - Pilot removal by sign and swap multiplies by plus or minus 1 or j, so
       every estimate is rotated by 45 degrees.
     - low
     - Pilot removal multiplies by the conjugate QPSK pilot (I plus or minus
       Q), with the scale folded into the coefficients.
     - Reference model against RTL in every bench run.
   * - S1
     - An equalizer that waits for ``eq_tvalid`` before raising
       ``eq_tready`` holds ``est_hold`` high from reset through a registered
       copy of ``eq_tready``, so no estimate is ever sent and the FFT stream
       stops too.
     - high
     - ``est_hold`` is set only while an aligner queue holds 8 or more
       estimates, so an empty queue never holds the partitions.
     - Bench run ``backpressure`` with a stretch where the receiver raises
       ``eq_tready`` only after it sees ``eq_tvalid``.
   * - S2
     - An XOR fold of the five SRAMs' 512 read bits into one 32-bit MISR
       cancels every whole-word error (four bits of each 128-bit word land
       on one input), so an address-line fault or outputs stuck at 0 pass.
     - high
     - A signature register as wide as each memory's word, compacted
       serially into the 32-bit signature after the March test.
     - Bench runs ``bist_fault`` with an address bit stuck at 0 and with all
       outputs stuck at 0 in the project's SRAM model.
   * - S3
     - ``scan_enable`` may change 4 ns into the 10 ns tester cycle but was
       sampled every 2.5 ns, so one group can miss the capture or shift once
       more than the others.
     - high
     - ``scan_enable`` is sampled once per 10 ns by a flop on a gated pulse
       of test_clk at a fixed count, and the port is timed against that
       pulse with the full 4 ns.
     - Timing of ``scan_enable`` in ``shift`` and ``capture``; the scan shift
       simulation with ``scan_enable`` changing 4 ns into the cycle.
   * - S4
     - A covariance table write during traffic meets a coefficient read on
       the single-port bank, and the plan chose no outcome.
     - medium
     - The partition holds the write until its bank has a cycle without a
       read and shows ``cfg_ready`` low meanwhile; the register file
       acknowledges the transfer only after every partition wrote the word.
     - Bench run ``table_write`` (a write to the bank in use during the
       output phase and one to the other bank).
   * - P1
     - Configuration written in mid-slot reaches the generators, the fit and
       the interpolation at different beats, so one slot mixes two
       configurations.
     - medium
     - Configuration takes effect at the next slot start in every unit, and
       the output phase uses the values latched with the slot's fits.
     - Bench run ``config``.
   * - P2
     - With the plan's priors, ``lambda_h`` of 0 and a CRS tone with a zero
       prior give a determinant of 0, and the reciprocal divides by zero.
     - medium
     - ``lambda_h`` below 16 is used as 16, which keeps the determinant at
       4,096 or more and the result shift within 0 to 17.
     - Bench run ``config`` (``lambda_h`` = 8, priors of 0).
   * - P3
     - A core reset alone would return core-side copies of the configuration
       to their defaults while the hclk side kept the written values.
     - medium
     - Every configuration register lives in the core_clk domain and reads
       back from there; ``HSTATUS.CORE_RESET_SEEN`` tells software to write
       it again.
     - Bench run ``reset_core``.
   * - P4
     - A table write to the bank of the class in use waits for the end of
       the output phase, up to about 36,000 cycles, with the bus held.
     - low
     - Kept and documented: software writes the other class's bank and
       then selects it, which takes effect at the next slot start.
     - Bench run ``table_write``.
   * - P5
     - The CRS sequence offset of the neighbour's bandwidth is not given by
       the plan.
     - low
     - Fixed at 10 (a 100-RB LTE carrier), the DSS case of a 20 MHz NR
       carrier.
     - Reference model, and the pilot check, which compares ``pilot_crs``
       at every partition with the model in the config case. The bench's
       estimates hardly depend on the CRS bits.
   * - P6
     - A slot that does not have 14 x 1,272 beats leaves the symbol count
       of the partitions and the generators wrong until the next slot
       start.
     - low
     - The stream is required to be well formed. A slot start restarts the
       count, and a partition emits a slot's estimates only after both of
       its DMRS symbols were fitted, so the aligner's count of 35,616 beats
       a slot stays in step.
     - Bench run ``slot_length`` (slots cut in symbols 2 and 7 and one
       700 beats long, each between regular slots, which match in full),
       and the pilot check on the same case.
   * - P7
     - On a DMRS tone that carries CRS, the CRS observation r is the same
       resource element as the DMRS observation, rotated, so the per-tone
       fit has two unknowns and one independent observation. The fit then
       rests on the priors alone: with the case generator's random priors
       the fitted estimates of CRS tones are worse than plain despreading
       (reference model, default case, symbol B: -7 and -2 dB against
       -9.5 dB error).
     - medium
     - Not fixed in this design. The priors must be set from the measured
       leakage and noise power, which is the host's task. Estimation
       quality is not verified by the bench, which checks bit accuracy
       against the reference model.
     - Reference model figures only.
   * - P8
     - A per-slot register written within a few cycles of a slot start can
       reach the Gold generators and the partitions' ingest for different
       slots, because the generators take the configuration ahead of the
       skid buffer and the partitions when the slot-start beat enters their
       ingest buffer. That slot's estimates are then wrong.
     - low
     - Not fixed in release 1.1, where software writes the per-slot
       registers while the stream is stopped or well inside a slot. From
       release 1.2 the RTL holds the fix (rows E1 to E6): ``core_registers``
       stops the input buffer in w + 2 and w + 3 after each per-slot write,
       so a slot takes a write in the generators and the partitions alike.
     - Bench run ``slot_start_write``, which fails on release 1.1 (of six
       slots with a DMRS write 18 to 1 cycles ahead of their first beat,
       the one written 8 cycles ahead is processed with neither value), and
       the slot-start check, which runs it and the sweep on the RTL and on
       the top's final netlist.
   * - P9
     - ``est_hold`` is shared by the eight streams, so streams that drift 8
       or more estimates apart would fill one queue while another waits,
       and the aligner would stop.
     - low
     - Kept: the partitions are identical and run in lockstep from one
       beat stream and one hold.
     - Every stream run of the bench (all eight streams checked each beat).
   * - C1
     - The top clock was built by the tree builder from group muxes at the
       spine's centre with delay chains after it: registers at about
       800 ps at SS, the 5% derates acting on most of each port path's
       latency, and unlike branches (delay cells on one, wire and gates on
       another) that scale differently between SS and FF.
     - high
     - A distribution designed from the floorplan and built by script
       (specification, Clock distribution): equal trunks from the south
       pins, a tap with gate, mux and root for each group, partition and
       spine chains set from measured arrivals, the tree builder only for
       the leaf clusters, and repeaters every 60 um on long segments,
       whose wire delay the estimates missed by 18 ps.
     - Runs top-clocked and top-guided (mean register arrival and hold at
       FF), clock_report in runs checks-clocked.
   * - C2
     - The partition's ``core_clk`` pin was its first input, at the
       south-west corner, so every top trunk ended at a partition corner.
     - medium
     - The pin sits at the middle of the spine-facing edge and the tree is
       rooted there.
     - Run partition-clocked: insertion at SS from 209.0 to 193.1 ps.
   * - C3
     - SRAM clock pins were hung on the nearest register leaf after the
       tree was built: 99.5 ps of slew at TT at two pilot-grid SRAMs in
       every copy, and an unplanned arrival on the coefficient read.
     - medium
     - Each SRAM has its own ``BUFx12`` beside its clock pin, fed at the
       depth of the nearest register leaf.
     - Run partition-clocked and clock_report (SRAM clock pins 19.8 ps at
       TT).
   * - C4
     - In the test modes the hclk registers took group 1's test clock
       through a delay chain and ran 300 ps late (AHB input hold
       -67.3 ps), and test_clk drove the test-control registers
       unbuffered (475 ps of slew).
     - high
     - The hclk chain is set to group 1's mean arrival, and the
       test-control registers have a buffered chain of their own set to
       the groups' mean.
     - Run top-clocked (sign-off clocks 45 of 45, AHB input hold met).
   * - C5
     - 258 scan ports were unbuffered, with up to 0.95 ns of slew at the
       first spine registers.
     - high
     - Every scan port has a buffer. The south-edge signal pins are on M7
       under the south row with their buffers directly above, routed
       straight up M7 by guides of their own (the channel route on M3 gave
       0.52 ns).
     - Runs top-clocked and top-guided (sign-off electrical).
   * - C6
     - 15 ``re_fanout`` registers saw 71.6 ps of clock slew at TT from a
       leaf up to 77 um away, after hold repair and legalisation moved
       them.
     - medium
     - Leaf clusters are bounded to 30 um, and cells added after the tree
       are legalised around the tree's sinks, which keep their places.
     - clock_report in runs checks-clocked (worst clock pin 55.4 ps at
       TT).
   * - C7
     - The routed hold ECO put in 6,229 cells and moved 2,010, and its
       incremental route did not converge.
     - high
     - Closure before detailed routing, judged at global route, and a
       routed ECO stage in ``make top`` for the last paths only, at most
       300 delay cells. The stage reroutes every signal net from its
       guides, since the router kept the old wires beside the new ones.
     - Run top-guided (the ECO stage's cells and its sign-off).
   * - C8
     - Flat timing counted port budgets from the flat design's mean
       register arrival and failed where the top's own sign-off, with
       another reference, passed.
     - medium
     - The reference is kept; the spine is balanced to the partitions'
       registers so that the two means coincide.
     - flat_timing in runs checks-clocked and top-guided.
   * - C9
     - The bench could hardly detect a wrong CRS value, no committed run
       drove scan_enable late, and rows P6 and P8 had no bench run.
     - medium
     - A pilot check of the broadcast CRS and DMRS pilots against the
       model, scan_enable driven 4 ns into the tester cycle in the scan
       shift simulation, and bench runs ``slot_length`` and
       ``slot_start_write``.
     - tb/pilot_check (seen to fail on one flipped CRS bit), scan_shift,
       P6 and P8 above.
   * - C10
     - ``make signoff``, the sign-off of record, had never run end to end.
     - medium
     - Run from a clean checkout with build/ empty.
     - Run make-signoff: the third run, at commit 737cc9d, gave SIGNOFF
       PASS at both levels with every own check passing (release 1.0).
   * - C11
     - Slew over 0.32 ns at 169 pins of ordinary nets at SS after routing
       (worst 0.398 ns), on nets that design repair at global route had
       left just under the limit: the global route's estimate read the 40
       worst of them 1.12 to 1.40 times lower than sign-off's extraction.
     - medium
     - Design repair before routing aims 30% under the limit
       (``SLEW_MARGIN``); slew is not repaired on the routed database,
       where new buffers' nets are timed on wire-load estimates.
     - Run top-closure.
   * - C12
     - The test modes' hold is repaired on the placed database, where a
       south-edge port net is estimated on the platform's signal layer
       while port_guides.tcl routes it on M7: every scan_in hold path read
       56 to 125 ps slower than on the routed net, and scan_in[176] missed
       by 34.3 ps at FF.
     - high
     - Paths from the south-edge inputs are judged in a second pass with
       every signal net on M7, with 35 ps more margin for the rest of the
       difference (flow/top.mk).
     - Run top-closure.
   * - C13
     - After detailed routing, three func paths into
       ``g_carrier[0].u_crs_gold`` missed setup at SS by up to 14.8 ps on
       the flow's extraction, through buffers that design repair had
       added.
     - medium
     - The routed ECO stage repairs setup by sizing and threshold swaps
       alone, which keep every net and its extraction, before it places
       its hold cells.
     - Run top-closure (two threshold swaps, setup -14.8 to +7.5 ps on
       the flow's extraction).
   * - C14
     - The routed ECO stage extracted parasitics before writing its
       database, and extraction drops the detailed router's patches: a
       route with 0 violations reached sign-off with 25,870 Min_Area
       markers on M2, 30,316 V1 enclosures and 8 wires missing from the
       GDS.
     - high
     - The stage writes the database before it extracts, and reads the
       router's ``5_3_fillcell`` database, so that it can run again.
     - Run top-closure: the stage run again gave a layout whose whole
       sign-off run gives SIGNOFF PASS with routing, DRC and LVS clean.
   * - D1
     - Skew inside a group is 37.0 to 107.2 ps at TT against 40 ps (135.7 ps
       at SS in group 3). The output aligner's 131 gated branches each have
       a tree of their own, balanced neither against each other nor against
       the free leaves, and ``ICGx1`` reaches 60 ps of slew at about a dozen
       flop pins.
     - high
     - A gate of up to 32 registers stands at their centre and drives
       them through a ``BUFx16f`` for each part of at most 30 um, and the
       gates of a region hang on a spine chain of their own, whose length
       is set like the others from the measured arrivals. A larger gated
       branch has a chain of its own (flow/top/clock_tree.tcl).
     - Clock report, skew per group at TT in func, shift and capture.
       Run top-shallow, fourth run: groups 0 to 2 at 35.2, 35.6 and
       37.5 ps; group 3 at 48.5 ps, its output banks made early by the
       routed ECO stage's stronger bank gates after the chains were set
       (open; third run: 80.1 ps). Fifth run, with every gate behind a
       ``BUFx24`` of its own: 39.9 ps in func and 43.6 ps in the test
       modes on the detailed-routed database, before an ECO stage that
       failed (see T5). Sixth run, final layout: groups 1 to 3 at 35.8,
       36.9 and 38.4 ps in func; group 0 at 43.4 ps, from the output
       aligner's stream 0 to partition 0's own registers, and group 1 at
       40.6 ps in the test modes (open, signoff/pending).
   * - D2
     - ``core_clk`` reaches the partition clock pins 330.6 ps after the port
       at SS (top-clocked) against 250 ps, and this was not measured on the
       release layout. The port net climbs about 160 um before its first
       buffer (89 ps), and the partition chains carry two ``BUFx12`` stages
       only to wait for the spine's deeper leaf trees.
     - high
     - The first buffers stand in the spine's first rows, the climb is
       guided up M7 at double spacing, the partitions hang on their group
       root, the chains are balanced only after the select nets are
       buffered, and a far spine chain has a root of its own at the mux.
     - Clock report, arrival at every partition clock pin at SS, TT and FF
       and each stage's delay at SS. Run top-shallow, third run: 271.2 ps
       at SS, fourth run 273.9 ps (open); the port net keeps 46 ps, since
       the kit's extraction rules read a 0.16 um climb at the minimum
       width, and one partition chain stage remains. Sixth run: 288.6 ps
       (open, signoff/pending), two partition chain stages set by group
       3's aligner branches; a ``BUFx16f`` or stronger chip driver on the
       pin would give about 261 ps (clock report, driver table).
   * - D3
     - Transitions inside the top's clock trees are judged by nothing: about
       18,200 clock-network pins were listed as not judged, up to 147.7 ps
       at TT at the first buffer after the test_clk port.
     - high
     - The clock report judges every pin of the clock trees from each
       port's first buffer on, partitions included, at 60 ps at TT in every
       mode, and reports each port net's far end per corner.
     - Clock report, seen to fail on a bad input (scripts/README.rst).
   * - D4
     - Port-path registers lie up to 45.2 ps from the mean at SS against
       20 ps, and the capture group means 24.0 ps apart at SS against 20 ps.
     - medium
     - The chains are balanced with the select nets buffered, so that the
       scan_mode slew no longer enters the arrivals that set them, and the
       four groups' partition chains stay equal.
     - Clock report, port-path registers and capture means at SS and FF.
       Run top-shallow, sixth run: port paths 15.7 and 11.7 ps, capture
       means 8.9 and 4.4 ps apart (met).
   * - D5
     - About 5,200 hold and delay cells stand in the top's netlist, a
       seventh of its cells, and the repair's 10 ps margin over the 10 ps
       uncertainty was never compared with sign-off.
     - medium
     - Hold cells are counted by class on each layout (hold_census), and
       each class is explained from its paths, their uncommon latency and
       their delay at FF.
     - Hold census of release 1.0 and of the new layouts: 5,689, 5,125,
       5,903 and 5,182 cells on the final databases (run top-shallow,
       third, fourth and sixth runs). The
       margin study (``hold_margin``) finds 12 of 8,491 endpoints more
       than 10 ps worse at sign-off than on the global route's estimate on
       the third run's layout, and 187 of 9,110 on the sixth run's, the
       layout of release 1.1, so the 10 ps margin stays.
   * - D6
     - The hand-off described other layouts than the one it handed off,
       and ``FLOW_VARIANT`` defaulted to ``base``, so a new user's ``make
       top`` or ``make handoff`` built an old variant.
     - medium
     - The make targets default to the released variants, and the
       integration notes give every figure from the released layout.
     - ``make handoff`` from a clean checkout: run make-signoff, fourth
       run (release 1.1), with no variables, writes the partition's
       ``clocked`` and the top's ``shallow`` package, and the integration
       notes take their figures from that layout.
   * - D7
     - Release 1.0's margins were func hold +0.7 ps at FF and setup
       +12.5 ps at SS at the top, reported for one mode and corner each.
     - low
     - Margins are reported for every mode and corner.
     - Whole sign-off run of the released top, every mode at SS, TT and
       FF (run top-shallow, sixth run): func setup +14.3 ps at SS, hold
       +3.0 ps at FF, test modes' hold +3.5 and +3.0 ps at FF.
   * - T1
     - A buffer at each clock pin cannot be placed, since the middle channel
       has no rows, the core starts 5 um above the die edge and the port
       driver is fixed at ``BUFx4``. The first buffer stays about 160 um up.
     - high
     - The port net climbs on M7 at double spacing, its far end is reported
       as set by the integrator's driver, the transition target applies
       from the first buffer on, and the stages between the first buffer
       and the partition pins must give the rest.
     - Clock report, port-net slew and delay per corner, stage delays at
       SS.
   * - T2
     - M7 is vertical and strapped every 5.4 um, so a trunk along the spine
       on M7 would cross about 26 straps in its west half.
     - medium
     - Trunks along the spine at double spacing on the horizontal layers,
       M7 only for the climb.
     - Routed top with no shorts or opens on the clock nets (sign-off
       routing and LVS).
   * - T3
     - A clock-path slew limit in the constraints would land on every
       variant and on the partition's views, so the released layout and
       partition would fail sign-off's electrical check under it.
     - medium
     - No constraint change; the clock report judges the top's trees and
       the partition's tree in the flat design.
     - Clock report, failing ``make signoff`` where a pin is over.
   * - T4
     - Halving the hold cells by lower latency alone is not possible, since
       the points where paths part stay.
     - medium
     - No count is aimed at. Hold cells are counted by class on both
       layouts and explained.
     - Hold census.
   * - T5
     - A gate that drives its flops directly breaks the slew target:
       ``ICGx1`` reaches 60 ps at about a dozen flop pins, and an aligner
       entry has 24 flops.
     - medium
     - The gate is placed at its flops' centre and drives them through a
       ``BUFx16f`` for each part of at most 30 um, and the gates of a
       region and the chain that feeds them are balanced as one branch. An ``ICGx4`` driving the 24 flops
       directly left 184 ps at TT (run top-shallow).
     - Clock report, slew at every gated sink and skew per group at TT.
       Third run: 123.6 ps at TT at one entry whose flops lie 44 x 25 um
       apart behind its ``BUFx8``; sign-off's clocks check failed on 218
       such pins. Fourth run, with each entry split into parts of at most
       30 um behind a ``BUFx16f`` and the gates sized in the routed ECO
       stage at TT as sign-off times them: every pin of the top's trees at
       or under 59.7 ps at TT, and sign-off's clocks check passes. The
       gates that this stage resized after the chain balance moved their
       registers' arrivals, so from the fifth run each gate drives its
       parts or its tree through one ``BUFx24`` beside it. The tree
       builder moved the nine larger gates' buffers up to 51 um away
       (98.7 ps at TT), and the stage's resize of six of those gates
       moved the aligned word 150 ps against the banks at SS (hold
       -46 ps; the stage stopped). The sixth run moves each such gate
       beside its buffer before the balance: every pin of the top's trees
       at or under 58.4 ps at TT on its final layout, whose whole sign-off
       run gives SIGNOFF PASS.
   * - E1
     - A pending copy moved to the active copy at the pop of the slot-start
       beat (x) acts like a register write in x - 2: the generators take a
       configuration three cycles old at x and keep the old one, while the
       last broadcast word reaches the partitions' pending copies by x + 3,
       so the slot splits as in row P8. With the beat held three cycles or
       more the same move gives one configuration, so the fault hides
       under backpressure.
     - high
     - Both take points are stated in cycles from the pop (generators
       w <= x - 4, partitions w <= x - 2), with no copy to move: every
       per-slot write stops the input buffer in w + 2 and w + 3, so no
       slot starts in the window where only the partitions see the write
       (specification, Configuration). The RTL holds the stop in
       ``core_registers`` (``config_stall``).
     - Slot-start check: the sweep on the RTL at every lead from
       26 cycles before to 4 after the first beat is taken, with the
       stream running, held back by ``fft_tvalid`` gaps and by
       ``eq_tready``, behind a table write, after a short slot and across
       a core reset; each slot judged against w and x.
   * - E2
     - ``slot_start_write`` can't join the ECO's bench list, which holds
       twelve runs, the command's maximum, and the sweep is about 66 times
       that run's 476 us.
     - high
     - The bench keeps its twelve runs, and an own slot-start check runs
       ``slot_start_write`` and the sweep on the RTL in full and on the
       top's final netlist at the leads around each boundary, in ``make
       signoff``.
     - The slot-start check, which fails on release 1.1's RTL and netlist.
   * - E3
     - Routing only the touched nets has failed three times on this top
       (839,402, 619,691 and 971,370 markers), so a goal on nets rerouted
       from the planned change would fail.
     - high
     - The RTL holds the change (``core_registers`` and ``fft_ingress``),
       and the top's normal flow lays it out anew, so no net is rerouted on
       a kept layout.
     - The top's flow and whole sign-off run in ``make signoff``.
   * - E4
     - CI running only lock, design and bench for the ECO would land its
       new registers without coverage or mutants.
     - medium
     - CI runs the top's lock, design, bench, coverage and mutants on the
       RTL, which holds the new registers in ``core_registers`` and
       ``fft_ingress``.
     - CI on a clean clone with an empty HOME.
   * - E5
     - Repair by sizing start cells lets legalization move them, since it
       locks only cells whose master is unchanged (1 cell moved after 13
       resizes in the third ``make signoff``, 3 after 9 on top-guided).
     - medium
     - The RTL holds the change (``core_registers`` and ``fft_ingress``),
       and the top's normal flow places and sizes every cell, so no start
       cell is kept.
     - The top's whole sign-off run in ``make signoff``.
   * - E6
     - After a slot of four beats or fewer (row P6) the next slot's first
       beat can leave the input buffer within four cycles of the previous
       one. The generators take the slot number three cycles before a pop
       and the count lands two cycles after one, so that slot gets the
       number of the slot before it. Release 1.1 does the same.
     - medium
     - A slot start stops the input buffer's pops in x + 1 to x + 4, so
       the next first beat leaves in x + 5 or later. The RTL holds the stop
       in ``fft_ingress`` (the slot-start guard).
     - Slot-start check, condition ``short``, which gave 144 misses on the
       first patch without the stop and none with it.
   * - F1
     - Pilot removal and CRS extraction form each part of z and r as the
       13-bit sum of two products of a 12-bit sample part with plus or
       minus 1. A full-scale sample y = (-2,048, -2,048) with dI = -1 (or
       qI = -1) gives a sum of +4,096, which ingest's 13-bit sum wrapped to
       -4,096 in the RTL and the reference model alike, so that tone's
       observation changed sign.
     - medium
     - Both sums saturate to 13 bits in ``ingest`` and in the reference
       model, so +4,096 becomes +4,095 (specification, Ingest).
     - Case ``default``, whose slot 0 holds the full-scale sample on every
       stream at a DMRS tone with dI = -1 and at a CRS tone with qI = -1,
       with both saturations in the model's required coverage; reference
       model against RTL in every bench run.
   * - F2
     - The slot number counted from 0 to 19 before it wrapped, while at
       15 kHz subcarrier spacing a frame holds 10 slots (3GPP TS 38.211,
       Table 4.3.2-1). Slots numbered 10 to 19 initialised the DMRS
       sequence with a slot number that the transmitter never uses, so
       their estimates were wrong.
     - high
     - The slot number wraps from 9 to 0 in ``core_registers`` and in the
       reference model, and the specification gives n_s as 0 to 9.
     - Case ``slot_length``, whose slots are numbered 8, 9 and 0 to 4, so
       that a regular slot follows slot 9; the pilot check on
       ``slot_length`` and ``config``.
   * - F3
     - The test-control chain's load (``scan_mode`` and
       ``scan_divider_enable`` at 1, test_clk shifting ``scan_in[180]``
       through the counter, ``se_sample`` and ``se_retimed``) was timed in
       no mode, since all three SDC hold ``scan_divider_enable`` at 0. In
       the load ``se_sample`` is clocked on every test_clk edge, one gate
       after ``count[1]``, so the path from ``count[1]`` to ``se_sample``
       is a hold race by construction.
     - high
     - The project's flat timing times the load as a fourth mode, load
       (``constraints/freshet_top_load.sdc``), at every test-control flop
       and the chain's ports, and the top's flow reads the same mode in its
       hold repair, so that the repair covers the race.
     - Flat timing, mode load, at every corner; the top's scan shift
       simulation, which loads the chain with ``scan_divider_enable``
       high.
   * - F4
     - The functional IR drop check (``ir_budget``) took the SRAMs at 1.0
       times their power (3.0 mW per ``fakeram_256x128``, 1.5 mW per
       ``fakeram_256x64``), where the requirement is 1.25 times the full
       load, SRAMs included.
     - medium
     - The workload scenario applies the factor 1.25 to every load, SRAMs
       included. A partition enters the top's analysis at its own total,
       which holds the factor already.
     - IR budget check at both levels, workload rows.
   * - F5
     - A coverage exclusion in the top's sign-off configuration matched
       the text ``default: begin``, which four case-default arms of
       ``core_registers`` carry, while its reason (the crossing's state
       register never takes codes 5 to 7) covers only the crossing state
       machine's arm. The other three arms were left out of coverage
       without a reason.
     - low
     - The exclusion matches the crossing state machine's default arm
       alone, by its label (``default: begin : unused_state``).
     - Sign-off's coverage check of the top, in which the other three
       arms count.
