FRESHET-CE specification
========================

FRESHET-CE estimates the NR DMRS channel of eight receive streams, four
antennas on each of two 20 MHz DSS carriers (106 RBs, 15 kHz subcarrier
spacing, 1,272 tones), while it fits the CRS of a neighbouring LTE cell as a
per-tone nuisance term. It is built in ASAP7 for 1.0 GHz as one hardened
partition (``freshet_partition``), placed eight times as ``u_partition_0`` to
``u_partition_7``, under a top level (``freshet_top``) that holds the stream
interfaces, the Gold-sequence generators, the register file, memory BIST and
test clocking. Partition p serves carrier p/4 and antenna p%4.

Ports and registers are specified in the interface specification (Interfaces
of FRESHET-CE). The unit boundaries inside both levels are given in
FRESHET-CE microarchitecture. This document fixes the function, the arithmetic
that the reference model and the RTL share bit for bit, the schedule, resets,
memory BIST, clocking and the floorplan.

Stream format
-------------

A slot is 14 OFDM symbols (``l`` = 0 to 13) of 1,272 tones (``k`` = 0 to
1,271). The FFT stream carries one beat per resource element, symbol by symbol
and tone by tone, so a slot is 17,808 beats. One beat holds one resource
element of each of the eight streams. ``fft_tuser`` is high on the first beat
of a slot and ``fft_tlast`` on the last beat of every symbol. A slot that does
not have exactly 14 x 1,272 beats gives undefined estimates, and the next
``fft_tuser`` restarts the symbol and tone count.

The output stream carries one estimate of each stream per beat, for one
symbol, tone and port, in the order symbol, tone, then port 0 before port 1.
A slot is 35,616 output beats. ``eq_tuser`` is high on the first beat of a
slot and ``eq_tlast`` on the beat of tone 1,271, port 1 of each symbol.

Complex samples are two's complement, 12-bit I above 12-bit Q in each 24-bit
lane (lane p is bits 24p+23 to 24p, I in bits 24p+23 to 24p+12).

Reference signals
-----------------

DMRS
~~~~

Two symbols of each slot, ``l_A`` and ``l_B`` (``DMRS`` register, 2 and 11
after reset, ``l_A`` < ``l_B``), carry DMRS of type 1 for antenna ports 1000
and 1001 in CDM group 0. DMRS tone m (m = 0 to 635) is tone k = 2m. Its pilot
is the QPSK symbol

  d(m) = ((1 - 2c(2m)) + j(1 - 2c(2m+1))) / sqrt(2)

where c is the Gold sequence of 3GPP TS 38.211, section 5.2.1, with
N_C = 1,600, initialised per symbol with

  c_init = (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID + n_SCID) mod 2^31

as in TS 38.211 section 7.4.1.1.1, where n_s is the slot number within the
frame (0 to 9) and N_ID and n_SCID are fields of the ``DMRS`` register. The
frequency cover code of port 1000 is (+1, +1) and of port 1001 (+1, -1) over
the tone pair (m, m+1) with m even.

CRS
~~~

The neighbour's CRS occupies the symbols set in the 14-bit CRS symbol mask
(0x0891 after reset: symbols 0, 4, 7 and 11, the two-port CRS of an LTE
subframe aligned with the slot). In such a symbol, tone k carries CRS when
``k mod 3`` equals the CRS phase and ``low <= k <= high`` (``CRS_TONES``
register). The CRS symbol of such a tone is

  q(k) = ((1 - 2c(2i)) + j(1 - 2c(2i+1))) / sqrt(2),  i = floor((k - low) / 6) + 10

with c the Gold sequence of 3GPP TS 36.211 section 7.2, initialised with

  c_init = (2^10 (7 (n_s' + 1) + l' + 1)(2 N_cell + 1) + 2 N_cell + 1) mod 2^31

(TS 36.211 section 6.10.1.1, normal cyclic prefix), where n_s' = 2 (n_s mod
10) + (1 if l >= 7 else 0), l' = l mod 7 and N_cell is the neighbour's cell
identity (``CRS_CELL`` register). The offset of 10 places a 100-RB LTE carrier
in the sequence of the largest LTE bandwidth.

