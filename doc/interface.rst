Interfaces of FRESHET-CE
========================

This document gives what is seen at the ports and registers of both levels.
The function behind them is in the FRESHET-CE specification.

Top-level ports
---------------

=========================  =====  ======  ====================  ======================================================
port                       dir    width   clock                 function
=========================  =====  ======  ====================  ======================================================
``core_clk``               in     1                             1.0 GHz processing clock
``hclk``                   in     1                             400 MHz AHB-Lite clock, asynchronous to core_clk
``test_clk``               in     1                             400 MHz test clock, toggled only in test
``core_rst_n``             in     1       asynchronous          low resets the core_clk domain
``fft_tdata``              in     192     core_clk              lane p (bits 24p+23 to 24p) is stream p: I then Q
``fft_tvalid``             in     1       core_clk              AXI4-Stream TVALID
``fft_tlast``              in     1       core_clk              last beat of a symbol
``fft_tuser``              in     1       core_clk              first beat of a slot
``fft_tready``             out    1       core_clk              AXI4-Stream TREADY, from a register
``eq_tdata``               out    192     core_clk              lane p is the estimate of stream p: I then Q
``eq_tvalid``              out    1       core_clk              AXI4-Stream TVALID
``eq_tlast``               out    1       core_clk              tone 1,271, port 1 of each symbol
``eq_tuser``               out    1       core_clk              first estimate of a slot
``eq_tready``              in     1       core_clk              AXI4-Stream TREADY
``ahb_hresetn``            in     1       hclk                  AHB-Lite reset, deasserted synchronously
``ahb_hsel``               in     1       hclk                  slave select
``ahb_haddr``              in     16      hclk                  byte address
``ahb_htrans``             in     2       hclk                  IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``             in     1       hclk                  write
``ahb_hsize``              in     3       hclk                  only 2 (word) is accepted
``ahb_hburst``             in     3       hclk                  ignored, every beat is decoded alone
``ahb_hprot``              in     4       hclk                  ignored
``ahb_hwdata``             in     32      hclk                  write data, one cycle after the address
``ahb_hready``             in     1       hclk                  previous transfer complete
``ahb_hreadyout``          out    1       hclk                  low while a transfer waits
``ahb_hrdata``             out    32      hclk                  read data
``ahb_hresp``              out    1       hclk                  1 for ERROR (two-cycle response)
``scan_mode``              in     1       static                1 selects the test clocks
``scan_enable``            in     1       se_sample             1 shifts, 0 captures, sampled once per 10 ns
``scan_divider_enable``    in     1       test_clk              1 shifts the test-control chain; 0 in every mode
``scan_in``                in     N       shift_clk of group    chain inputs
``scan_out``               out    N       shift_clk of group    chain outputs, 0 while scan_mode is 0
=========================  =====  ======  ====================  ======================================================

