Interfaces of FRESHET-CE
========================

This document gives what is seen at the ports and registers of both levels,
as the RTL implements it. The function behind them is in the
FRESHET-CE specification. Where the RTL and the specification differ, the
RTL's behaviour is written here and the difference is given in a note.

Top-level ports
---------------

The "in reset" column gives the value that an output takes while its domain
is in reset. Outputs marked "not reset" are undefined until first written.

=========================  =====  ======  ====================  ============  ==================================================
port                       dir    width   clock                 in reset      function
=========================  =====  ======  ====================  ============  ==================================================
``core_clk``               in     1                                           1.0 GHz processing clock
``hclk``                   in     1                                           400 MHz AHB-Lite clock, asynchronous to core_clk
``test_clk``               in     1                                           400 MHz test clock, held low in function
``core_rst_n``             in     1       asynchronous                        low resets the core_clk domain
``fft_tdata``              in     192     core_clk                            lane p (bits 24p+23 to 24p) is stream p, I above Q
``fft_tvalid``             in     1       core_clk                            AXI4-Stream TVALID
``fft_tlast``              in     1       core_clk                            last beat of a symbol
``fft_tuser``              in     1       core_clk                            first beat of a slot
``fft_tready``             out    1       core_clk              0             AXI4-Stream TREADY, from a register
``eq_tdata``               out    192     core_clk              not reset     lane p is the estimate of stream p, I above Q
``eq_tvalid``              out    1       core_clk              0             AXI4-Stream TVALID
``eq_tlast``               out    1       core_clk              0             tone 1,271, port 1 of each symbol
``eq_tuser``               out    1       core_clk              0             first estimate of a slot
``eq_tready``              in     1       core_clk                            AXI4-Stream TREADY
``ahb_hresetn``            in     1       hclk                                synchronous reset of the hclk domain, low active
``ahb_hsel``               in     1       hclk                                slave select
``ahb_haddr``              in     16      hclk                                byte address, all 16 bits decoded
``ahb_htrans``             in     2       hclk                                NONSEQ and SEQ start a transfer, IDLE and BUSY not
``ahb_hwrite``             in     1       hclk                                write
``ahb_hsize``              in     3       hclk                                only 2 (word) is accepted
``ahb_hburst``             in     3       hclk                                not read, every beat is decoded alone
``ahb_hprot``              in     4       hclk                                not read
``ahb_hwdata``             in     32      hclk                                write data, in the data phase
``ahb_hready``             in     1       hclk                                the previous transfer on the bus is complete
``ahb_hreadyout``          out    1       hclk                  1             low while a transfer waits
``ahb_hrdata``             out    32      hclk                  not reset     read data, valid with ``ahb_hreadyout`` high
``ahb_hresp``              out    1       hclk                  0             1 for ERROR (two-cycle response)
``scan_mode``              in     1       static                              1 selects the test clocks and opens ``scan_out``
``scan_enable``            in     1       se_sample                           1 shifts, 0 captures, sampled once per 10 ns
``scan_divider_enable``    in     1       test_clk                            1 loads the test-control chain, 0 in every other mode
``scan_in``                in     181     shift_clk of group                  chain inputs
``scan_out``               out    181     shift_clk of group    see text      chain outputs, 0 while ``scan_mode`` is 0
=========================  =====  ======  ====================  ============  ==================================================

``scan_in`` and ``scan_out`` are ``8 SCAN_CHAINS + 4 TOP_CHAINS + 1`` wide
(16 and 13 in ``freshet_pkg``): the partitions' chains, the spine regions'
chains and the test-control chain (bit 180, on test_clk). The chain and
stagger-group map lists every chain. The chains are stitched by the flow,
not in the RTL, so in RTL simulation ``scan_out`` is 0 in every mode except
bit 180, which shows the test-control chain while ``scan_mode`` is 1.

In function ``scan_mode``, ``scan_divider_enable``, ``scan_in`` and
``test_clk`` are held at 0. ``scan_enable`` reaches the design only through
``scan_mode``, so its value does not matter in function.

Streams
-------

Both streams follow AXI4-Stream. A beat moves in a cycle in which TVALID
and TREADY are both high. A source never waits for TREADY before raising
TVALID, and TVALID, once high, stays high with the beat unchanged until it
moves.