Both generators run at the top, one of each kind per carrier, and travel with
the beat to the partitions as ``pilot_dmrs`` (bits c(2m), c(2m+1) on the beat
of tone 2m of a DMRS symbol) and ``pilot_crs`` (bits c(2i), c(2i+1) on the
beat of a CRS tone). On other beats both are 0. The two carriers use the same
configuration and therefore the same sequences.

Estimation
----------

Everything below is integer arithmetic. ``>>`` is an arithmetic shift right.
``rshift(x, s)`` is ``(x + 2^(s-1)) >> s`` for s > 0 and x for s = 0.
``sat_n(x)`` limits x to the n-bit two's complement range. A complex value is
a pair (I, Q) and every operation on it acts on I and Q alike.

Ingest
~~~~~~

For every beat of a DMRS symbol with k even (m = k/2), with the received
sample y = (yI, yQ), the DMRS bits give dI = 1 - 2c(2m) and dQ = 1 - 2c(2m+1).

* Pilot removal: z(m) = (sat13(yI dI + yQ dQ), sat13(yQ dI - yI dQ)).
* CRS extraction: if tone k carries CRS, with qI and qQ from ``pilot_crs``
  alike, r(m) = (sat13(yI qI + yQ qQ), sat13(yQ qI - yI qQ)), and the
  leakage code g(m) is the product conj(d) q / 2, which is one of 1, -1, j
  and -j: it is (dI qI, 0) when dI qI = dQ qQ, else (0, dI qQ). Without
  CRS, r(m) = 0, g(m) = 0 and crs(m) = 0.
* Despreading over the pair j (m = 2j and 2j+1):
  u0(j) = z(2j) + z(2j+1) and u1(j) = z(2j) - z(2j+1), 14 bits.

A sample is 12-bit two's complement, so each product term of z and r lies
in the range -2047 to 2048 and their sum in the range -4094 to 4096. The
only sum outside 13 bits is +4096, which a full-scale sample
y = (-2048, -2048) gives with dI = -1 (or qI = -1), and sat13 turns it into
+4095. The despread u thus stays within 14 bits, and the operands u_op and
r_op of the joint fit within 12.

Joint fit
~~~~~~~~~

For each DMRS symbol s (A or B), tone m and port p the solver fits the
DMRS channel h and the CRS leakage c of the tone to the observations
``u_p(m/2)`` and r(m), with the prior weights lambda_h (``FIT`` register,
values below 16 are used as 16) and lambda_c(m) (the tone's CRS prior in the
covariance table), both in units of 1/256. The 2x2 Hermitian system is

  M = [[256 + lambda_h, 256 g], [256 conj(g), 256 + lambda_c(m)]]

and only h of its solution is kept. In integers:

#. ``M00 = 256 + max(lambda_h, 16)``, ``M11 = 256 + lambda_c(m)``.
#. ``det = M00 * M11 - 65536 * crs(m)``. det is at least 4,096 and below
   2^25.
#. Reciprocal: ``e`` is the index of the leading one of det.
   ``nm = (det << 11) >> e`` (12 bits, 2,048 to 4,095).
   ``seed = SEED[(nm >> 4) & 127]`` with ``SEED[i] = floor(2^22 / (2056 + 16 i))``.
   ``t = (nm * seed) >> 11``.
   ``r = min((seed * (4096 - t)) >> 11, 2047)``.
   Then 1/det is about ``r * 2^-(11 + e)``.
#. Coefficients: ``pa = M11 * r``, ``qa = (index of the leading one of pa) - 10``,
   ``ca = pa >> qa`` (1,024 to 2,047), ``cb = (128 * r) >> qa``,
   ``shift = e + 1 - qa`` (0 to 17).
#. Operands: ``u_op = u_p >> 2`` and ``r_op = r(m) >> 1`` (12 bits each).
   The second coefficient is ``cg = -g * cb``, a complex value with one
   part zero: (-cb, 0) for g = 1, (cb, 0) for g = -1, (0, -cb) for g = j,
   (0, cb) for g = -j, and (0, 0) without CRS.
#. Two MAC steps on one lane: ``acc = (ca, 0) * u_op + cg * r_op``.
#. The fitted estimate is ``x = sat16(rshift(acc, shift))`` (I and Q).

