FRESHET-CE microarchitecture
============================

This document fixes the unit boundaries of both levels and the signals
between units. Names, widths and latencies here are binding for the RTL.
Sizes live in ``freshet_pkg``. Complex values travel as {I, Q}, I in the
upper half. Every unit has ``clk`` and ``rst`` (synchronous, high active)
unless noted, and every register that holds control state is reset. Data
registers that are always written before they are read need no reset.

Partition
---------

``freshet_partition`` registers every input port once next to its pin and
passes the registered copies to the units. Each output port is driven
directly by a unit's register. It holds the pending configuration written
through ``cfg_*`` (addresses 0 to 3) and decodes table writes.

ingest
~~~~~~

Takes the registered beat stream into a 16-entry buffer. ``re_hold`` is a
register, set while the buffer holds 4 or more beats. At the buffer's
input it counts symbol and tone (``re_slot_start`` sets l = 0, k = 0;
``re_symbol_start`` adds one to l and sets k = 0; other beats add one to k).
As a slot-start beat enters the buffer, it copies the pending configuration
into the fit configuration (l_A, l_B, CRS mask, phase, low, high, lambda_h,
class). Beats outside the DMRS symbols leave the buffer at once. DMRS beats
leave it when the grid is free. After it sends the last pair of symbol B the
grid is busy until the sequencer pulses ``grid_release``.

It computes z, r, g and crs for each DMRS tone and the despread u0, u1 for
each pair, as the specification gives, and offers one pair per two DMRS
tones:

=====================  =====  ====================================================
signal                 width  meaning
=====================  =====  ====================================================
``pair_valid``         1      a pair is offered
``pair_ready``         1      from the solver
``pair_symbol``        1      0 for l_A, 1 for l_B
``pair_index``         9      j, 0 to 317 (tones m = 2j and 2j+1)
``pair_u0``            28     {I, Q} 14 bits each, port 0
``pair_u1``            28     port 1
``pair_r0``            26     {I, Q} 13 bits each, tone 2j
``pair_r1``            26     tone 2j+1
``pair_g0``, ``_g1``   2      leakage code: 0 is 1, 1 is j, 2 is -1, 3 is -j
``pair_crs0``, ``_1``  1      the tone carries CRS
``pair_lambda_h``      12     lambda_h of this slot (not yet limited to 16)
=====================  =====  ====================================================

``slot_closed`` pulses with the transfer of the last pair of symbol B, and
``slot_symbol_a``, ``slot_symbol_b`` (4 bits each) and ``slot_class`` (3)
hold that slot's values in that cycle.

joint_fit_solver and reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The solver reads the prior word of quad q = j >> 1 through the covariance
store's prior port, computes det, the reciprocal (in ``reciprocal``: leading
one, normalize, table seed, one Newton step), ca, cb, qa and shift for each
of the two tones, and issues four fit jobs per pair in the order (2j, port
0), (2j, port 1), (2j+1, port 0), (2j+1, port 1). It must take one pair
every four cycles.

=====================  =====  ====================================================
signal                 width  meaning
=====================  =====  ====================================================
``job_valid``          1      a fit job is offered
``job_ready``          1      from the sequencer
``job_coef0``          24     (ca, 0)
``job_data0``          24     u_op
``job_coef1``          24     cg
``job_data1``          24     r_op
``job_shift``          5      0 to 17
``job_word``           10     grid word, 318 s + j
``job_word_last``      1      the fourth job of the word
=====================  =====  ====================================================

mac_lane
~~~~~~~~

One complex 12 x 12 multiply-accumulate lane. A job is a run of steps in
consecutive cycles on one lane. Stages: operand registers, partial products
and compression, final add with the I and Q sums, accumulate (28-bit add with
saturation, one cycle).

=====================  =====================  ===========================================
signal                 width                  meaning
=====================  =====================  ===========================================
``step_valid``         1                      a step this cycle
``step_first``         1                      load the product instead of adding it
``step_last``          1                      the job's result follows
``step_coef``          24                     coefficient {I, Q}
``step_data``          24                     data {I, Q}
``step_tag``           ``LANE_TAG_WIDTH``     carried to the result
``result_valid``       1                      ``LANE_LATENCY`` cycles after the last step
``result``             56                     accumulator {I, Q}, 28 bits each
``result_tag``         ``LANE_TAG_WIDTH``
=====================  =====================  ===========================================

sequencer
~~~~~~~~~