``fft_tready`` is a register. It is low while ``CONTROL.ENABLE`` is 0, while
memory BIST runs, while core_clk logic is in reset and while any partition
holds ``re_hold``. A write of ENABLE reaches ``fft_tready`` two core_clk
cycles after the register changes. ENABLE = 0 pauses the stream at a beat
boundary. Beats already taken are processed, and the slot carries on from
the next beat when ENABLE returns to 1.

``eq_tvalid`` may rise whether or not ``eq_tready`` is high, and the block
never waits for ``eq_tready`` before offering an estimate. Every estimate is
delivered exactly once and in order. ``eq_tvalid``, ``eq_tlast`` and
``eq_tuser`` come from reset registers through the output buffer's 2:1 bank
mux. ``eq_tdata`` comes from the bank registers, which have no reset, and is
defined only while ``eq_tvalid`` is high.

After a core reset the partitions are outside any slot. Beats taken before
the next ``fft_tuser`` beat give no estimates, so the source restarts at a
slot start. ``eq_tuser`` and ``eq_tlast`` come from a count of output beats
that starts at the core reset. Every slot whose two DMRS symbols are fitted
gives exactly 35,616 output beats, which keeps the count in step. A slot
that does not have 14 x 1,272 input beats gives undefined estimates.

AHB-Lite
--------

The slave decodes ``ahb_haddr[15:0]`` when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high and no transfer of its own is still in its data
phase. Only word transfers (``ahb_hsize`` = 2) to word-aligned addresses are
accepted. Any other size and an unaligned address get ERROR, whatever the
address, and the target is left unchanged. An ERROR response takes two
cycles, the first with ``ahb_hreadyout`` low.

Addresses that are not in the table below, including 0x000C, 0x003C and
every address from 0x0060 on, read as 0 and ignore writes, with OKAY and
without wait states. The decode uses all 16 address bits, so no register has
an image.

Registers of the hclk domain answer without wait states. An access to a
register of the core domain crosses to core_clk by a four-phase request and
acknowledge handshake, each level through a two-flop synchronizer, and the
transfer waits with ``ahb_hreadyout`` low until the core has done it. At
the nominal clocks (1.0 ns and 2.5 ns) this costs 4 or 5 hclk wait states,
and 9 for a ``TABLE_HI`` write that no read holds back. An access that starts
less than two hclk cycles after the previous core access ended waits up to 7
cycles, and a ``TABLE_HI`` write up to 11, since the previous handshake first
returns to zero. Read data is presented in the cycle in which
``ahb_hreadyout`` returns high. While core_clk logic is in
reset, as seen in ``HSTATUS.CORE_RESET``, an access to a core register ends
with ERROR and has no effect.

Register map
~~~~~~~~~~~~

=========  ===================  ======  ======  ================
address    register             domain  access  reset value
=========  ===================  ======  ======  ================
0x0000     ``ID``               hclk    RO      0x4652_4345
0x0004     ``HSTATUS``          hclk    RO/W1C  0x0000_0002
0x0008     ``CONTROL``          core    RW      0x0000_0000
0x0010     ``DMRS``             core    RW      0x0000_00B2
0x0014     ``CRS_CELL``         core    RW      0x0891_0000
0x0018     ``CRS_TONES``        core    RW      0x04D3_0240
0x001C     ``SLOT``             core    RW      0x0000_0000
0x0020     ``FIT``              core    RW      0x0000_0100
0x0024     ``TABLE_ADDR``       core    RW      0x0000_0000
0x0028     ``TABLE_LO``         core    RW      0x0000_0000
0x002C     ``TABLE_HI``         core    RW      0x0000_0000
0x0030     ``BIST_CONTROL``     core    WO      0x0000_0000
0x0034     ``BIST_STATUS``      core    RO      0x0000_0000
0x0038     ``BIST_CYCLES``      core    RO      0x0000_0000
0x0040+4p  ``SIGNATURE<p>``     core    RO      0x0000_0000
=========  ===================  ======  ======  ================

The hclk registers take their reset values from ``ahb_hresetn``, and the
core registers from the core reset. ``HSTATUS`` reads 0x0000_0003 while the
core is in reset. A write to a read-only register, or to a read-only field,
has no effect and ends with OKAY. For a core register it takes the
crossing's wait states like any other access. Fields not listed read as 0.

Fields
~~~~~~

