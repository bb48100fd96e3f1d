Slot-start check
================

``scripts/slot_start_check`` checks the per-slot configuration rule of
release 1.2 on the patched RTL. It builds the bench of ``build/eco/tb``, in
which ``eco/tb.patch`` adds the run ``slot_start_sweep``, with the RTL of
``build/eco/rtl`` as ``tb/pilot_check`` builds its bench, and runs the
locked bench's ``slot_start_write`` and the sweep in parallel pieces.

The sweep
---------

Each run of ``slot_start_sweep`` plays the slot of the slot_start_write case
again and again. Every trial slot has one write of the swept register close
to its first beat, alternately of the new value and back to the old one
(``SLOT`` alternates between 19 and 7). The lead of a trial is the cycle in
which the write is pushed to the AHB-Lite master, counted from the cycle in
which the slot's first beat would be taken at the port without the write.
The bench pauses the stream for up to four cycles before the approach, so
that every push meets hclk at the same phase and the register file's write
w moves by one cycle from one lead to the next. A run covers the leads from
``+lead_first`` to ``+lead_last`` of one register (``+register``) under one
condition (``+condition``).

==========  ====================================================================
condition   the trial slot's first beat
==========  ====================================================================
running     comes at full rate
gaps        follows gaps of 2 and 1 cycles in ``fft_tvalid`` and waits behind a
            gap of 24 cycles
tready      waits in the input buffer for the output phase before it. A short
            slot of l_A symbols and 11 beats comes between the slots, and its
            first DMRS beat can't enter the fit until that output phase has
            read the grid, so ``re_hold`` stops the buffer with the trial
            slot's first beat at its head. ``eq_tready`` is low for 64 cycles
            at the end of the output phase, and the lead counts from the cycle
            two before the planned pop.
table       comes at full rate, and the write waits behind a ``TABLE_HI``
            write to a word of tap class 7, which no slot reads. Both are
            pushed 25 cycles earlier, for the time that the table write takes.
short       comes at full rate right after a slot of 1, 2, 3 or 4 beats
reset       comes at full rate after the stream has stopped for the output
            phase before it, and ``core_rst_n`` falls 6 cycles after the
            planned take. After each reset the bench writes only
            ``CONTROL``, so the two slots that follow must use every
            register's reset value and slot numbers 0 and 1, and the swept
            register must read its reset value.
==========  ====================================================================

Under every condition but ``SLOT``'s own sweep, a ``SLOT`` write well
inside the slot before each trial slot gives the trial slot number 6. On the RTL the bench
records w (``write`` of ``u_core_registers``) and x (``beat_valid`` and
``beat_slot_start`` of ``u_fft_ingress``) for every write and every slot,
short ones included, and works out each slot's value and number from the
rule: the latest write with w <= x - 2 gives the slot its value, a ``SLOT``
write in (x' - 2, x - 2], with x' the previous slot's pop, gives its number,
and otherwise the number counts on from the previous slot's. A core reset
returns both to their reset values. Each slot's output signature must be
the model's for exactly that value and number (``signature_table.hex`` of
the slot_start_sweep case), and the buffer must pop nothing in w + 2 and
w + 3 of a per-slot write. A write whose transfer ended with OKAY must have
been made before the reset.

Netlist mode
------------

With ``--netlist FILE`` the check first runs the RTL sweep under
``running`` and records each lead's outcome, new or old. It then builds the
bench with ``SWEEP_PORTS_ONLY`` defined, the top netlist, the partition's
RTL and the kit's cell models (as ``scripts/bist_netlist`` makes them), and
runs ``slot_start_write`` and, for each register, the boundary lead and the
leads on either side of it. A netlist slot passes when its signature is the
model's for one whole configuration and its outcome is the RTL's at that
lead, since the bench's clocks and pauses give the same w and x for the
same lead.

Running
-------

::

  make check-slot-start
  scripts/slot_start_check --jobs 4
  scripts/slot_start_check --rtl rtl
  scripts/slot_start_check --netlist build/top/results/asap7/freshet_top/eco1/6_final.v
  scripts/slot_start_check --registers SLOT --conditions short --leads -14 -8

``make check-slot-start`` runs ``make eco-sources`` first and passes
``SLOT_START_OPTIONS``. The check works in ``build/slot_start_check``
(``--scratch`` names another folder) and prints one line per register and
condition with the boundary lead, the w and x of that trial counted from
the planned take, the slots checked and the misses, then every miss, the run
times and ``slot_start_check: PASS`` or ``FAIL``. A build that fails, a run
that times out or ends without its closing count, and a missing file all
fail the check.

Results
-------

The runs below used ``tests/cases`` as committed, 4 jobs and the bench of
``eco/tb.patch``. Each sweep holds about 1,400 slots and trials: 31 leads
for each of the 5 registers under 6 conditions, the slots before and after
the trial slots, and under ``reset`` two checked slots after every reset.
A miss is a slot or trial against the rule, a stall is a pop in w + 2 or
w + 3 of a per-slot write.

=======================  ========================================================================
run                      result
=======================  ========================================================================
patched RTL              ``slot_start_write`` passes. Every register's boundary lies at lead -10
(``build/eco/rtl``)      under running, gaps, tready, table and short, where w = x - 4 (the stop
                         moves x from w + 2 to w + 4), and the next lead gives w = x - 1 and the
                         old value. No slot takes neither value, no ``SLOT`` number is lost and
                         no pop falls in w + 2 or w + 3. Under reset, every slot after a reset
                         uses the reset values with slot numbers 0 and 1, every register reads
                         its reset value, and the writes of leads up to -4 end with OKAY, the
                         later ones with ERROR. 144 misses, all under short (see Known misses),
                         no stalls. 1,066 s for running, gaps, tready, table and short and 345 s
                         for reset.
release 1.1 (``rtl``)    fails. ``slot_start_write`` takes neither value at 8 cycles ahead. DMRS,
                         CRS_CELL and CRS_TONES give slots that take neither value at w = x - 3
                         and w = x - 2 under every condition, ``SLOT`` gives wrong numbers for
                         x - 3 <= w <= x, and every per-slot write lets the buffer pop in w + 2
                         and w + 3. 191 misses and 2,593 stalls in 1,410 slots and trials,
                         1,233 s (``scripts/slot_start_check --rtl rtl``).
release 1.1's netlist    fails, as it must against the patched RTL's record. The netlist bench
(``shallow/6_final.v``)  builds in 95 s and fails ``slot_start_write`` as the RTL does (84 s).
                         At leads -11 and -10, DMRS, CRS_CELL and CRS_TONES take neither value
                         and ``SLOT`` keeps the old number where the patched RTL takes the new
                         one, and FIT matches at all three leads. 408 s in all.
=======================  ========================================================================

Known misses
------------

On both releases, a slot whose first beat leaves the input buffer 4 or
fewer cycles after the previous slot's first beat gets the previous slot's
number, although the number must count up at every slot start. Under short
it takes the right configuration with slot number 5 instead of 6, and only
trial slots that a write's stop moved to 5 or more cycles after the short
slot pass (29 of 31 leads for DMRS, CRS_CELL, CRS_TONES and FIT). The
generators take the number 3 cycles before the pop, and the count for the
previous slot lands 2 cycles after that slot's pop, so slots 4 or fewer
cycles apart can't see it. The sweep keeps these slots as misses.

The check covers each lead once for each register and condition, at one
hclk phase and with one short slot length a lead. Under table the table
write goes to a bank that no slot reads, so it never waits for an output
phase. The netlist mode compares new and old at three leads a register,
under running alone, and judges no w or x of its own.
