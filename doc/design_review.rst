Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives a case that failed on the plan, its severity, the
fix that the specification now carries, and the test or run that covers it.
Rows R1 to R10 come from the first review of the plan and rows S1 to S4 from
a second review. Rows P1 to P6 were found while the specification was
written.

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
       ``scan_divider_enable`` is high, which it is not in any mode.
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
     - Not fixed. Software writes the per-slot registers while the stream
       is stopped or well inside a slot.
     - Bench run ``slot_start_write``, which fails and is listed under
       Known misses in the top-level testbench's document: of six slots
       with a DMRS write 18 to 1 cycles ahead of their first beat, the one
       written 8 cycles ahead is processed with neither value.
   * - P9
     - ``est_hold`` is shared by the eight streams, so streams that drift 8
       or more estimates apart would fill one queue while another waits,
       and the aligner would stop.
     - low
     - Kept: the partitions are identical and run in lockstep from one
       beat stream and one hold.
     - Every stream run of the bench (all eight streams checked each beat).