==================  =======  ===================  ======  ========  ==============================================================
register            bits     field                access  reset     function
==================  =======  ===================  ======  ========  ==============================================================
``ID``              31:0     ID                   RO      see map   "FRCE" in ASCII
``HSTATUS``         0        CORE_RESET           RO      0         1 while core_clk logic is in reset, through a two-flop
                                                                    synchronizer into hclk
                    1        CORE_RESET_SEEN      W1C     1         set by ``ahb_hresetn`` and by every core reset that hclk
                                                                    sees; a write of 1 clears it
``CONTROL``         0        ENABLE               RW      0         1 lets the FFT stream in; takes effect at once
``DMRS``            3:0      l_A                  RW      2         first DMRS symbol
                    7:4      l_B                  RW      11        second DMRS symbol
                    8        n_SCID               RW      0         scrambling identity of the DMRS sequence
                    31:16    N_ID                 RW      0         DMRS scrambling identity
``CRS_CELL``        8:0      N_cell               RW      0         the neighbour's cell identity
                    29:16    symbol mask          RW      0x0891    bit l set: symbol l carries CRS
``CRS_TONES``       1:0      phase                RW      0         a CRS tone has ``k mod 3`` equal to phase
                    14:4     low                  RW      36        lowest CRS tone
                    26:16    high                 RW      1,235     highest CRS tone
``SLOT``            4:0      slot number          RW      0         number of the next slot; a read returns the last value
                                                                    written, not the count
``FIT``             11:0     lambda_h             RW      256       prior weight in units of 1/256, below 16 used as 16
                    18:16    tap class            RW      0         class of the interpolation taps
``TABLE_ADDR``      8:0      address              RW      0         word address of the next table write
``TABLE_LO``        31:0     data                 RW      0         bits 31:0 of the next table word
``TABLE_HI``        31:0     data                 RW      0         bits 63:32; a write also starts the table write
``BIST_CONTROL``    0        START                WO      0         write 1 to start memory BIST; reads 0
``BIST_STATUS``     0        RUNNING              RO      0         a run is going
                    1        DONE                 RO      0         the last run finished; cleared by an accepted START
``BIST_CYCLES``     12:0     cycles               RO      0         core_clk cycles of the run so far, or of the last run
``SIGNATURE<p>``    31:0     signature            RO      0         signature of partition p (p = 0 to 7) from the last run
==================  =======  ===================  ======  ========  ==============================================================

The RTL does not check field values. The specification requires l_A < l_B
within symbols 0 to 13 and a slot number of 0 to 9, and other values give
undefined estimates.

Per-slot registers
~~~~~~~~~~~~~~~~~~

``DMRS``, ``CRS_CELL``, ``CRS_TONES``, ``SLOT`` and ``FIT`` read back the
written value at once and act from a slot start, as given under "Where
requests meet". The Gold-sequence generators at the top use ``DMRS``,
``CRS_CELL``, ``CRS_TONES`` and ``SLOT``. The partitions use l_A and l_B,
the CRS symbol mask, ``CRS_TONES`` and ``FIT``, which a write of those
registers broadcasts to them.

The slot number counts up by one at every slot start and wraps from 9 to 0.
Written values of 10 to 31 count up to 31 and then wrap to 0, and give
undefined estimates.

Table writes
~~~~~~~~~~~~

A write of ``TABLE_HI`` sends the word {``TABLE_HI``, ``TABLE_LO``} to word
``TABLE_ADDR`` of the covariance table in all eight partitions. The
transfer completes once every partition has written the word, and then
``TABLE_ADDR`` adds 1, wrapping from 511 to 0. ``TABLE_LO`` keeps its value,
so a run of words is written as ``TABLE_ADDR`` once and then ``TABLE_LO``
and ``TABLE_HI`` for each word. The table is not reset, and a BIST run
overwrites it.

Memory BIST registers
~~~~~~~~~~~~~~~~~~~~~

A write of 1 to ``BIST_CONTROL.START`` is accepted while ``CONTROL.ENABLE``
is 0 and no run is going. An accepted START clears DONE and ``BIST_CYCLES``
and sets RUNNING. ``BIST_CYCLES`` counts every core_clk cycle while RUNNING
is 1, and a complete run gives 5,148. At the end of the run the eight
signatures are loaded together, RUNNING falls and DONE rises. The
signatures keep the previous run's values while a run goes on. A core reset
returns all of them to 0, and a run that a core reset cuts is lost.