Owns the lanes, the grid and the output. In the fit phase it places each
fit job on a free lane as two steps, shifts and saturates the results to 16
bits, packs four into a grid word and writes it. After ``slot_closed`` and
the last grid write it latches the slot's configuration and runs the output
phase: one estimate job per cycle while lanes and output room allow, three
steps each, with taps read through the covariance store's tap port in the
cycle before the first step and registered per lane, and grid words held in
a window of three words per DMRS symbol. It pulses ``grid_release`` after
its last grid read of the slot. Results are rounded to 12 bits and pass an
output queue that covers every estimate in flight, so ``est_valid`` stops
two cycles after ``est_hold`` reaches the pin.

covariance_store
~~~~~~~~~~~~~~~~

Two ``sram_256x64`` banks.

* Prior port (solver): ``prior_read``, ``prior_quad`` (8 bits). Data on
  ``prior_data`` (64) in the next cycle, straight from the bank's output
  through the 2:1 bank mux.
* Tap port (sequencer): ``tap_read``, ``tap_address`` (9-bit word address).
  Data on ``tap_data`` (64) in the next cycle, likewise.
* Table port: ``table_write``, ``table_address`` (9), ``table_data`` (64).
  The word is held until its bank has a cycle without a read. ``cfg_ready``
  is a register, low from the cycle after ``table_write`` until the cycle
  after the SRAM write.
* BIST port from the collar, selected while ``bist_enable`` is high, and the
  raw read data of both banks back to it.

pilot_grid
~~~~~~~~~~

Three ``sram_256x128``. Write port ``grid_write``, ``grid_write_word`` (10),
``grid_write_data`` (128). Read port ``grid_read``, ``grid_read_word`` (10),
with ``grid_read_data`` (128) in the next cycle. BIST port and raw read data
as for the covariance store.

bist_collar
~~~~~~~~~~~

Registers the March commands, drives every SRAM's BIST port with the word
value of the operation (solid or checkerboard, inverted for v = 1), keeps a
signature register per SRAM as wide as its word, and on ``bist_compact``
folds them into the 32-bit signature in 16 steps.

Wrappers
~~~~~~~~

``sram_256x128`` and ``sram_256x64`` (ports ``clk``, ``chip_enable``,
``write_enable``, ``address``, ``write_data``, ``read_data``) hold the
kit's ``fakeram_256x128`` and ``fakeram_256x64``. ``clock_gate`` (``clk``,
``enable``, ``test_enable``, ``gated_clk``) holds ``ICGx1_ASAP7_75t_R``
(or a stronger ICG). ``clock_mux`` (``clk0``, ``clk1``, ``select``,
``clk_out``) selects clk1 when select is high. ``synchronizer`` (``clk``,
``d``, ``q``, parameter ``STAGES`` = 2) holds the flops of a synchronizer.

Top
---

Units and their stagger group (the spine region that they sit in):

===================  =====  =================================================================
unit                 group  function
===================  =====  =================================================================
``test_control``     -      counter, ``se_sample`` and ``se_retimed`` flops, four group
                            ICGs and clock muxes, hclk test mux
``reset_control``    all    two-flop synchronizer of ``core_rst_n`` and a registered reset
                            tree with one branch per group
``fft_ingress``      0      input registers, two-entry skid buffer, ``fft_tready`` register,
                            slot-start guard
``dmrs_gold``        0      one per carrier, DMRS pilot bits for every beat
``crs_gold``         0      one per carrier, CRS pilot bits for every beat
``re_fanout``        0-3    beat and pilot pipeline to each partition, the same number of
                            stages for every partition; ``re_hold`` combine
``output_aligner``   3      two spine stages per stream, 16-entry queue per stream, aligner
                            stage, two-entry output buffer, ``est_hold`` register and its
                            pipeline to the partitions, beat counters for tuser and tlast
``ahb_registers``    1      AHB-Lite slave on hclk, ID and HSTATUS, the request and
                            acknowledge crossing
``core_registers``   1      the core_clk register file, cfg broadcast and table writes,
                            waiting for ``cfg_ready``, slot counter, per-slot write stop
``bist_controller``  1      March C- sequencer, command broadcast, done and signatures
===================  =====  =================================================================

The crossing carries {write, address, write data} from hclk to core_clk
with a request level, and {read data, error} back with an acknowledge level
(four-phase handshake, each level through a ``synchronizer``). Held data
registers have no reset. The core reset, synchronized into hclk, ends a
waiting transfer with ERROR and keeps the request low.

``core_registers`` raises ``config_stall`` in the two cycles after each
write of a per-slot register. The top ORs it into ``re_hold_any`` at the
ingress, whose own slot-start guard holds the pops for the four cycles after
each slot's first pop. Both act through the ingress's hold register as a
partition's ``re_hold`` does, which gives the stops of the FRESHET-CE
specification, section Configuration. A ``SLOT`` write in the two cycles
before ``slot_start`` is kept past that count.
