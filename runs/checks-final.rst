checks-final
============

The project's own checks were run on the routed partition (variant
``base``) and the routed top (variant ``final``), each make target with
``PARTITION_VARIANT=base TOP_VARIANT=final CHECKS_SCRATCH=build/checks_final``
and at most four threads. The flat checks and ``ir_budget`` were started
after the top's whole sign-off run had written its verdict. That run ended
in FAIL on LVS (n-wells without a tap), slack, clocks, electrical and
levels, with its power check passed at 261.4 mW (TT, workload). Sign-off's
final netlists of both levels are byte for byte ``6_final.v``, and its
three corner parasitics of each level come from one extraction.

.. list-table::
   :header-rows: 1

   * - check
     - read
     - verdict
     - figures
     - command
   * - ``vt_share``
     - both levels, ``6_final.odb``
     - PASS
     - SLVT 17.85% of 41,011 cells in the partition, 13.36% of 40,952 at the
       top (limit 28%)
     - ``make check-vt-share``
   * - ``scan_check``
     - both levels, ``6_final.odb``
     - PASS
     - partition 16 chains, 5,042 flops, 315 to 316 a chain. Top 180 chains,
       8,176 spine flops, 35 to 335 a chain, 4 test-control flops. Both
       orders match the chain maps
     - ``make check-scan``
   * - ``scan_shift --level partition``
     - partition ``6_final.odb``
     - PASS
     - 16 chains, 5,042 flops, 635 pulses and one capture, 5,102
       ``scan_out`` bits compared, 0 mismatches
     - ``make check-scan-shift-partition``
   * - ``scan_shift --level top``
     - both levels, ``6_final.odb``
     - PASS
     - 180 chains, 48,512 flops, 672 or 673 pulses and one capture a group,
       72,313 bits compared, 0 mismatches (13.4 min)
     - ``make check-scan-shift-top``
   * - ``four_state``
     - both levels, synthesized ``1_2_yosys.v``
     - PASS
     - 0 unknown in 200 core_clk and 80 hclk samples
     - ``make check-four-state``
   * - ``bist_netlist``
     - partition ``6_final.v`` in eight places under the top RTL, then both
       levels' ``6_final.v``
     - PASS
     - BIST_CYCLES 5,148 in all three runs at each level. ``bist`` 8 of 8
       signatures match, the fault runs differ at partition 0 and partition 5
       alone. Builds of 362 s and 415 s (3.3 and 3.8 GB)
     - ``make check-bist-netlist``
   * - ``scan_map``
     - both chain reports, ``6_final.odb`` for the clocks
     - PASS
     - 181 chains of 4 to 335 flops, groups of 12,338, 11,198, 10,546 and
       14,430 flops (group 3 eight more than on the margin top)
     - ``scripts/scan_map --partition-variant base --top-variant final``
   * - ``flat_timing``
     - sign-off's final netlists and SS and FF parasitics of both levels
     - FAIL
     - WNS flat (partition alone, top alone) in ps. Setup func SS -60.6
       (+53.8, -7.9), func FF +108.2 (+203.0, +117.1), shift and capture SS
       +894.8 (+4,453.8, +894.8), FF +1,087.8 (+4,557.3, +1,087.8). Hold
       func SS -85.8 (+3.3, -41.5), func FF -43.1 (+3.6, -38.3), shift and
       capture SS -137.5 (+3.3, -67.8), FF -41.9 (+3.6, -31.9)
     - ``make check-flat-timing``
   * - ``clock_report``
     - sign-off's final netlists and SS, FF and TT parasitics of both levels
     - FAIL
     - mean insertion and skew at TT in ps, groups 0 to 3. Func core_clk
       509, 530, 522, 505 and 71.0, 77.7, 107.3, 83.1, hclk 571 and 6.9.
       Shift and capture 586, 613, 613, 581 and 71.0, 106.4, 107.4, 83.1,
       test_clk 148 and 0.4. Worst register clock pin at TT 99.5 ps in
       func (33 pins over 60 ps) and 475.4 ps in shift and capture (41 over)
     - ``make check-clock-report``
   * - ``ir_budget``
     - both levels, ``6_final.odb``, sign-off's workload power of both
     - PASS
     - partition plus top in mV, shift in group 1's window. VDD workload
       1.33 (0.19%) + 13.70 (1.96%) = 15.03 (2.15%), shift 1.12 + 10.50 =
       11.62 (1.66%). VSS workload 1.27 (0.18%) + 12.40 (1.77%) = 13.67
       (1.95%), shift 1.09 + 9.41 = 10.50 (1.50%)
     - ``taskset -c 0-3 make check-ir-budget``
   * - ``well_taps``
     - top ``6_final.gds``, partitions included
     - PASS
     - 3,590 n-wells, 22,110 tap cells at any depth, 0 n-wells without a
       tap
     - ``make check-well-taps``

Flat timing
-----------

No register inside a partition misses in any mode or corner (worst setup
+68.9 ps, hold +4.4 ps). Every miss is at the top, and the worst are port
paths. The port budgets count from the core_clk register nearest the mean
arrival, which in the flat design is a partition register
(``u_partition_7/u_bist_collar/grid0_misr[118]``, 725.3 ps at SS). The
output aligner's read slices are clocked at 793.2 ps, so ``eq_tdata`` misses
setup by 60.6 ps and ``eq_tready`` misses hold at the slices by 85.8 ps.
Sign-off, timing the top alone, finds -6.3 ps at 32 outputs and -42.6 ps.
In the test modes the worst is ``ahb_hresetn`` to
``u_ahb_registers/status_write``, clocked at 1,028.5 ps against group 1's
reference at 729.3 ps. The register-to-register misses are -5.3 ps
(``u_fft_ingress`` to the output aligner) and -14.0 ps (``u_crs_gold`` to
``u_re_fanout``), both at FF in the test modes. The failing top registers
are 15 and 88 in func (SS, FF), 80 and 84 in shift, 83 and 158 in capture.

Clock slew
----------

In func, 16 of the 33 pins over 60 ps are the pilot-grid SRAMs' clock pins
in every copy (99.5 ps at ``u_grid0``, 84.7 ps at ``u_grid1``). The other 17
are top pins at 60.1 to 74.3 ps, among them the output aligner's read
slices, the ``u_dmrs_gold`` state gates and flops of ``g_return[2]``. The
partition's flops stay at 35.0 ps. In shift and capture the eight
``test_clk`` pins (three test-control flops, five clock gates) add 468.7 to
475.4 ps, since the port drives them with no buffer.

IR budget
---------

The top's VDD share at workload is 1.96% against its 2.0%. The partition's
power table was rewritten from the same final netlist by a partition
sign-off run, which passed, before ``ir_budget`` read it. Given a sign-off
folder without ``power/instances.tsv``, ``ir_budget`` stops with FAIL ("no
workload power") and estimates nothing.