Fits are made in the order s, m, p, so that four consecutive fits (tones 2j
and 2j+1, ports 0 and 1) fill one pilot-grid word.

Pilot grid
~~~~~~~~~~

Estimate (s, m, p) has index ``i = 1272 s + 2m + p`` (s = 0 for A, 1 for B).
Word ``i >> 2`` of the grid holds it in bits ``32 (i & 3) + 31`` to
``32 (i & 3)``, I in the upper 16 bits. Grid words 0 to 255 lie in
``grid0``, 256 to 511 in ``grid1`` and 512 to 635 in ``grid2``.

Interpolation and output
~~~~~~~~~~~~~~~~~~~~~~~~

The estimate of symbol l, tone k and port p is a three-tap time and
frequency interpolation of grid estimates:

* ``m = k >> 1``. ``m2 = m - 1`` for even k and ``m + 1`` for odd k, then 1
  where m2 = -1 and 634 where m2 = 636.
* The nearer DMRS symbol N is A when ``2l <= l_A + l_B``, else B.
* Samples: S0 = x(A, m, p), S1 = x(B, m, p), S2 = x(N, m2, p).
* Taps T0, T1 and T2 are complex, 10-bit two's complement I and Q in units
  of 1/256, from the tap word of class c (``FIT`` register), symbol l and
  parity k & 1.
* Three MAC steps on one lane: ``acc = sum over i of (4 Ti) * (Si >> 4)``.
* The output estimate is ``sat12(rshift(acc, 10))``.

The tap class is taken at the slot start, so a slot uses one class
throughout.

Complex MAC lanes
~~~~~~~~~~~~~~~~~

A lane multiplies two complex 12-bit operands,
``(aI xI - aQ xQ, aI xQ + aQ xI)``, and accumulates I and Q in 28-bit
registers. The first step of a job loads the product, and each later step
adds it, with saturation to 28 bits at every addition.

Covariance table
~~~~~~~~~~~~~~~~

The table is 512 words of 64 bits in two banks (``cov0`` holds words 0 to
255, ``cov1`` words 256 to 511). Word address bit 8 selects the bank and bits
7 to 0 the row.

==================  =========================================  =====================================================
contents            word address                               layout
==================  =========================================  =====================================================
taps, class c,      ``256 c[2] + 32 c[1:0] + 2 l + parity``     T0 I [9:0], T0 Q [19:10], T1 I [29:20], T1 Q [39:30],
symbol l, parity                                               T2 I [49:40], T2 Q [59:50], two's complement,
                                                               bits 63 to 60 unused
CRS priors, tones   ``256 (q & 1) + 128 + (q >> 1)``           lambda_c(4q + n) in bits 16n + 11 to 16n, unsigned,
4q to 4q+3                                                     for n = 0 to 3
==================  =========================================  =====================================================

The table is not reset, so it must be written after power-up and after every
BIST run.

Slot schedule
-------------

The partition fits the two DMRS symbols of a slot as they arrive, at one fit
per beat, and takes the other beats without using them. When the fits of
symbol B are written, the output phase emits all 35,616 estimates of the
slot, one per core_clk cycle at ``MAC_LANES`` of 3 or more and two in three
cycles at 2 lanes, while ``est_hold`` allows. Meanwhile the stream of the
next slot flows on until its first DMRS beat. That beat can't be fitted
until the output phase has read the grid for the last time, because the grid
holds one slot, so the ingest buffer fills and ``re_hold`` stops the FFT
stream.

``re_hold`` is a register, high while the 16-beat ingest buffer holds 4 or
more beats. The round trip from ``re_hold`` to the last beat that reaches the
partition is at most 12 beats, so the buffer never overflows.

With DMRS in symbols 2 and 11 and ``eq_tready`` high, a slot period at full
input rate is the beats up to the end of symbol 11 of the next slot's
predecessor plus the output phase, about 15,264 + 35,616 - 2,544 = 48,336
cycles, and the input stalls for about 30,500 cycles per slot. The workload
run measures both figures.

Throughput
~~~~~~~~~~

``slot_cycles`` is the number of core_clk cycles from the first to the last
output beat of one slot, inclusive, with ``eq_tready`` high. The target is
``slot_cycles * min(MAC_LANES, 3) / 3 <= 40,000``. The output carries one
estimate per stream per cycle, so a fourth lane shortens only the fit.

