top-base
========

``freshet_top`` from synthesis through detailed routing (variant ``base``,
``make top``, 8 threads), on the partition's views written from its final
database, one corner a session. It was the first top run with the scan_mode
buffers of ``case_nets.tcl``, and it was stopped in detailed routing once
its clock-tree and global-route figures had shown what the next run needed.

The scan_mode port drove the clock muxes' select pins unbuffered, with a
slew over 3 ns at the fast corner. OpenSTA carries a slew through case
analysis, so the mux outputs' late arrivals grew by about 70 ps. With a
buffer at the port and one beside the muxes, design repair took the select
slew to 68 ps, and the func hold repair left -42.8 ps instead of -126.6 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner, stage
     - top-margin
     - top-base
   * - func setup WNS, SS, clock tree (ps)
     - -15.4
     - -23.6 (160 ``eq_*`` outputs)
   * - func hold WNS, FF, clock tree (ps)
     - -81.3
     - -56.6 (``fft_*`` inputs)
   * - shift hold WNS, FF, clock tree (ps)
     - -146.0
     - -29.8
   * - capture hold WNS, FF, clock tree (ps)
     - -146.5
     - -103.3 (2,634 endpoints within 10 ps)
   * - func setup WNS after global-route repair (ps)
     - not routed
     - +0.0
   * - func hold WNS after global-route repair (ps)
     - not routed
     - -20.6 (``read_bank``)
   * - global-route overflow
     - not routed
     - 0 (491,979 um)

Design area was 165,666 um2 with the eight partitions (87% of the core).

Three causes were read from the paths.

* The ``eq_*`` outputs ran from one read pointer through five levels of
  fanout buffers (236 ps at SS after the clock-to-output) to the 194 selects
  of the pin mux, and missed by 23.6 ps. The 0.65 ns budget leaves 320 ps,
  and the 5% derates on some 800 ps of latency without a common path to the
  reference register take about 80 ps of it.
* ``eq_tready`` reached its three flops through four gates on the longest
  path and two on the shortest, which left no delay that met hold at FF and
  setup at SS.
* In capture, the aligner paths from group 2 and group 1 into group 3 missed
  hold by up to 103 ps: the test-clock delays balanced the groups' mean
  latencies in steps of 30 ps, while func hold repair had settled those paths
  against func's offsets at the group muxes, which differ by up to 100 ps.

The next run (`top-final <top-final.rst>`_) takes all three: the read pointer
gets a copy per partition slice and ``eq_tready`` one select between
precomputed next states (RTL), the test clocks are balanced to func's offsets
at the muxes in BUFx4 and BUFx2 steps, and hold misses of all three modes
get delay chains as far as func setup allows.
