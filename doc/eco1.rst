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
* A slot that started within four cycles of the slot before it (after a
  slot of four beats or fewer) took that slot's number.

Patches
-------

``eco/rtl.patch`` changes ``core_registers`` (the stop, the ``SLOT``
flag and their outputs), ``fft_ingress`` (the slot-start guard) and
``freshet_top`` (the stop into the ingress hold). ``eco/tb.patch`` adds the
slot-start sweep to a copy of the bench. ``make eco-sources`` copies
``rtl/`` and ``tb/`` to ``build/eco`` and applies both, and every ECO
target starts from there, so the frozen sources still build release 1.1.
The ECO's design file, ``eco/design.json``, names the patched RTL and the
locked bench, since sign-off's bench may not reach inside the design.

Netlist edit
------------

``make eco-synth`` synthesizes the patched top with the top's own
configuration (``flow/eco/config.mk`` includes it and changes only the
sources), which gives the reference netlist for equivalence and the names
of the new registers. ``make eco-route`` runs ``flow/eco/edit.tcl`` and
``flow/eco/route.tcl`` on release 1.1's final top database. The edit finds
every signal it needs by query (the register file's idle state bit, the
request synchronizer, the request's index and write flops, the reset
branches of groups 0 and 1, ``re_hold_any``, ``slot_start`` and the
ingress head) and fails when a query finds none or more than one.

============================================  ===============  =========================================
cell                                          master           function
============================================  ===============  =========================================
``u_core_registers/stall_age[0]``, ``[1]``    ``SDFHx2``       the stop after a per-slot write
``u_core_registers/slot_write_age[0]``,       ``SDFHx1``       a ``SLOT`` write one or two cycles ago
``[1]``
``u_fft_ingress/slot_gap[0]``, ``[1]``        ``SDFHx1``       the stop after a slot start
``eco1_write``, ``eco1_index_*``              ``NOR3x1``,      register file write and index decode
                                              ``INVx1``,
                                              ``AND3x1``,
                                              ``AND5x1``,
                                              ``OR2x2``
``eco1_stall_next``, ``eco1_slot_next``,      ``AND3x2``,      next state of the age registers, with
``eco1_stall_age``, ``eco1_slot_write_age``,  ``NOR2x1``,      the group resets
``eco1_core_reset``                           ``INVx3``
``eco1_slot_pop_n``, ``eco1_ingress_reset``,  ``INVx1``,       the slot-start guard and the next state
``eco1_slot_gap_*``, ``eco1_slot_guard_n``    ``NOR2x1``,      of its registers
                                              ``AND4x1``
``eco1_hold``                                 ``AND4x1``       ``re_hold_any``, the stop and the guard
                                                               into the ingress hold
``eco1_slot_start``                           ``AND3x1``       ``slot_start`` into the slot count,
                                                               unless a ``SLOT`` write was just taken
============================================  ===============  =========================================

The new registers are scan flops on their unit's clock leaf. The register
file's four join the chain of stagger group 1 that holds
``slot_number[0]`` (chain 151) ahead of it, and the ingress's two join
group 0's chain 138 ahead of ``slot_start``. ``scan_chains.txt`` in the
ECO's reports is the start's map with these six inserted, and the scan
map (doc/scan_map.rst) is generated from it.

Each new cell goes to the run of fillers and decaps nearest the mean of
its pins' peers on start cells, or of its new peers' targets where it has
no start peer, that is wide enough for it. Only that run is taken out,
and the rest of it is filled again. Every start cell is locked while the
new cells are legalized, and the edit stops if a start cell moved or
changed its master. Timing is repaired with the ECO's own cells only, by
their size; no repair cell was needed.

Every signal net then loses its wires and is routed again from its guides,
as in the top's routed ECO stage: the detailed router keeps old wires
beside new ones, and routing only the touched nets left 620,000 to 971,000
markers on this top (runs top-guided, top-clocked and top-closure). ``make
eco-finish`` runs the top's finish (names, fill, reports, netlist,
parasitics and GDS) on the result, and ``make eco-timing`` times the new
paths in each mode with the gates' clock arcs as sign-off times them.

Sign-off configuration
----------------------

``signoff/freshet_top_eco1.toml`` includes the top's locked limits and the
part of the top's configuration that release 1.1 and the ECO share
(``signoff/freshet_top_common.toml``). Its ``[frozen]`` table starts from
release 1.1's final top and keeps the ports, pins, pin order, outline and
placement. Sign-off does not compare fillers and decaps, so the runs that
the new cells took need no ``except`` entry, and the patch removes no
cell. The goals were set from the planned change before the layout's
first sign-off run:

===============  =====  ==================================================
figure           goal   reason
===============  =====  ==================================================
cells_added      56     twice the 28 cells first planned (27 were placed)
cells_removed    0      the patch removes nothing
cells_moved      0      the placement is frozen
cells_resized    0      only the ECO's own cells are sized
nets_rerouted    none   every signal net is routed again (recorded)
===============  =====  ==================================================

Schedule
--------

``make signoff`` runs, from a clean checkout: the partition's flow and
views beside the slot-start check on the patched RTL; the partition's
sign-off beside release 1.1's top flow; release 1.1's top sign-off beside
the ECO (synthesis, edit, reroute, finish); the ECO's sign-off beside the
own checks that read only its layout; then the checks that read the ECO's
sign-off netlist and parasitics. The own checks run on the ECO's layout,
the top that release 1.2 hands off, and the clock report holds release
1.1's three open clock rows to their released figures (288.6 ps at the
partition pins, 43.4 ps of skew, 64.2 ps of partition leaf slew).