Where requests meet
~~~~~~~~~~~~~~~~~~~

In the cases below, w is the core_clk cycle in which the crossing performs
a register write (the register holds the new value from the next cycle),
and x is the cycle in which a slot's first beat leaves the top's input
buffer. With the buffer empty, x is two cycles after the beat moves at the
port. The per-slot rows follow the FRESHET-CE specification, section
Configuration. The slot-start check runs them on the RTL at every lead
from 26 cycles before to 4 cycles after the first beat is taken, and on
the top's final netlist at the leads around each boundary.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - two AHB-Lite transfers
     - Done one at a time, in bus order.
   * - access to a core register while ``HSTATUS.CORE_RESET`` is 1
     - ERROR at once, with no effect. Registers of the hclk domain answer as usual.
   * - core reset during a waiting core transfer
     - The transfer ends with ERROR, or with OKAY where the core's acknowledge reaches hclk before its reset does. Either way every core register holds its reset value afterwards. A table word in flight may or may not be written.
   * - ``ahb_hresetn`` during a waiting core transfer
     - The transfer ends. A request that the core has seen is completed there, and one that it has not is dropped, so a write is done once or not at all. After ``TABLE_HI`` the address has advanced by one exactly when the word was written. A later core access waits at the core until the earlier one is done.
   * - write of 1 to CORE_RESET_SEEN while the core is in reset
     - The bit stays 1. A read right behind a clearing write returns the cleared value.
   * - table write and a coefficient read of the same bank
     - The read is done and the write waits for the next cycle without a read of its bank. Estimates made before the write use the old word, later ones the new.
   * - table write to the bank of the slot's tap class during its output phase
     - The output phase reads the taps from that bank (bank c[2] of class c) in every cycle, so the write, and with it the AHB-Lite transfer and the bus, waits for the end of the phase. That is up to about 53,400 cycles at two lanes, and longer while ``eq_tready`` holds the output back (design review, row P4). A write to the other bank waits at most a few cycles, for a cycle without a prior read.
   * - table write during a BIST run
     - The partitions hold the word until the run ends and then write it, so it survives the run. The transfer waits up to about 5,150 cycles.
   * - START while a run goes or while ENABLE is 1
     - Ignored. RUNNING, DONE, ``BIST_CYCLES`` and the signatures do not change.
   * - ENABLE = 1 written during a run
     - Stored. ``fft_tready`` stays low until the run ends and then rises.
   * - START with ENABLE = 0 while a slot is still in the partitions
     - Not guarded. The run takes every SRAM at once, so that slot's fits are lost and estimates still leaving read BIST data and are wrong. Later slots are correct once the tables are written again. Start BIST after a core reset or after the last estimate has left ``eq_*``.
   * - write of ``DMRS``, ``CRS_CELL``, ``CRS_TONES`` or ``FIT`` near a slot start
     - w <= x - 2: that slot uses the new value in the generators and in every partition. w >= x - 1: the next slot does. The input buffer pops nothing in w + 2 and w + 3, so x is never one of them, and ``fft_tready`` is low in those cycles as for ``re_hold``.
   * - write of ``SLOT`` near a slot start
     - w <= x - 2: that slot gets the written number. w >= x - 1: the next slot gets it, and the count goes on from it. The stop in w + 2 and w + 3 applies too.
   * - slot start after a slot of four beats or fewer
     - A slot start stops the input buffer's pops in x + 1 to x + 4 (``fft_tready`` follows), so the next slot's first beat leaves in x + 5 or later and its generators take the counted slot number.
   * - per-slot write while a table write is in flight
     - The register file takes it after the table write's transfer is done, and its word goes on the broadcast in w + 1, so the rows above hold unchanged.
   * - core reset during a waiting or pending per-slot write
     - The transfer ends as for any waiting core transfer, and the register, the stop and the held ``SLOT`` flag return to their reset values with the other core_clk registers.

Software can't place w against x, so a write near a slot start lands on
one of the two sides of the boundary, and the slot and the next one are
each processed with one configuration. Each per-slot write takes two cycles
of input from the stream, and each slot start four.

Partition ports
---------------