Back-pressure
~~~~~~~~~~~~~

The output buffer at the east edge has two entries, and ``eq_tready`` moves
only its read pointer and valid flags. It selects between next states computed
from registers, so that all its paths are one mux long. The read pointer is
kept once for the flags and once for each partition's slice of the pin mux. Each stream has a 16-entry aligner
queue, and ``est_hold`` is a register, high while a queue holds 8 or more
estimates, so an empty queue never holds the partitions and a receiver that
waits for ``eq_tvalid`` before it raises ``eq_tready`` is served. A partition
emits no estimate from the second cycle after ``est_hold`` is high at its pin
until ``est_hold`` is low again.

Estimate path
~~~~~~~~~~~~~

A tone's path from a partition's output register to ``eq_tdata`` is the
partition output register, two spine stages, the aligner stage and the output
buffer: four cycles with the queues empty, and the same for every stream.

Configuration
-------------

Configuration registers are written over AHB-Lite into the core_clk register
file. ``DMRS``, ``CRS_CELL``, ``CRS_TONES``, ``SLOT`` and ``FIT`` take effect
at the next slot start, in the top's generators and in every partition, so a
slot is processed with one configuration. ``CONTROL`` takes effect at once.

The rule holds at every distance between a write and a slot start. Times
are core_clk cycles. w is the cycle in which the register file performs the
write (the register holds the new value from w + 1), and x is the cycle in
which a slot's first beat leaves the top's input buffer (its pop at the
ingress head).

* The generators take ``DMRS``, ``CRS_CELL``, ``CRS_TONES`` and ``SLOT``
  through three registers, so the slot popped in x uses their values of
  cycle x - 3: a write in w <= x - 4 reaches them.
* A write of ``DMRS``, ``CRS_CELL``, ``CRS_TONES`` or ``FIT`` puts one word
  on the configuration broadcast in w + 1. It passes two spine stages and
  the partition's input register and is in every partition's pending copy
  from w + 5. Each partition takes its pending copy when the slot's first
  beat enters its ingest, in x + 3, so a write in w <= x - 2 reaches them.
  A table write never delays the word: the register file takes a per-slot
  write only between table writes, and each write sends its one word at
  once.
* The two take points differ for a write in w = x - 3 or x - 2. Every
  per-slot write therefore stops the input buffer's pops in cycles w + 2
  and w + 3, as a partition's ``re_hold`` does (``fft_tready`` follows it),
  so no slot's first beat leaves in those cycles. A slot whose first beat
  leaves in x >= w + 4 takes the write in the generators and in every
  partition; a slot whose first beat leaves in x <= w + 1 takes it in
  neither, and the next slot does.
* ``SLOT`` sets the number of the next slot. The number counts up in x + 1
  for the slot popped in x. A ``SLOT`` write in w = x - 1 or x, after the
  generators took the number for that slot, is kept for the next slot
  instead of being counted past, and a write in w = x + 1 wins over the
  count. No written number is lost or skipped.
* The count of the slot popped in x is in the slot counter from x + 2, and the
  next slot's generators take the number three cycles before its pop. A
  slot start therefore stops the input buffer's pops in x + 1 to x + 4,
  so the next slot's first beat leaves in x + 5 or later and gets the next
  number even after a slot of four beats or fewer.

The boundary is therefore one cycle for every per-slot register: a write in
w <= x - 2 gives the slot popped in x the new value, and a write in
w >= x - 1 gives it to the next slot. It holds however long a slot's first
beat waits in the input buffer (gaps in ``fft_tvalid``, ``re_hold``,
``eq_tready`` low), since a waiting beat moves x but not w, and for slots of
any length, since each pop is judged alone. The stops add no wait to an
AHB-Lite transfer. Each per-slot write costs the stream two cycles of
input and each slot start four, about 0.01% of a slot. A core reset clears
both stops and the held ``SLOT`` flag with the other core_clk registers,
as the reset table states.

A table write is broadcast to all partitions. Each holds it until its bank
has a cycle without a read, and the AHB-Lite transfer completes only when
every partition has written the word. Reads win over a waiting write, so an
estimate made before the write uses the old word and one made after uses the
new. The output phase reads the bank of the selected class in every cycle,
so a write to that bank waits for the end of the phase. Tables of another
class can be written at any time and then selected, which takes effect at
the next slot start.

