Slot-start configuration ECO
============================

Release 1.2 is release 1.1's top with one functional ECO, which makes every
per-slot register (``DMRS``, ``CRS_CELL``, ``CRS_TONES``, ``SLOT`` and
``FIT``) take effect in full at exactly one slot start, in the Gold-sequence
generators and in all eight partitions alike. The partition, its database
and its views are those of release 1.1. The change is confined to the
top's register file and the input buffer's hold, and it is made on
release 1.1's final top database by a script, so the rest of the layout is
kept as signed off.

Design
------

Times are core_clk cycles. w is the cycle in which the register file
performs a write, and x is the cycle in which a slot's first beat leaves
the top's input buffer (its pop at the ingress head).

=========================================  ====================  ==========================================
path                                       reaches a slot when   how
=========================================  ====================  ==========================================
generators (``DMRS``, ``CRS_CELL``,        w <= x - 4            three registers (sample, product, start)
``CRS_TONES``, ``SLOT``)                                         ahead of the slot-start select
partitions (l_A, l_B, CRS mask,            w <= x - 2            broadcast word in w + 1, two spine stages,
``CRS_TONES``, ``FIT``)                                          partition input register, pending copy
                                                                 from w + 5, taken by ingest in x + 3
slot number count                          x + 1                 ``slot_start`` one cycle after the pop
=========================================  ====================  ==========================================

A write in w = x - 3 or x - 2 therefore reaches the partitions but not the
generators (design review, row P8). The ECO closes that window on the
stream side rather than on the bus side:

* Every per-slot write starts a two-cycle stop (``stall_age``, two
  registers in the core register file). Its OR with ``re_hold_any`` is the
  input buffer's hold, so no beat leaves in w + 2 or w + 3 and
  ``fft_tready`` falls for the same cycles, as it does for a partition's
  ``re_hold``. The skid buffer's sizing is unchanged, since the stop looks
  to it exactly like a hold.
* A ``SLOT`` write in w = x - 1 or x comes after the generators took the
  number for the slot popped in x. Two more registers (``slot_write_age``)
  keep the written number through that slot's count in x + 1, so the next
  slot gets it. A write in x + 1 wins over the count, as before.
* The count of the slot popped in x is in the register from x + 2, while
  the next slot's generators take the number in their own x' - 3. After a
  slot of four beats or fewer (design review, row P6) the next first beat
  could leave by x + 4 and take the old number. The ingress therefore
  holds its pops in x + 1 to x + 4 after every slot start
  (``slot_gap``, two registers in the ingress, with the pop and
  ``slot_start``), through the same hold as above.

The boundary is then one cycle for every per-slot register. A write in
w <= x - 2 reaches the slot popped in x in both places (x is never w + 2
or w + 3, so w <= x - 4 in fact), and a write in w >= x - 1 reaches the
next slot in both. A waiting first beat moves x and not w, so the rule
holds under any backpressure, and each pop is judged alone, so it holds for
slots of any length. A per-slot write is taken only while the register
file is idle, after any table write's transfer, and its single broadcast
word goes out at once. No AHB-Lite transfer waits longer. Each per-slot
write takes two cycles of input from the stream and each slot start four.

The plan for this release considered a pending copy moved to the active
one at the pop. Such a move acts like a write in x - 2, which splits the
slot exactly as before, unless the ingress also holds the slot-start beat
until the move's broadcast is done (design review, row E1). The stop above
is that hold in its smallest form: two cycles after each write, with no
copy to move.

Release 1.1's rule
~~~~~~~~~~~~~~~~~~

Release 1.1 had no stop and counted the slot number past a ``SLOT`` write
that its generators had missed. Its interface document gave these windows:

* ``DMRS``, ``CRS_CELL`` or ``CRS_TONES``: w <= x - 4, that slot uses the
  new value, and w >= x - 1, the next slot does. w = x - 3 or x - 2: the
  partitions use the new l_A, l_B, CRS mask and ``CRS_TONES`` and the
  generators the old, so that slot's estimates are wrong.
* ``FIT``: w <= x - 2, that slot uses the new value, otherwise the next
  slot does.
* ``SLOT``: w <= x - 4, that slot gets the written number, and w >= x + 1,
  the next slot gets it. x - 3 <= w <= x: that slot keeps the old count and
  the next slot gets the written number plus one, so the written number is
  skipped.
