checks-clocked
==============

The project's own checks on the routed partition and top of runs
partition-clocked and top-clocked, each make target with
``PARTITION_VARIANT=clocked TOP_VARIANT=clocked``. The flat checks and
``ir_budget`` read sign-off's final netlists and per-corner parasitics of
both levels (build/signoff/partition_clocked_rec and
build/signoff/top_clocked, linked as ``build/signoff/freshet_partition``
and ``freshet_top``).

======================  =======  ==============================================================
check                   verdict  figures
======================  =======  ==============================================================
``vt_share``            PASS     SLVT 18.08% of 40,551 cells (partition), 16.08% of 32,817 (top),
                                 limit 28%
``scan_check``          PASS     partition 16 chains of 315 to 316 flops; top 180 chains of 35
                                 to 335 flops, 8,176 spine flops, 4 test-control flops alone on
                                 test_clk, both orders as the chain maps
``scan_shift``          PASS     ``scan_enable`` 4 ns late: partition 5,102 and top 72,493
                                 ``scan_out`` bits compared, 0 errors, every chain loads,
                                 captures once and unloads
``four_state``          PASS     200 core and 80 bus samples after reset, 0 unknown
``bist_netlist``        PASS     5,148 cycles, 8 of 8 signatures as the model on both final
                                 netlists; each planted SRAM fault changes its partition's only
``well_taps``           PASS     3,590 n-wells, 22,110 taps, none untapped
``clock_report``        PASS     worst register clock pin 55.4 ps at TT
                                 (``u_output_aligner`` entry flops), limit 60 ps; SRAM clock pins
                                 at most 19.8 ps (99.5 ps in run checks-final)
``ir_budget``           PASS     VDD 1.30 + 13.70 = 15.00 mV (2.14%), VSS 13.55 mV (1.94%) at
                                 1.25 x workload; worst shift window (group 1) 1.65% and 1.47%;
                                 limit 3%
``flat_timing``         FAIL     func setup -0.6 ps at SS at one top endpoint, flat (the top's
                                 own run gives +11.1 ps); hold at FF -15.5 ps (func, 52
                                 endpoints), -3.1 ps (shift), -8.2 ps (capture), as sign-off
``pilot_check``         PASS     284,928 and 569,856 beats compared (config, slot_length), 0
                                 differ
======================  =======  ==============================================================

Flat timing takes its port budgets from the mean register arrival of the
flat design, partitions included. In run checks-final that reference lay
about 60 ps from the top's own, and ``eq_tdata`` failed setup by 60.6 ps
flat. With the spine balanced to the partitions' insertion the two means
now lie within a few ps, and only the hold misses of the top's own run and
a 0.6 ps setup miss remain.

Clock arrival, flat, register means by stagger group (clock_report, ps):

=======  ========  =====  =====  =====  =====
mode     corner    g0     g1     g2     g3
=======  ========  =====  =====  =====  =====
func     SS        529.8  544.7  529.6  521.0
func     FF        357.8  367.1  356.2  348.1
func     TT        418.4  429.4  417.4  408.8
capture  SS        557.1  582.2  546.5  539.2
capture  FF        374.2  386.7  362.7  355.3
=======  ========  =====  =====  =====  =====

Skew inside a group at TT is 61.4, 48.7, 50.5 and 94.8 ps (flat, from the
earliest to the latest register), against the specification's 40 ps; group
3's comes from the output aligner's 131 gated branches, which the tree
builder does not balance against each other. The capture means lie 43 ps
apart at SS and 31 ps at FF, against 20 ps. Group 1 is the latest in every
mode, in func too, so its spine chains' length is the likely cause; it was
not analysed further. Both are listed as misses. The mean register arrival,
partitions included, is about 530 ps at SS (limit 600).

The self-test (``make check-selftest``) was not repeated on these layouts;
its table in the scripts' document names the runs it comes from.