Resets
------

==================  ===========  ================================================================  =====================
reset               domain       what it clears                                                    minimum length
==================  ===========  ================================================================  =====================
``core_rst_n``      core_clk     every core_clk register of both levels: stream state,             16 core_clk cycles
                                 partitions, configuration registers (to their reset values),
                                 crossings' core halves, BIST. SRAM contents are kept.
``ahb_hresetn``     hclk         the AHB-Lite slave and the crossings' hclk halves                  4 hclk cycles
==================  ===========  ================================================================  =====================

``core_rst_n`` is asynchronous. It passes a two-flop synchronizer and a
registered reset tree, so core_clk logic enters reset 2 to 4 cycles after it
falls and leaves reset 4 to 6 cycles after it rises. The 16-cycle minimum
covers the synchronizer and three hclk cycles, so the hclk side always sees
the core reset and ends a waiting transfer. ``ahb_hresetn`` is deasserted
synchronously to hclk by the AHB-Lite system and is used directly as the
synchronous reset of the hclk domain, so the first transfer after it is
taken.

While core_clk logic is in reset (as seen through the synchronizer into
hclk), the AHB-Lite slave answers every access to a core_clk register with
ERROR, a transfer that was waiting for the core is ended with ERROR, and
``fft_tready`` and ``eq_tvalid`` are low. Registers of the hclk domain keep
their values. ``HSTATUS.CORE_RESET_SEEN`` records the event, so software
knows that the configuration and tables must be written again.

A reset of the hclk domain alone ends the bus transfer. A crossing request
that was already seen by the core is completed there, and one that was not
is dropped, so a register or table write in flight is either done once in
full or not at all. A write that software repeats after the reset writes
the same word again. Held data registers of the crossings have no
reset.

The test_clk domain (the stagger counter and the ``scan_enable`` retiming
flops) has no reset. Its state is loaded through its own scan chain, and any
state is correct in function.

Memory BIST
-----------

A write of 1 to ``BIST_CONTROL.START`` while ``CONTROL.ENABLE`` is 0 runs a
March C- test on all 40 SRAMs at once at core_clk. A start while ENABLE is 1
is ignored. The March elements follow the lectures on fault models of
"Testing of digital hardware (lecture course)", which show that March C-
detects every stuck-at, transition and unlinked coupling fault of the cells
and the address decoder:

  {up-or-down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up-or-down (r0)}

The elements run once with a solid background and once with a checkerboard,
so a run is 2 x 10 x 256 = 5,120 operations, one per cycle. Word value v
(0 or 1) at address a is all v for the solid background, and for the
checkerboard bit b of the word is ``v xor ((a + b) mod 2)``. The
``up-or-down`` elements run upwards.

Every read of a memory is compacted into a multiple-input signature register
as wide as its word, as in the lectures on compact testing with signature
analysis of the same course. A register of n bits steps as

  s' = ((s << 1) mod 2^n) xor (s[n-1] ? P_n : 0) xor data

with ``P_128 = 0x87``, ``P_64 = 0x1B`` and ``P_32 = 0x04C11DB7``, from zero
at the start. After the last read, the partition compacts the five registers
into its 32-bit signature, from zero, in 16 steps of 32 bits each: ``grid0``
bits 31 to 0, 63 to 32, 95 to 64 and 127 to 96, then ``grid1``, ``grid2``,
``cov0`` (two steps) and ``cov1`` (two steps). A fault that inverts whole
words therefore changes the signature, which an XOR fold of 512 bits into 32
would not.

The eight signatures are readable over AHB-Lite when ``BIST_STATUS.DONE`` is
1, and ``BIST_CYCLES`` holds the core_clk cycles from start to done. The
expected signatures come from the reference model. After a BIST run the
tables must be written again.

Clocking and test
-----------------

======================  ==========  ========================================================
clock                   period      use
======================  ==========  ========================================================
``core_clk``            1.0 ns      function and memory BIST, closed at SS, 0.63 V, 100 C
``hclk``                2.5 ns      AHB-Lite, asynchronous to core_clk
``test_clk``            2.5 ns      test only
``shift_clk0`` to 3     10 ns       generated, one 100 MHz pulse per group, 2.5 ns apart
``capture_clk0`` to 3   10 ns       generated, all four groups on one test_clk edge
======================  ==========  ========================================================