N is ``8 SCAN_CHAINS + 4 TOP_CHAINS + 1`` (the partitions' chains, the spine
regions' chains and the test-control chain), with both counts set in
``freshet_pkg``. The chain and stagger-group map lists every chain.

Streams
-------

Both streams follow AXI4-Stream: a beat moves in a cycle in which TVALID and
TREADY are both high, a source never waits for TREADY before raising TVALID,
and TVALID, once high, stays high with the beat unchanged until it moves.
``fft_tready`` is low while ``CONTROL.ENABLE`` is 0, during memory BIST,
while core_clk logic is in reset and while any partition holds ``re_hold``.
``eq_tvalid`` may rise whether or not ``eq_tready`` is high, and the block
never waits for ``eq_tready`` before offering an estimate. Every estimate is
delivered exactly once and in order.

AHB-Lite
--------

The slave decodes ``ahb_haddr[15:0]`` when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Only word transfers (``ahb_hsize`` = 2) to
word-aligned addresses are accepted. Any other size or an unaligned address
gets ERROR. Unmapped addresses read as 0 and ignore writes, with OKAY.

Registers marked core live in the core_clk domain. An access to one crosses
by a request and acknowledge handshake, and the transfer waits, with
``ahb_hreadyout`` low, until the core has done it. While core_clk logic is in
reset an access to a core register ends with ERROR. Registers marked hclk
answer without wait states.

=========  ==================  ======  =====  ==================================================================
address    register            domain  reset  fields
=========  ==================  ======  =====  ==================================================================
0x0000     ``ID``              hclk    RO     0x4652_4345
0x0004     ``HSTATUS``         hclk           bit 0 CORE_RESET (RO, 1 while core_clk logic is in reset);
                                              bit 1 CORE_RESET_SEEN (write 1 to clear; set by every core reset,
                                              and 1 after ahb_hresetn)
0x0008     ``CONTROL``         core    0      bit 0 ENABLE: 1 lets the FFT stream in
0x0010     ``DMRS``            core           bits 3:0 l_A (2), bits 7:4 l_B (11), bit 8 n_SCID (0),
                                              bits 31:16 N_ID (0)
0x0014     ``CRS_CELL``        core           bits 8:0 N_cell (0), bits 29:16 symbol mask (0x0891)
0x0018     ``CRS_TONES``       core           bits 1:0 phase (0), bits 14:4 low (36), bits 26:16 high (1,235)
0x001C     ``SLOT``            core           bits 4:0 slot number of the next slot (0)
0x0020     ``FIT``             core           bits 11:0 lambda_h (256), bits 18:16 tap class (0)
0x0024     ``TABLE_ADDR``      core    0      bits 8:0 word address of the next table write
0x0028     ``TABLE_LO``        core    0      bits 31:0 of the next table word
0x002C     ``TABLE_HI``        core    0      bits 63:32; a write sends {TABLE_HI, TABLE_LO} to TABLE_ADDR in every
                                              partition and then adds 1 to TABLE_ADDR (wrapping at 512)
0x0030     ``BIST_CONTROL``    core    0      bit 0 START: write 1 to run memory BIST (ignored while ENABLE is 1
                                              or a run is going); reads 0
0x0034     ``BIST_STATUS``     core    0      bit 0 RUNNING, bit 1 DONE (cleared by START)
0x0038     ``BIST_CYCLES``     core    0      core_clk cycles of the last run, from START to DONE
0x0040+4p  ``SIGNATURE<p>``    core    0      bits 31:0 signature of partition p (p = 0 to 7), valid with DONE
=========  ==================  ======  =====  ==================================================================

Fields not listed read as 0 and ignore writes. ``DMRS``, ``CRS_CELL``,
``CRS_TONES``, ``SLOT`` and ``FIT`` read back the value written and take
effect at the next slot start. The slot number counts up by one at every
slot start from the value in ``SLOT`` and wraps from 19 to 0. A write to
``SLOT`` sets the number of the next slot.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* AHB-Lite transfers are done one at a time and in order, so two writes to
  one register take effect in bus order.
* A table write and a read of the same bank in the same cycle: the read is
  done and the write waits for the next cycle without a read of that bank.
  The transfer completes after the write.
* A write of ``SLOT``, ``DMRS``, ``CRS_*`` or ``FIT`` in the same cycle as a
  slot start: the new value takes effect at the following slot start.
* ``BIST_CONTROL.START`` while a run is going or ``CONTROL.ENABLE`` is 1 is
  ignored. A write of ``CONTROL.ENABLE`` = 1 during a run is stored, and
  ``fft_tready`` stays low until the run ends.
* A core reset during a waiting transfer ends it with ERROR. An hclk reset
  during a crossing leaves the write done once or not at all.

Partition ports
---------------

All partition ports are on its south edge (the edge that faces the spine),
inputs in the west half and outputs in the east half. Every input is
registered in the partition next to its pin, and every output comes from a
register, with no logic between pin and flop.

=======================  =====  ==============  ==========================================================
port                     dir    width           function
=======================  =====  ==============  ==========================================================
``core_clk``             in     1               core_clk in function, the group's test clock in test
``rst_n``                in     1               synchronous reset, low active, from the top's reset tree
``re_data``              in     24              received sample: I in bits 23:12, Q in bits 11:0
``re_valid``             in     1               a beat is present
``re_slot_start``        in     1               first beat of a slot (with re_valid)
``re_symbol_start``      in     1               first beat of a symbol (with re_valid)
``re_hold``              out    1               stop sending beats, at most 12 beats from here on
``pilot_dmrs``           in     2               c(2m) in bit 0, c(2m+1) in bit 1, on DMRS beats
``pilot_crs``            in     2               c(2i) in bit 0, c(2i+1) in bit 1, on CRS beats
``est_data``             out    24              estimate: I in bits 23:12, Q in bits 11:0
``est_valid``            out    1               an estimate is present
``est_hold``             in     1               stop estimates from the second cycle after it is high
``cfg_write``            in     1               write cfg_data to cfg_address
``cfg_address``          in     3               0 DMRS, 1 CRS symbols, 2 CRS tones, 3 FIT, 4 TABLE_LO, 5 TABLE_HI,
                                                6 TABLE_WRITE
``cfg_data``             in     32              data, fields as in the table below
``cfg_ready``            out    1               0 while a table write waits; a new TABLE_WRITE only when 1
``bist_enable``          in     1               the BIST collar owns the SRAMs
``bist_valid``           in     1               one March operation this cycle
``bist_write``           in     1               1 write, 0 read
``bist_address``         in     8               word address in every SRAM
``bist_value``           in     1               data value v of the operation
``bist_checker``         in     1               checkerboard background
``bist_compact``         in     1               start the 16-step compaction into the signature
``bist_done``            out    1               compaction finished (until bist_enable falls)
``bist_signature``       out    32              the partition's signature, valid with bist_done
``scan_enable``          in     1               retimed scan enable of the group
``scan_in``              in     SCAN_CHAINS     chain inputs
``scan_out``             out    SCAN_CHAINS     chain outputs, 0 in the RTL until chains are stitched
=======================  =====  ==============  ==========================================================

The partition's cfg fields are: address 0, bits 3:0 l_A and bits 7:4 l_B;
address 1, bits 13:0 CRS symbol mask; address 2, bits 1:0 phase, bits 14:4
low and bits 26:16 high; address 3, bits 11:0 lambda_h and bits 18:16 class;
addresses 4 and 5, the two halves of a table word; address 6, bits 8:0 the
word address, which starts the write. Addresses 0 to 3 take effect at the
next ``re_slot_start``. ``cfg_ready`` falls within two cycles of the
TABLE_WRITE reaching the pin and rises in the cycle after the SRAM write, so
the top samples it no earlier than four cycles after it sends TABLE_WRITE.

The BIST collar takes one operation per cycle while ``bist_enable`` is high.
A read's data enters the memory's signature register two cycles after the
operation reaches the pin. ``bist_compact`` may be sent four cycles after the
last operation, and ``bist_done`` rises at most 24 cycles after it.