All partition ports are on its south edge, the edge that faces the spine.
Every input except ``core_clk``, ``scan_enable`` and ``scan_in`` is
registered in the partition next to its pin, and every output comes from a
register, with no logic between pin and flop. All ports are timed on
``core_clk``.

=======================  =====  ==============  ============  ==========================================================
port                     dir    width           in reset      function
=======================  =====  ==============  ============  ==========================================================
``core_clk``             in     1                             core_clk in function, the group's test clock in test
``rst_n``                in     1                             low active, from the top's reset tree; registered once more
                                                              inside, so the partition follows the top by one cycle
``re_data``              in     24                            received sample, I in bits 23:12, Q in bits 11:0
``re_valid``             in     1                             a beat is present
``re_slot_start``        in     1                             first beat of a slot (with re_valid)
``re_symbol_start``      in     1                             first beat of a symbol (with re_valid)
``re_hold``              out    1               0             stop sending beats; the top sends at most 12 more
``pilot_dmrs``           in     2                             c(2m) in bit 0, c(2m+1) in bit 1, on DMRS beats
``pilot_crs``            in     2                             c(2i) in bit 0, c(2i+1) in bit 1, on CRS beats
``est_data``             out    24              not reset     estimate, I in bits 23:12, Q in bits 11:0
``est_valid``            out    1               0             an estimate is present
``est_hold``             in     1                             stop estimates from the second cycle after it is high
``cfg_write``            in     1                             write cfg_data to cfg_address
``cfg_address``          in     3                             register of the write, as below; 7 is ignored
``cfg_data``             in     32                            data, as below
``cfg_ready``            out    1               1             0 while a table write waits; a new TABLE_WRITE only when 1
``bist_enable``          in     1                             the BIST collar owns the SRAMs
``bist_valid``           in     1                             one March operation this cycle
``bist_write``           in     1                             1 write, 0 read
``bist_address``         in     8                             word address in every SRAM
``bist_value``           in     1                             data value v of the operation
``bist_checker``         in     1                             checkerboard background
``bist_compact``         in     1                             start the 16-step compaction into the signature
``bist_done``            out    1               0             compaction finished, until bist_enable falls
``bist_signature``       out    32              not reset     the partition's signature, valid with bist_done
``scan_enable``          in     1                             the top's retimed scan enable, gated by ``scan_mode``;
                                                              one net for all partitions
``scan_in``              in     SCAN_CHAINS                   chain inputs
``scan_out``             out    SCAN_CHAINS     0             chain outputs, 0 in the RTL until chains are stitched
=======================  =====  ==============  ============  ==========================================================

===========  ===========  ========================================================
cfg_address  name         cfg_data
===========  ===========  ========================================================
0            DMRS         bits 3:0 l_A, bits 7:4 l_B
1            CRS symbols  bits 13:0 CRS symbol mask
2            CRS tones    bits 1:0 phase, bits 14:4 low, bits 26:16 high
3            FIT          bits 11:0 lambda_h, bits 18:16 tap class
4            TABLE_LO     bits 31:0 of a table word
5            TABLE_HI     bits 63:32 of a table word
6            TABLE_WRITE  bits 8:0 word address; writes {TABLE_HI, TABLE_LO} there
===========  ===========  ========================================================

Addresses 0 to 3 take effect at the next slot start, taken when the ``re_slot_start`` beat enters the ingest
stage. A cfg write that reaches the pin in the same cycle as
``re_slot_start`` applies from the following slot, and one a cycle earlier
to the slot that starts.

A TABLE_WRITE is held until its bank has a cycle without a read and without
``bist_enable``. ``cfg_ready`` falls two cycles after TABLE_WRITE reaches
the pin and rises in the cycle after the SRAM write, so the top samples it
four or more cycles after TABLE_WRITE reaches the pin. A
TABLE_WRITE while ``cfg_ready`` is 0 would replace the held word, and the
top never sends one. A core reset drops a held word.

The BIST collar takes one operation per cycle while ``bist_enable`` is
high. A read's data enters the memory's signature register two cycles after
the operation reaches the pin. ``bist_compact`` may be sent four cycles after
the last operation. ``bist_done`` and the final signature appear 18 cycles
after ``bist_compact`` reaches the pin, and a ``bist_compact`` during the
compaction or after it is ignored. The collar clears its signature registers
while ``bist_enable`` is low, so every run starts from zero.