Stagger group g is partition g, partition g+4 and spine region g, the
quarter of the spine between them (west to east). Each group's clock is a
clock mux that selects core_clk when ``scan_mode`` is low and the group's
test clock when it is high. The group test clock is an ICG on test_clk whose
enable comes from a two-bit counter on test_clk: in shift group g is enabled
in count g, in capture every group is enabled in count 0. ``scan_mode`` is
static and changes only with the clocks stopped. The hclk flops take group
1's test clock through a mux in test.

``scan_enable`` may change up to 4 ns (40% of the 10 ns tester cycle)
after the cycle starts. It is therefore sampled once per 10 ns, at one fixed
count, by a flop on a gated 100 MHz pulse of test_clk (``se_sample``), and
the sampled value is retimed on test_clk into the flop that drives the group
enables and the scan-enable tree (``se_retimed``). The retimed value changes
only between the pulse of group 3 and the next pulse of group 0, so in every
tester cycle the four groups either all shift once, in the order 0, 1, 2, 3,
or all capture once together. The ``scan_enable`` port is timed against the
sampling pulse with the full 4 ns input delay.

The counter and the two ``scan_enable`` flops form the test-control chain,
shifted only while ``scan_divider_enable`` is high, which also stops every
group clock. The tester loads the chain that way before a test and then
holds ``scan_divider_enable`` low, so the counter runs in shift and
capture. The load is timed as a mode of its own (``load``), beside func,
shift and capture.

Every flop is on a scan chain. Each chain but the test-control chain lies in
one stagger group and holds at most 360 flops (10% under the limit of 400).
ASAP7's scan flop has only an inverted output, so chains invert, and scan
outputs are gated by ``scan_mode``. No chain ends on a synchronizer's first
stage.

Clock distribution
------------------

The partition's ``core_clk`` pin is at the middle of its spine-facing edge,
on M5. The partition's tree is built from that pin by the tree builder with
LVT ``BUFx12`` buffers. Each SRAM has a ``BUFx12`` of its own beside its
clock pin, fed from the net that feeds the nearest register leaf, so the
SRAM is clocked at the depth of the registers it reads into and writes
from. The partition's views give its mean register insertion at each
corner, and the top's tree is built to it.

At the top, ``core_clk``, ``test_clk`` and ``hclk`` enter at the south end
of the middle channel on M5, 1.5 um either side of its centre and 4.5 um
east of it. The channel holds no rows, so each port net climbs about 160 um
to its first buffer in the spine's first rows above the macro halo. The
climb runs on M7 between the supply straps at the minimum width and double
spacing, and steps up to M7 at the pin. It takes about 46 ps at SS. A
wider climb gains nothing, since the kit's extraction rules, which the flow
and sign-off read, give each layer one width. Its far end is set by the
driver outside the block, ``BUFx4`` in the constraints, so the port net is reported per corner but
not judged against the transition target. The tree step's clock-net
repair puts a buffer at the far end of a climb, next to the first buffer,
which adds a stage and shortens nothing, so it is taken off after the
tree and the port nets are held whole.

Each of ``core_clk`` and ``test_clk`` has a trunk of two SLVT ``BUFx24``
stages in the spine's first rows. The centre buffer, the first buffer of
the port, drives both halves of the spine, and each quarter buffer sits at
the channel between two groups and drives the taps of its half over wires
of equal length. Every net of the distribution is routed at double spacing,
and a segment longer than 75 um gets an SLVT ``BUFx24`` repeater, so that
the trunk halves carry one and the quarter-to-tap segments none. Tap g lies
at the x of the clock pins of partitions g and g+4. At the tap sit group
g's ICG (fed from the test_clk trunk through a repeater halfway between
the quarter buffer and the tap), its clock mux (fed from the core_clk
trunk and the ICG) and a root ``BUFx24``. The root drives both partition
clock pins, 20 um away, through a partition chain where a spine chain is
deeper than the partitions, and one spine chain of LVT ``BUFx12`` for
each spine region that holds registers of the group, starting at their
centre. Where one region holds several chains of the group (its free
registers, its gates' chain and the larger gates' chains), they share
one path from the root to an SLVT ``BUFx24`` feed buffer at the centre
of their starts, so that the root drives one wire to each region. A
larger gate's chain that starts more than 150 um from its tap keeps a
path of its own instead, since its registers are the group's latest.
Every chain or feed of a group that starts more than 150 um from its tap
hangs on one shared root of its own at the mux, so that each mux drives
two roots.

The tree builder builds the leaf trees below the spine chains with LVT
``BUFx16f`` buffers, in clusters of at most 24 sinks within 40 um. A
buffer of the tree builder that drives more than 10 other clock buffers,
or whose loads spread over more than 100 um (half the perimeter of their
box, the buffer included), or whose loads' input capacitance times the
distance to its farthest load passes 1300 fF um (its far loads would hang
on a long trunk of minimum-width wire), gets a twin of the same cell (the
tree builder's dummy loads count among the loads, but not towards the 10),
and each takes the half of its loads on its side of their median,
standing at that half's centre; the split repeats until no buffer qualifies, since a split
moves a buffer's loads away from it. A clock gate of the
spine that drives at most 32 registers (the output aligner's 128 queue
entries) stands at its registers' centre and drives them with no tree of
its own: its registers are split in two at the median of their wider side
until no part spreads more than 30 um on either side, each part gets an
LVT ``BUFx16f`` at its centre, and a gate with more than one part is an
``ICGx2`` that drives the parts through one LVT ``BUFx24`` beside it. The gates of a region hang on a spine chain of their own, so
that the chain's length sets their registers at the partitions' depth like
any other chain's. A larger gated branch (the aligned word, the two output
banks, the sequence generators' state and the ingress head and spare
words) has a tree of its own, built below one LVT ``BUFx24``, and a
spine chain of its own, so that the chain balance sets its depth too. The
gate stands at its loads' centre before its chain is built, so that the
chain starts there and takes that place's region; the tree builder moves
the buffer to its tree's centre, and the gate then moves beside it, with
its tie cells, before the balance. A gate thus
drives only the short net into its buffer, and its size never needs to
change after the chains are set. A spine chain that starts more than
150 um from its tap has a root of its own at the mux. A tie cell that
holds one input of a gate moved here alone moves with it.

The hclk port climbs to its own first buffer and runs to its test mux at
tap 1, where it shares group 1's ICG, and the mux's root reaches the
AHB-Lite registers through a chain of its own. The test-control registers
take test_clk from the trunk's centre through a chain. After the leaf trees
are built, every chain's length is set from the measured arrivals at SS and
FF, once the select nets of the clock muxes are buffered, since the
unbuffered ``scan_mode`` net carries a slew of over 3 ns into the arrivals:
the spine chains to the partitions' mean register arrival, a partition
chain of equal length in every group only where a spine chain is deeper
than the partitions, the hclk chain to group 1's, and the test-control
chain to the groups' mean. The partition chains take whole stages only up
to the latest spine chain's need at both corners, and their last stage
then takes the LVT buffer, from ``BUFx12`` to ``BUFx24``, alone or behind
one ``BUFx2`` or ``BUFx4f``, that brings the latest spine chain nearest
its group's aim, the same in every group; the other chains are then set
again against the partitions' new arrival. The spine chains aim 10 ps (SS) and 5 ps (FF)
after the partitions' mean, since the placement's estimate puts the
partition pins earlier against the spine than routing does. The flat
design's mean, which the port budgets count from, is mostly the
partitions'. Below one chain stage (about 34 ps at SS), the
last stage of each spine chain then takes the LVT buffer, from ``BUFx4f``
to ``BUFx24``, alone or behind one ``BUFx2`` or ``BUFx4f``, that brings its
registers' mean nearest that aim at both corners without more than 60 ps
of slew at SS at the pins that it drives. The flow builds all of this by
script from the floorplan, finding every object by query.

The placement's and global route's estimates miss the clock nets' slew
badly, and the flow's two-corner timing passes no clock
edge through a gate whose enable is not known. So the routed ECO stage
times the top's clock cells once more, at TT with the gates' clock arcs
unconditional and the flow's own extraction, as sign-off does: each clock
cell with a load over 54 ps takes the next stronger cell of its kind, for
up to four passes. A leaf buffer still over at its strongest cell, held
back by its wires, gets a twin for half of its registers, whose nets the
stage routes anew. So does a buffer of the tree builder whose loads are
all leaf buffers or dummy loads, since its twin moves only the registers
below its far half, which the stage's hold repair then judges. Any other
buffer above clock cells is left to the report, since a twin there moves
every register below it after the chains are set. The stage's hold and setup repair reads the libraries with the gates'
clock arcs unconditional as well, and gives the output ports of core_clk
12 ps more of setup than the others, since the flat design's mean arrival
lies earlier than the top's.

Every south-edge signal pin but the clocks is on M7 under a partition of
the south row, between the M7 supply straps: each chain's pins under its
stagger group's column, and the AHB-Lite, reset and test-control pins under
columns 1 and 2 next to the middle channel. Its port buffer stands in the
spine's first rows directly above, and the net runs straight up M7 over the
partition (about 160 um at 12.5 ohm/um).

====================================================  ===========  ==========
target                                                corner       limit
====================================================  ===========  ==========
core_clk at the partition clock pins, after the port  SS           250 ps
mean register arrival, partitions included            SS           600 ps
registers on port paths, from that mean                SS and FF    20 ps
skew inside a group, in func, shift and capture       TT           40 ps
group means in capture, from each other                SS and FF    20 ps
slew at every pin of the clock trees                  TT           60 ps
====================================================  ===========  ==========

The slew target covers every pin from each port's first buffer on: trunk
and tree buffers, repeaters, gates, mux cells, partition clock pins and
sinks, in the partition's tree as in the top's, in every mode. The
constraints set no clock-path transition limit, so that the released
partition and its views keep theirs, and the own clock report judges it.

The 5% derates act on the clock latency that a port path's register does
not share with the register that the port budget refers to, which in the
worst case is all of it. With a mean arrival L, setup then loses about
0.1 L and hold needs about 0.1 L of path beyond the clock-to-output. At the
mean arrival of about 450 ps at SS and 300 ps at FF that this distribution
is planned for, the windows inside the block are:

===============  =====================================  =========================
port             setup at SS                            hold at FF
===============  =====================================  =========================
``eq_*`` out     1000 - 650 - 30 - 45 = 275 ps          10 + 30 = 40 ps of path
``eq_tready``    1000 - 650 - 30 - 45 = 275 ps          10 + 30 = 40 ps of path
``fft_*`` in     1000 - 450 - 30 - 45 = 475 ps          10 + 30 = 40 ps of path
``fft_tready``   1000 - 450 - 30 - 45 = 475 ps          10 + 30 = 40 ps of path
===============  =====================================  =========================

The 30 ps is the setup uncertainty and the 10 ps the hold uncertainty.
Between stagger groups the paths share only the trunk centre, and between
the spine and its partitions only the group root, so the same rule sets the
hold need of register-to-register paths, about 35 ps at FF between groups.

Timing budgets
--------------

================  ===================  ===========================================================
path              inside the block     structure
================  ===================  ===========================================================
``eq_*`` out      1.0 - 0.65 - 0.03    two bank registers at the east edge, one 2:1 mux, buffer
``eq_tready`` in  0.32 ns              one 2:1 select into the read pointers and valid flags
``fft_*``         0.52 ns              registers at the west edge
AHB-Lite          1.325 ns             slave above the south pins
coefficient read  1 cycle              SRAM 218 ps (240 ps derated), wire, 2:1 bank mux, operand
partition to      up to 450 um         two spine register stages each way
aligner
================  ===================  ===========================================================

Sizes
-----

``MAC_LANES`` is 2, which meets the throughput goal. A lane costs about
5,400 cells. At two lanes the partition synthesizes to about 40,400 cells
and the top to about 26,200, about 349,000 cells and 40 SRAMs in all.
The SRAM area of a partition is 3 x 16.72 x 84 + 2 x 16.72 x 42 =
5,618 um2. The outlines of both levels are given in the FRESHET-CE
integration notes.

The RTL is frozen. A change to it needs a reason from a report, a review
or a failing test, named in its commit.
