top-shallow
===========

First run of the top's release 1.1 clock distribution (flow variant
``shallow``, commit f1e4f96) from the placed database of release 1.0's
flow, which the new variant shares up to placement. ``make top-cts
top-route FLOW_VARIANT=shallow TOP_CORES=6``, beside the rebuild of
release 1.0, then the clock report and the hold census on the routed
database (``5_route.odb`` before the routed ECO stage, extracted by the
report, the partition from its whole sign-off run). The run stopped
there, since the clock targets were not met.

Changes against release 1.0 (specification, Clock distribution): the
trunks in the spine's first rows, every distribution net and the port
nets at double spacing, the port nets guided up M7, a repeater every 75 um
(so one in each trunk half and none between quarter and tap), partitions
on their group root, the select nets of the clock muxes buffered before
the chains are balanced, leaves of ``BUFx16f`` in clusters of 24 within
40 um, the aligner's 128 queue-entry gates as ``ICGx4`` driving their 24
flops directly on a chain of their own in each region, and a root of its
own at the mux for a chain that starts more than 150 um from its tap.

Tree step
---------

Placement trials of the tree step on the same database (no repair)
showed why release 1.0's partitions carried chain stages. With
``scan_mode`` unbuffered, its slew of over 3 ns reached the clock muxes,
and the balancing rounds read the partitions about 70 ps later than the
routed layout does. Two spine chains then set the partition chain for all
four groups: group 2's 96 registers in region 0, 270 um from their tap
(56.6 ps later than the partitions at SS), and group 3's aligner region,
whose gated entries sat one gate delay below the free leaves (45.1 ps).
Their own root at the mux and the chain of gates took them to 36.9 and
17.0 ps, and one partition chain stage remained.

::

  round 1: group 2 partitions SS 489.0 FF 322.9
  round 1: clock_spine_2_0_chain, 96 registers, SS 525.9 FF 364.4, offset SS -36.9 FF -41.5
  round 1: clock_spine_3_2g_chain, 1560 registers, SS 503.6 FF 337.5, offset SS -17.0 FF -16.2
  round 1: clock_partition_0_chain +1 stages

Hold repair after the tree placed 3,936 flow cells and the test modes'
stage 547 (release 1.0: 4,667 and 600), with setup at -0.7 ps on the
placement's estimate. Global-route repair added 1,393 more, and detailed
routing ended with 0 violations after 88 minutes on 6 threads.

Clock report
------------

``scripts/clock_report --partition-variant clocked --top-variant shallow``:

==============================================  ======  =======  =============  =============
target                                          corner  limit    release 1.0    top-shallow
==============================================  ======  =======  =============  =============
core_clk at the partition clock pins            SS      250 ps   339.1 ps       276.8 ps
mean register arrival                           SS      600 ps   532.5 ps       470.9 ps
port-path registers from that mean              SS      20 ps    48.0 ps        13.7 ps
port-path registers from that mean              FF      20 ps    29.6 ps        11.9 ps
skew inside a group (worst group), all modes    TT      40 ps    107.8 ps       79.9 ps
capture group means apart                       SS      20 ps    24.7 ps        12.6 ps
capture group means apart                       FF      20 ps    15.5 ps        5.1 ps
clock-pin slew, register pins                   TT      60 ps    45.7 ps        184.8 ps
clock-pin slew, network pins                    TT      60 ps    64.2 ps        95.6 ps
==============================================  ======  =======  =============  =============

Skew inside groups 0 to 3 at TT is 51.0, 51.2, 53.1 and 79.9 ps (release
1.0: 65.0, 42.7, 37.0 and 107.8 ps).

* The partition pins moved 62 ps earlier: the partition chain lost two of
  its three stages and each trunk half one repeater. The port net still
  takes 46.3 ps at SS and ``wire5613``, a ``BUFx12f`` that the tree step's
  clock-net repair put at the far end of the climb, another 22.6 ps, so
  276.8 ps remain. The port nets are now held whole (``setDoNotTouch``).
* The gates driving 24 flops directly broke the slew target: 3,061
  register pins over 60 ps at TT, up to 184.8 ps, and the gates' own
  outputs up to 95.6 ps. Their chain sets their mean right, but the flops'
  slew spreads their arrivals. Each gate now drives its flops through one
  ``BUFx8`` at their centre.
* The partition's own tree spans 35 ps at TT (357 to 393 ps on this
  layout), so a group meets 40 ps only if its spine registers lie inside
  that window. The spine registers of groups 0 and 1 sat 341 to 369 ps,
  about 12 ps early, since the chains are balanced on the placement's
  estimate at SS and FF.
* The 32 network pins of the partition's own tree over 60 ps (run
  clock-baseline) stand as before.

Hold and delay cells
--------------------

``scripts/hold_census --top-stage 5_route``, against release 1.0's
routed database (run clock-baseline):

================  ===========  ===========  ==============================
class             release 1.0  top-shallow  worst-path skew, median / max
================  ===========  ===========  ==============================
inside a group    3,950        3,827        26.4 / 77.5 ps (42.5 / 114.6)
between groups    315          577          62.3 / 88.2 ps (68.8 / 101.0)
into partitions   2            4            134.5 ps (142.5)
ports             1,239        1,347        57.7 / 63.3 ps (42.9 / 46.5)
test modes        145          121          
all               5,651        5,876        
clock tree cells  1,267        671          
================  ===========  ===========  ==============================

Inside a group, 3,721 of the cells sit on scan-in pins, mostly of the
aligner's entries, whose flops' slews spread their arrivals. Between
groups the uncommon latency fell from about 270 to 216 ps at launch, but
the trees of the four groups lie further apart (62 ps median skew), since
group 2's far chain and the gate chains end at other depths than the
free leaves. Setup was not read on this database, and the routed ECO
stage, finish and sign-off were not run.

After the run
-------------

Two fixes followed, tried on the placed database through the tree step
and the chain balance only (no repair, no routing):

* Each aligner gate stands at its 24 flops' centre and drives them
  through one ``BUFx8``. The gate chains then end one level deeper: group
  3's region-2 gate chain read 32.2 ps later than the partitions at SS
  (17.0 ps with the gates driving directly), so with group 2's far chain
  (36.9 ps) it still calls for one partition chain stage.
* The tree step's clock-net repair buffer on the ``core_clk`` and
  ``hclk`` port nets (``wire5613``, ``wire5614``) is taken off after the
  tree (``remove_buffers``), and the port nets are then held whole.

The tree step was then run again with both fixes (``make top-cts
FLOW_VARIANT=shallow TOP_CORES=6``). The tree-step census, without
parasitics, against release 1.0's and this run's first tree step:

================  ===========  =========  ===========
class             release 1.0  first run  second run
================  ===========  =========  ===========
inside a group    3,568        2,627      2,294
between groups    314          386        349
ports             1,240        1,349      1,349
test modes        145          121        121
all               5,267        4,483      4,113
clock tree cells  1,267        671        795
================  ===========  =========  ===========

Inside a group the median skew of the paths that the cells serve fell
from 36.3 ps (release 1.0) to 11.1 ps, and most of the cells left are on
scan-in links (2,229). Global route of the second run ended without
overflow. Its repair met setup on the global route's estimate (+0.001 ns)
and left hold at +4.8 ps against the 10 ps margin, after 540 endpoints
with hold misses, against 1,352 in the first run. Counted by top-level
name, 4,441 hold and delay cells stand after global route, against 5,123
in release 1.0's database at the same stage. The second run has not been
routed in detail or measured by the clock report.

Third run
---------

Commit d5cdc3f, ``make top-cts top-route top-eco top-finish
FLOW_VARIANT=shallow`` at 8 threads (the release's count) from the placed
database of the first run, which was placed at 8 threads. Three changes
against the second run, each from a cause read above:

* The clock port climbs are routed 0.16 um wide on M7 (the second width of
  M7's width table) with 0.128 um to their neighbours, to cut the 46 ps of
  the ``core_clk`` climb at SS.
* The spine chains aim 15 ps (SS) and 10 ps (FF) after the partitions'
  mean register arrival, for the 12 ps at TT by which the first run's
  spine registers sat early after routing.
* Below one chain stage (33.5 ps at SS, 18.1 ps at FF), the last stage of
  each spine chain takes the buffer, alone or behind one ``BUFx2`` or
  ``BUFx4f``, that brings its registers' mean nearest that aim at both
  corners, with at most 60 ps of slew at SS at the pins that it drives.

A first attempt of the trim read the arrivals before timing was brought
up to date after each swap, so every candidate gave the same figure; it
was stopped at the tree step and the update added. At the tree step every
spine chain then lay within 10.0 ps of its aim at SS and FF (before the
trim up to 16.1 ps, and 21.2 ps for group 2's far chain), and one
partition chain stage remained, set by group 2's far chain::

  trim: clock_spine_0_0_chain, BUFx2_ASAP7_75t_L then BUFx12_ASAP7_75t_L (was BUFx12_ASAP7_75t_L), 3.2 ps off
  trim: clock_spine_2_0_chain, BUFx2_ASAP7_75t_L then BUFx6f_ASAP7_75t_L (was BUFx12_ASAP7_75t_L), 10.0 ps off
  trim: clock_spine_3_3_chain, BUFx4f_ASAP7_75t_L then BUFx24_ASAP7_75t_L (was BUFx12_ASAP7_75t_L), 2.5 ps off
  post_cts.tcl: 14 chains trimmed

The tree step ended with setup +1.5 ps and hold +3.9 ps on the placement's
estimate. Global route: no overflow, 628,482 um, repair to setup +0.04 ps
and hold -2.6 ps at ``u_output_aligner/bank_valid[0]`` on its estimate
(RSZ-0064: the same pin is setup-critical). Detailed route: 0 violations
after 80 minutes. The routed ECO stage read setup +6.6 ps and hold -1.8 ps
on the flow's extraction, resized 6 cells, put 13 delay cells on 13 pins,
left ``bank_valid[0]`` and ``bank_valid[1]`` short of setup room for their
one cell each, routed every signal net again (0 violations, 80 minutes)
and ended at setup +1.3 ps and hold -3.9 ps with both corners loaded.

Clock report, routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_report --partition-variant clocked --top-variant shallow``
on ``5_route.odb`` before the ECO stage (which touches no clock net),
extracted by the report:

==============================================  ======  =======  =============  =============  =============
target                                          corner  limit    release 1.0    first run      third run
==============================================  ======  =======  =============  =============  =============
core_clk at the partition clock pins            SS      250 ps   339.1 ps       276.8 ps       271.2 ps
mean register arrival                           SS      600 ps   532.5 ps       470.9 ps       467.5 ps
port-path registers from that mean              SS      20 ps    48.0 ps        13.7 ps        16.2 ps
port-path registers from that mean              FF      20 ps    29.6 ps        11.9 ps        13.5 ps
skew inside a group (worst group), all modes    TT      40 ps    107.8 ps       79.9 ps        80.1 ps
capture group means apart                       SS      20 ps    24.7 ps        12.6 ps        9.3 ps
capture group means apart                       FF      20 ps    15.5 ps        5.1 ps         4.7 ps
clock-pin slew, register pins                   TT      60 ps    45.7 ps        184.8 ps       123.6 ps
clock-pin slew, network pins                    TT      60 ps    64.2 ps        95.6 ps        85.1 ps
==============================================  ======  =======  =============  =============  =============

Skew inside groups 0 to 3 at TT is 47.8, 35.7, 35.5 and 80.1 ps: groups 1
and 2 meet the target, for the first time.

* **Partition pins.** The climb is 160.6 um of M7 at 0.16 um on the
  routed database (``NONDEFAULTRULE clock_port_wide``), yet the port net
  still reads 46.4 ps at SS. The platform's extraction rules carry one
  width for each layer, so the extractor gives the wide climb the minimum
  width's resistance (2,011 ohm, as for 0.032 um) and capacitance (16.2 fF
  for the whole net). Sign-off extracts with the same rules, so no
  extraction of this kit credits a wide wire, and its parasitics for this
  net are not its drawn ones. The tree-step buffer's 22.6 ps left the port
  net, but the first buffer now sees the climb's slew directly (101 ps at
  SS) and takes 36.9 ps against 23.7 ps. One partition chain stage
  (30.8 ps plus 10.6 ps of wire) remains, set by group 2's far chain.
* **Skew.** Group 3's early end is the aligned word (``aligned_beat``, 194
  registers behind one gate) at 309 ps at TT against the group's 362 ps
  mean: its gate hangs on a fixed net of the region's tree and takes no
  part in the chain balance, and the later aim of the chains moved the
  rest of the group away from it. In group 0 the early end is the gold
  sequence generator's state registers (``g_carrier[1].u_dmrs_gold``,
  337 ps), another gated branch of its own tree.
* **Slew.** The worst register pins are the 24 flops of one aligner queue
  entry (``g_stream[6].g_entry[3]``), spread by placement over 44 x 25 um
  and driven by one ``BUFx8`` over about 250 um of M2 to M4: 123.6 ps at
  TT, against 44 ps for an entry whose flops lie within 15 x 3 um. The
  worst network pins are leaf-buffer inputs of group 0's region-1 tree
  (85.1 ps).

Hold cells, final database
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_census --top-stage 6_final`` on each final database
(``6_final.v`` with ``6_final.spef``, after the ECO stage):

================  =====================  =====================
class             release 1.0 (clocked)  third run (shallow)
================  =====================  =====================
inside a group    3,953                  3,085
between groups    351                    453
into partitions   2                      82
ports             1,238                  1,359
test modes        145                    146
all               5,689                  5,125
top cells         35,452                 34,366
clock tree cells  1,267                  814
================  =====================  =====================

Inside a group the cells fall by 868, most of them on scan-in links; the
median skew of the paths that they serve is 23.7 ps (release 1.0:
42.3 ps). Between groups they rise by 102 (median skew 55.9 ps against
69.4 ps, but more paths under the margin), and into partitions by 80,
since the spine's registers now aim 15 ps after the partitions' at SS.

Hold margin
~~~~~~~~~~~

``scripts/hold_margin --top-variant shallow``: the 8,783 func endpoints
under 30 ps of hold slack at FF on the global route's estimate after its
repair, timed again at FF in func:

=====================================  =========  ======  ============  ======  ==========  ==========
later timing                           endpoints  worst   1st pct.      median  below -5    below -10
=====================================  =========  ======  ============  ======  ==========  ==========
routed, platform's extraction          8,783      -16.5   -6.6          -0.3    237         15
sign-off's netlist and FF parasitics   8,491      -15.2   -6.7          -0.5    240         12
=====================================  =========  ======  ============  ======  ==========  ==========

(ps, later slack minus the estimate; 292 endpoints with an ECO delay cell
left out of the sign-off row.) The estimate is right in the median, but a
hundredth of the endpoints lose 6.7 ps or more after routing and 12 lose
over 10 ps, all of them the output banks' data pins
(``u_output_aligner/g_bank[*].word[*]``). The 10 ps margin over the 10 ps
uncertainty therefore still covers all but 12 endpoints, which the routed
ECO stage catches; a margin of 5 ps would leave 240 to it.

The pictures of the third run's final top were written over by the
fourth run's (below), from the same commands.

Sign-off
~~~~~~~~

``signoff run signoff/freshet_top.toml -D variant=shallow -j 8`` on the
third run's GDS (02:27 to 03:35 UTC): **SIGNOFF FAIL freshet_top (not
signed off): 27 passed; failed: clocks, electrical, levels**.

* ``electrical``: 189 pins over the 0.32 ns slew limit at SS, up to
  1.724 ns at ``u_test_control/u_group_mux_0/scan_mode_clock_select_35620/A``.
  The net ``scan_mode_buffered5614`` has 188 pins on one ``BUFx8``
  (the router warned of it, DRT-0120). Cause: with the select nets
  buffered before the chain balance, ``post_cts.tcl`` set the case
  analysis on ``scan_mode`` again at once, so the design repair of
  ``case_nets.tcl`` saw a constant net and left it, and the written
  constraints kept it constant through global route. Fix (commit 443cd2d,
  not yet run): the case analysis is lifted again before that repair.
  Release 1.0's flow buffers the select nets inside ``case_nets.tcl``,
  with the analysis lifted, and is not affected.
* ``clocks``: 218 register clock pins over 60 ps at TT in each mode, worst
  124.32 ps at ``u_output_aligner/g_stream[6].g_entry[3].word[22]``, the
  aligner entry whose flops lie 44 x 25 um apart (clock report above).
* ``levels``: the partition's sign-off report in this build folder says
  FAIL, since that run (18:56 UTC on 2026-12-26) found no hand-off LEF for
  its ``rebuilt`` check (``build/handoff/partition/clocked`` was not
  written in that build); its 29 other checks passed. Not a fault of
  either layout; ``make signoff`` writes the hand-off views first.

Timing at every mode and corner passed (worst slack, ps):

=======  =============  =============  =============
mode     SS setup/hold  TT setup/hold  FF setup/hold
=======  =============  =============  =============
func     +4.2 / +21.1   +96.7 / +13.7  +150.4 / +2.2
shift    +1093 / +21.1  +1198 / +13.7  +1253 / +3.1
capture  +1093 / +21.1  +1198 / +13.7  +1253 / +3.1
=======  =============  =============  =============

Against release 1.0 (top-closure): setup +4.2 ps at SS (+12.5), func hold
+2.2 ps at FF (+0.7), test-mode hold +3.1 ps (+2.2), 259.93 mW on the
workload at TT (259.89), 520,586 um of wire (526,349), static drop 1.83%,
DRC, LVS and routing clean, 34,358 placed cells.

Next attempt, from these causes: the select-net fix above; the aligned
word's and the gold generators' gates on chains of their own, like the
aligner entries', so that the balance sets their depth; an aligner entry
whose flops spread beyond a cluster's 40 um driven through two buffers;
and the climbs back at the minimum width, which the extraction can judge.

Fourth run
----------

``make top-cts top-route top-eco top-finish FLOW_VARIANT=shallow`` at 8
threads from the same placed database, with four changes against the
third run, each from a cause read above:

* The select nets: the case analysis on ``scan_mode`` and
  ``scan_divider_enable`` is lifted again before the design repair of
  ``case_nets.tcl`` (commit 443cd2d).
* Each gate with a tree of its own (the aligned word, the two output
  banks, the four sequence generators' state and the ingress head and
  spare words: nine gates) hangs on a spine chain of its own
  (``clock_spine_G_Rk*``), so that the chain balance and the trim set its
  registers' depth like any other chain's (``TOP_GATE_CHAINS``).
* The aligner's queue-entry gates split their flops in two at the median
  of their wider side until no part spreads over 30 um, and drive each
  part through an LVT ``BUFx16f`` at its centre, the gate an ``ICGx2``
  where there is more than one part (``TOP_GATE_SPAN``,
  ``TOP_GATE_BUFFER``, ``TOP_GATE_MASTER``): all 128 gates split, into 282
  parts.
* A buffer of the tree builder that drives more than 10 other clock
  buffers gets a twin of the same cell, each driving the half of the loads
  on its side of their median (``split_clock_branches`` in
  flow/top/balance.tcl, ``TOP_CTS_SPLIT_FANOUT``): 8 branches split.
* The climbs are back at the minimum width (``TOP_PORT_WIDTH`` unset).
  Sign-off (signoff 1.6d) extracted the third run's wide ``core_clk`` climb
  again at 16.2 fF and 2,190 ohm with its vias, as at the minimum width
  (``signoff run ... --only parasitics`` on the third run's layout). A wide
  clock wire therefore buys nothing that either extraction can see, the
  variant draws none, and the tool row for it leaves signoff/pending.


At the tree step all 128 aligner gates split, into 282 parts; 8 branches
of the tree builder split; the nine larger gates each took a chain, of
which the balance's four rounds and the trim then set the length. Every
chain lay within 11.3 ps of its aim at SS and FF after the trim (the two
output banks' chains 10.7 and 11.3 ps, their SS and FF offsets of
opposite sign), and no partition chain stage was left::

  round 4: clock_spine_3_2k0_chain, 194 registers, SS 531.4 FF 351.0, offset SS 0.6 FF -3.5
  trim: clock_spine_3_2k0_chain, BUFx10_ASAP7_75t_L (was BUFx12_ASAP7_75t_L), 2.2 ps off
  trim: clock_spine_3_3k1_chain, BUFx24_ASAP7_75t_L (was BUFx12_ASAP7_75t_L), 11.3 ps off
  post_cts.tcl: 23 chains trimmed

The tree step's hold repair placed 815 cells and the test modes' stage
461 on 350 pins (third run: 60 and 615), with setup at -1.5 ps and hold
+7.3 ps on the placement's estimate. Global route: no overflow,
633,604 um, repair to setup +0.2 ps and hold -1.6 ps at
``u_output_aligner/g_read[3].u_slice/out`` with 476 hold cells.
Detailed route: 0 violations after 85 minutes (05:11 to 06:36 UTC).

Clock slew on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before routing, a reading of every clock pin's slew on the global
route's database (placement parasitics, both corners) showed the aligner
gates' outputs at up to 68.5 ps at SS, and the same reading of the third
run's database had given 24.7 ps at the aligner entry that sign-off read
at 123.6 ps at TT. Two causes, found on the third run's routed database:

* The flow reads the kit's clock gates with their condition on the clock
  arc (``when : "(ENA) + (!ENA * SE)"``). With ENA unknown, OpenSTA passes
  no clock edge through the gate, so the flow's timing of the third run's
  routed database gave at most 41 ps below every aligner gate. Sign-off
  reads a copy of the libraries without that condition. One session with
  the typical libraries, the condition taken out and the flow's own
  extraction read 123.6 ps at ``g_stream[6].g_entry[3].word[22]``, as
  sign-off did.
* Those nets' slew is set by their wires: a stronger cell took that
  entry's ``BUFx8`` from 123.6 to 115.4 ps at ``BUFx16f``, and the leaf
  drivers of group 0 from 85.1 to 82.3 ps at ``BUFx24``.

The routed ECO stage therefore begins with one such session
(flow/top/clock_slew_eco.tcl, ``ECO_CLOCK_SLEW = 54`` ps at TT, 10% under
the target): every clock cell of the top with a load over the limit takes
the next stronger cell of its kind, for up to four passes with the nets
extracted again; a tree or drive buffer still over at its strongest cell
gets a twin for half of its loads, and a gate still over a buffer at its
output (``ECO_CLOCK_BUFFER``), whose nets the stage routes anew. The
distribution's own cells keep their shape. The ECO stage makes the
changes with its other resizing. A first try stopped at once: the swap
file was written as plain text, and reading it back as a Tcl list took
the escapes out of ``g_bank\[0\]``; the file is now written as lists.

On the fourth run's routed database (``5_3_fillcell``) the session found
49 clock cells over 54 ps at TT, 47 of them aligner gates (``ICGx2``
driving two to four ``BUFx16f`` parts: up to 98.3 ps) and the two output
banks' gates. After three passes 3 were left: the trunk quarter buffers
``clock_test_quarter_west`` and ``clock_core_quarter_east`` (59.8 and
56.7 ps, already ``BUFx24``, left as distribution cells) and
``clkbuf_0_clock_spine_0_0_chain_0_net`` (62.4 ps at ``BUFx24``), which was
split. The swaps: 30 gates to ``ICGx3``, 11 to ``ICGx4``, one to
``ICGx5``, the two bank gates to ``ICGx2`` and three tree buffers to
``BUFx24``. The ECO stage then resized 9 more cells for slew and setup
(56 in all), put 81 delay cells on 81 pins, moved 25 cells, routed every
signal net again (0 violations, 06:47 to 08:23 UTC with the sessions
before it) and ended at setup +3.5 ps and hold -3.7 ps with both corners
loaded. Finish and GDS followed (08:28).

Clock report, detailed-routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_report --signoff-top /nonexistent`` on the detailed
router's ``5_route.odb``, before the ECO stage, extracted by the report
(06:50 to 07:05 UTC): skew at TT 35.2, 35.4, 37.9 and 45.6 ps in groups
0 to 3 (third run: 47.8, 35.7, 35.5, 80.1), every register clock pin at
or under 47.1 ps (third run: 123.6), the partition pins at 273.6 ps at
SS, the port paths at 18.5 ps (SS) and 12.1 ps (FF), the capture means
7.8 ps (SS) and 7.0 ps (FF) apart. Group 3's late end is the aligner
entries behind the gates that the ECO stage then made stronger; 132
network pins were over 60 ps, all at the gates' outputs and their parts'
inputs (``gate_drive_7_3/A`` 98.3 ps). The final figures are those of the
own checks below.

Sign-off
~~~~~~~~

``signoff run signoff/freshet_top.toml -D variant=shallow -j 8`` on the
fourth run's GDS (08:29 to 09:30 UTC), with the partition's sign-off run
of the same build folder at SIGNOFF PASS (04:50 to 05:50 UTC, after
``make handoff-abstract``): **SIGNOFF FAIL freshet_top (not signed off):
28 passed; failed: slack, electrical**. ``clocks``, ``levels``, DRC, LVS
and routing pass.

* ``electrical``: one pin over the 0.32 ns slew limit in every mode and
  corner, ``u_test_control/u_group_gate_0/u_icg/SE`` at 0.381 ns. The
  gate's scan enable is tied low by its own ``TIELOx1``, which stayed
  where placement had left it beside the gate, 282 um east of the tap to
  which the tree step then moved the gate. Fix (flow/top/clock_tree.tcl,
  ``bring_ties``, not yet run): a tie cell that holds one input of a
  moved gate alone moves with it.
* ``slack``: hold at FF misses by 3.7 ps in every mode on one scan-in
  link, ``g_region[0].u_command_data/out[11]`` to ``out[3]/SI`` (1 of
  17,011 endpoints in func). The ECO stage ended at -3.7 ps on its own
  timing after the full reroute, below its 3 ps margin before it: the
  reroute moved that path by about 7 ps, and the stage checks nothing
  after it.

Timing at every mode and corner (worst slack, ps, register and port paths
together):

=======  =============  =============  =============
mode     SS setup/hold  TT setup/hold  FF setup/hold
=======  =============  =============  =============
func     +0.1 / +19.7   +96.3 / +8.8   +148.5 / -3.7
shift    +1048 / +19.7  +1198 / +8.8   +1253 / -3.7
capture  +1048 / +19.7  +1198 / +8.8   +1253 / -3.7
=======  =============  =============  =============

The func setup figure at SS is the output port path to ``eq_tdata[17]``
(+0.055 ps); register paths have +11.3 ps. Against release 1.0
(top-closure): setup +12.5 ps, hold +0.7 ps; against the third run: setup
+4.2 ps, hold +2.2 ps. Power on the workload at TT 260.17 mW (third run
259.93), wire 525,140 um (520,586), cell area 5,786.6 um2 of the top's own
cells.

Own checks on the fourth layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k PARTITION_VARIANT=clocked TOP_VARIANT=shallow checks
check-bist-netlist`` on sign-off's folders of both levels (from 08:41
UTC), and the clock report alone beside it (09:02 to 09:30):

* ``vt_share``, ``scan_check``, ``scan_shift`` (partition and top),
  ``four_state``, ``ir_budget``, ``well_taps``, ``pilot_check`` and
  ``bist_netlist`` (both levels, 5,148 cycles, 3 of 3 runs): PASS
  (08:41 to 10:13 UTC).
* ``flat_timing``: FAIL. Both netlists flat read func setup -11.4 ps at SS
  (TNS -110.5 ps) on paths across the partition edge, where sign-off with
  the partition's timing view reads +11.3 ps; and the same -3.7 ps hold
  miss at FF (func -4.2 ps flat, 9 endpoints). Sign-off's figures rest on
  the view; the flat run shows the margin to be thinner than that.
* ``clock_report``: FAIL, as the pending rows say:

==============================================  ======  =======  =============  =============  =============
target                                          corner  limit    release 1.0    third run      fourth run
==============================================  ======  =======  =============  =============  =============
core_clk at the partition clock pins            SS      250 ps   339.1 ps       271.2 ps       273.9 ps
mean register arrival                           SS      600 ps   532.5 ps       467.5 ps       469.0 ps
port-path registers from that mean              SS      20 ps    48.0 ps        16.2 ps        30.7 ps
port-path registers from that mean              FF      20 ps    29.6 ps        13.5 ps        20.1 ps
skew inside a group (worst group), all modes    TT      40 ps    107.8 ps       80.1 ps        48.5 ps
capture group means apart                       SS      20 ps    24.7 ps        9.3 ps         5.1 ps
capture group means apart                       FF      20 ps    15.5 ps        4.7 ps         4.6 ps
clock-pin slew, register pins                   TT      60 ps    45.7 ps        123.6 ps       59.7 ps
clock-pin slew, the top's network pins          TT      60 ps    58.6 ps        85.1 ps        55.7 ps
clock-pin slew, the partition's leaf buffers    TT      60 ps    64.2 ps        64.2 ps        64.2 ps
==============================================  ======  =======  =============  =============  =============

(The third run's column is from its detailed-routed database, the fourth
run's from sign-off's netlist and parasitics; release 1.0's column is run
clock-baseline's.) Skew at TT per group: 35.2, 35.6, 37.5 and
48.5 ps. In group 3 the early end is the two output banks' 384 registers
at 341.9 ps against a 363.6 ps mean: the ECO stage made their gates
``ICGx2`` for slew after the chains had been set for ``ICGx1``. The port
paths' worst register, ``u_fft_ingress/input_beat[84]``, read +18.5 ps at
SS before the ECO stage, which split the root buffer of group 0's region-0
tree for slew (62.4 ps at TT as ``BUFx24``) and so moved half its leaves.
The partition chain stage that remains (42 ps) was set at the tree step
by group 3's aligner gate chains, now one buffer deeper.

Pictures of the final top, the whole layout and its clock nets alone
(``make top-image FLOW_VARIANT=shallow TOP_IMAGE_STAGE=6_final`` and
``make doc-images-shallow``; redrawn from the sixth run's final layout):

.. image:: ../doc/images/top_shallow.png
   :width: 500
   :alt: the final top of the sixth run

.. image:: ../doc/images/top_shallow_clock.png
   :width: 500
   :alt: the clock nets of the sixth run's top

Hold cells, fourth run
~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_census --top-stage 6_final``:

================  =====================  =====================  =====================
class             release 1.0 (clocked)  third run (shallow)    fourth run (shallow)
================  =====================  =====================  =====================
inside a group    3,953                  3,085                  3,941
between groups    351                    453                    404
into partitions   2                      82                     53
ports             1,238                  1,359                  1,377
test modes        145                    146                    128
all               5,689                  5,125                  5,903
top cells         35,452                 34,366                 35,356
clock tree cells  1,267                  814                    1,012
================  =====================  =====================  =====================

Inside a group 3,904 of the 3,941 cells sit on scan-in pins (median skew
of their paths 21.2 ps at FF); the tree step's repair placed 815 cells
against the third run's 60, and global route 476.

``scripts/hold_margin --top-variant shallow`` on this layout: of the
8,941 func endpoints under 30 ps at FF on the global route's estimate,
the detailed-routed database (before the ECO stage) reads them at a
median of -0.2 ps, 1st percentile -6.7 ps and worst -13.4 ps against the
estimate (10 below -10 ps), and sign-off at -0.1, -9.1 and -15.2 ps (59
below -10 ps; third run 12). The one sign-off miss is the worst of them,
``g_region[0].u_command_data/out[3]/SI``: +11.4 ps on the estimate,
-3.7 ps at sign-off. The ECO stage's clock sizing and its reroute thus
moved hold by more than its 3 ps margin covers.

What the fourth run decided: splitting the aligner gates' flops and
giving each larger gate a chain of its own brought three groups under
the skew target and the top's clock pins under the transition target,
which sign-off's clocks check confirms. The routed ECO stage's clock
sizing, timed as sign-off times, found what the flow's timing cannot see,
but its changes came after the chains were set and moved group 3's banks
and group 0's port registers. Next attempt, from these causes: the tie
cells with their gates (committed); each gate driving one buffer beside
it, so that no gate output runs to parts 30 um away and the ECO stage
need not resize gates; no split of a buffer that a gate drives; and a
hold pass after the ECO stage's reroute, or a larger ECO margin.

Fifth run
---------

From the same placed database, at commit 3bd7287 (8 threads):
``make FLOW_VARIANT=shallow top-cts``, the flow's global route, ``make
FLOW_VARIANT=shallow top-route top-eco top-finish``. Changes, each from a
cause read on the fourth run:

* Each gate of the spine outside test control drives its loads through
  one ``BUFx24`` beside it (``TOP_GATE_OUTPUT``): the 128 split aligner
  gates their parts, and the nine larger gates their trees, which the
  tree builder builds below the buffer. A gate then drives only the short
  net into its buffer, so the routed ECO stage need not resize gates
  after the chain balance (fourth run: 44 gates resized there, and the
  stronger bank gates left group 3's banks 21.7 ps early). The flow's
  timing, which passes no transition through a gate's clock arc, also
  misjudges only that short net.
* A tree-builder buffer whose loads spread over more than 100 um (half
  the perimeter of their box, the buffer included) is split like one
  with more than 10 clock buffers (``TOP_CTS_SPLIT_SPAN``), in passes
  until none qualifies. The root of group 0's region-0 tree spread over
  124.6 um only after its own loads had split; a first try of this run,
  in one pass, left it whole, and was stopped after the tree step.
* The routed ECO stage splits only a leaf buffer whose loads are all
  registers. Its split of that root on the fourth run moved the root
  46 um after the balance, took the port-path registers from 18.5 to
  30.7 ps at SS, and its hold repair timed the moved nets on their old
  wires: the one sign-off hold miss (-3.7 ps) lay below that root.
* The spine chains aim 7 ps (SS) and 5 ps (FF) after the partitions'
  mean, against 15 and 10 ps: sign-off's clock report put the spine
  registers' mean 7.9 and 5.2 ps after the partitions' on the fourth
  run, and flat timing, whose reference register is near the mean of
  all registers (mostly the partitions'), read the output paths 11.4 ps
  worse than the top alone.
* The routed ECO stage's hold and setup sessions read the libraries
  with the gates' clock arcs unconditional (``ECO_OPEN_GATES``,
  flow/top/open_gates.tcl), as its clock session already did, and give
  the output ports of core_clk 12 ps more setup than the others
  (``ECO_OUTPUT_MARGIN``): the fourth run's ``eq_tdata[17]`` passed
  sign-off by 0.1 ps and missed by 11.4 ps flat. On the fourth run's
  routed database, with its clock swaps but without the root split,
  the stage so read asked for 441 delay cells (a trial, stopped there),
  so its limit rose from 300 to 500 cells.
* Tie cells move with their gates (``bring_ties``, committed after the
  fourth run).

A first start of the tree step was stopped because the one-pass split
left the root whole; a second stopped in the test modes' hold step,
whose script was edited while it ran. The tree step was then run again
from the same tree database (``make top-hold ECO_SOURCE=4_cts``).

Tree step and global route. The tree step built 137 gate buffers, split
9 branches (one in a second pass: the root of group 0's region-0 tree)
and trimmed 23 chains. Its repair's closing line read 1,158 hold buffers
(fourth run: 815; see the sixth run for what that line counts) and the
test modes' stage placed 494 delay cells (461). The partition
chains took four stages in the first balance round (fourth run: one):
the balance read the partitions' mean register arrival at 585 to 598 ps
at SS, against 526 to 539 ps on the fourth run. Global route: no
overflow, 634,557 um, setup -0.2 ps and hold -2.9 ps on the estimate
(``eq_tready`` to ``u_output_aligner/bank_valid[1]``), 500 hold buffers.
Detailed route: 0 violations (11:34 to 12:55 UTC).

Clock report on the detailed router's database (``--signoff-top
/nonexistent``, extracted by the report, 13:02 to 13:30 UTC), against the
fourth run's detailed-routed database:

==============================================  ======  =======  =============  =============
target                                          corner  limit    fourth run     fifth run
==============================================  ======  =======  =============  =============
core_clk at the partition clock pins            SS      250 ps   273.6 ps       342.8 ps
mean register arrival                           SS      600 ps   -              533.7 ps
port-path registers from that mean              SS      20 ps    18.5 ps        24.0 ps
port-path registers from that mean              FF      20 ps    12.1 ps        15.5 ps
skew inside a group (worst group), func         TT      40 ps    45.6 ps        39.9 ps
skew inside a group (worst group), test modes   TT      40 ps    -              43.6 ps
capture group means apart                       SS      20 ps    7.8 ps         9.2 ps
capture group means apart                       FF      20 ps    7.0 ps         4.8 ps
clock-pin slew, the top's pins                  TT      60 ps    98.3 ps        98.7 ps
==============================================  ======  =======  =============  =============

The top's worst pin is ``gate_drive_out_136/A``, the input of the
aligned-word gate's new buffer. The tree builder takes the driver of
each net that it builds as that tree's root and moves it to the tree's
centre: every one of the nine larger gates' ``BUFx24`` stood 12 to 51 um
from its gate after the tree step (the aligned-word gate 51 um), so
each ``ICGx1`` drove that wire, up to 98.7 ps at TT. Their registers
arrived late by that gate's slow edge, the balance lifted every other
chain to them, and the partition chains grew by three stages: hence the
342.8 ps at the partition pins.

ECO stage: **failed**. The clock session at TT found 11 clock cells over
54 ps and made six of the larger gates stronger (``ICGx1`` to ``ICGx2``,
the aligned-word gate to ``ICGx3``). The hold session, with the gates'
arcs unconditional, read setup -11.6 ps and hold -8.4 ps before those
swaps and hold -16.9 ps after them; after the setup repair (29 cells,
the output aligner's read slices and output buffers to SLVT for the
tighter output budgets) it read hold -46.0 ps, and asked for 1,023 delay
cells on 618 pins, over the limit of 500, so the stage stopped
(13:05 UTC). A copy of the stage on the same database, run to its
report, shows the cause: ``u_output_aligner/aligned_beat[91]`` to
``g_bank[0].word[88]/SI``, where the aligned-word gate at ``ICGx3``
clocks its registers at 423.6 ps at SS and the bank gate, still
``ICGx1`` behind 77.6 ps of slew, clocks the bank at 573.7 ps. A gate
resized after the balance moves its registers by up to the whole slow
edge that it had. The run stops here.

What the fifth run decided: the gate's own buffer works only where it
stays beside the gate. Sixth attempt, from these causes: each larger
gate moves beside its buffer after the tree builder, before the
balance, with its ties; the chains of one spine region share one path
from the group root to a feed buffer at their starts' centre, since
group 3's root, driving three parallel wires of about 50 um toward
region 2, read 60.6 ps at TT in the ECO stage's clock session (fourth
run: under 54 ps with the same loads); and a repeater halfway between
the test trunk's quarter buffer and each group gate, since the west
quarter read 61.1 ps at TT at the two gates 70 um either side (fourth
run 59.8 ps).

Sixth run
---------

From the same placed database, at commit 7ecc854 (8 threads), in a
build folder of its own: ``make FLOW_VARIANT=shallow TOP_WORK=...
top-cts``, the flow's global route, ``top-route``, ``top-eco`` and
``top-finish``. Changes from the fifth run's causes:

* After the tree builder and before the balance, each of the nine larger
  gates moves beside its ``BUFx24``, with its tie cells (post_cts.tcl).
  On the tree database each stands within one row of its buffer.
* The chains of one spine region share one path from the group root to
  an SLVT ``BUFx24`` feed at the centre of their starts
  (``TOP_REGION_FEED``): group 0's regions 0, 1 and 2 (5, 2 and 2
  chains) and group 3's regions 3 and 2 (4 and 3 chains). Group 3's root
  now drives its partition chain and two feeds, where it drove eight
  loads, three of them wires of about 50 um.
* A repeater halfway between each test-trunk quarter buffer and its two
  group gates (``TOP_TEST_TAP_REPEAT``).

Tree step (13:07 to 13:15 UTC): 9 branches split (one in the second
pass), 9 gates moved beside their buffers, 22 chains trimmed. The
partition chains took two stages in the first balance round (fourth run
one, fifth four), and the balance read the partitions' mean register
arrival at 538 to 543 ps at SS (fourth run 526 to 539). The stage's hold
repair ended at +6.2 ps against its 10 ps margin, and the test modes'
stage placed 440 delay cells on 374 pins. Global route (13:15 to 13:26
UTC): no overflow, 632,692 um, setup -0.5 ps and hold +6.5 ps on the
estimate.

Hold census of the tree database (``--top-stage 4_cts``, pin loads only):

================  ===========  ===========  ===========  ===========
class             first run    second run   third run    sixth run
================  ===========  ===========  ===========  ===========
inside a group    2,627        2,294        2,608        3,083
between groups    386          349          339          273
into partitions   0            0            8            3
ports             1,349        1,349        1,356        1,198
test modes        121          121          139          129
all               4,483        4,113        4,450        4,686
================  ===========  ===========  ===========  ===========

Inside a group 3,073 of the 3,083 sit on scan-in pins. The flow's 4,246
hold cells in this database come from the tree step's repair (the placed
database holds 2): the repair's closing line (``RSZ-0032``, 19 here)
counts only its last pass, and so do the 815 and 1,158 hold buffers
quoted above for the fourth and fifth runs' tree steps. The worst
path is in the output aligner, ``aligned_beat`` to the queue entries'
scan inputs (37.1 ps of skew at FF between the aligned word's tree and
the entries' parts).

Detailed route: 0 violations (13:30 to 14:51 UTC). Clock report on the
detailed router's database (``--signoff-top /nonexistent``, 14:52 to
15:04 UTC), against the fourth and fifth runs at the same stage:

==============================================  ======  =======  ==========  ==========  ==========
target                                          corner  limit    fourth run  fifth run   sixth run
==============================================  ======  =======  ==========  ==========  ==========
core_clk at the partition clock pins            SS      250 ps   273.6 ps    342.8 ps    289.1 ps
mean register arrival                           SS      600 ps   -           533.7 ps    484.3 ps
port-path registers from that mean              SS      20 ps    18.5 ps     24.0 ps     13.8 ps
port-path registers from that mean              FF      20 ps    12.1 ps     15.5 ps     10.7 ps
skew inside a group (worst group), func         TT      40 ps    45.6 ps     39.9 ps     43.6 ps
skew inside a group (worst group), test modes   TT      40 ps    -           43.6 ps     43.6 ps
capture group means apart                       SS      20 ps    7.8 ps      9.2 ps      8.6 ps
capture group means apart                       FF      20 ps    7.0 ps      4.8 ps      4.5 ps
clock-pin slew, the top's pins                  TT      60 ps    98.3 ps     98.7 ps     56.4 ps
==============================================  ======  =======  ==========  ==========  ==========

The report passes with three rows of signoff/pending open (partition
pins, skew, the partition's leaf slew) and names the port-path and
capture-mean rows as met. Skew per group at TT in func is 43.6, 35.9,
37.7 and 39.3 ps, and in the test modes 43.6, 40.7, 37.7 and 39.3 ps:
group 3 meets the target for the first time. Group 0's late end is
partition 0's own registers (399.2 ps, the partition's tree), its early
end the spine's output-aligner stream 0 registers (355.6 ps). The
partition pins carry two partition chain stages (fourth run one), set
by group 3's aligner branches, which are one buffer deeper. The top's
worst clock pin is ``clkbuf_leaf_18_clock_spine_3_3_chain_0_net/A``.

ECO stage (from 14:51 UTC): the clock session at TT found one clock
cell over 54 ps (``clkbuf_1_0__f_clock_spine_3_3_chain_0_net``, 56.3 ps,
made ``BUFx24``, 54.8 ps after), against 49 on the fourth run and 11 on
the fifth, and no gate. Hold before the stage, with the gates' arcs
unconditional: +3.7 ps in shift and -0.1 ps in capture (8 endpoints),
-0.7 ps in func, and setup -10.2 ps. With the output budgets of core_clk
12 ps tighter, setup read -22.2 ps; 23 cells resized for setup and slew
brought it to +19.0 ps, and left hold at -18.4 ps. The stage then put
71 delay cells on 67 pins (fourth run 81) and routed every signal net
again.
The reroute ended with 0 violations, and the stage's own timing after it
read setup +11.0 ps and hold -1.0 ps with both corners and the gates'
arcs unconditional (15:57 UTC). Finish and GDS followed (16:00).

Final layout (``6_final``, the flow's netlist and extraction; not yet
through ``signoff run``). Clock report (``--signoff-top /nonexistent``,
16:00 to 16:11 UTC):

==============================================  ======  =======  =============  =============
target                                          corner  limit    fourth run     sixth run
==============================================  ======  =======  =============  =============
core_clk at the partition clock pins            SS      250 ps   273.9 ps       288.6 ps
mean register arrival                           SS      600 ps   469.0 ps       483.6 ps
port-path registers from that mean              SS      20 ps    30.7 ps        15.7 ps
port-path registers from that mean              FF      20 ps    20.1 ps        11.7 ps
skew inside a group (worst group), func         TT      40 ps    48.5 ps        43.4 ps
skew inside a group (worst group), test modes   TT      40 ps    48.5 ps        43.3 ps
capture group means apart                       SS      20 ps    5.1 ps         8.9 ps
capture group means apart                       FF      20 ps    4.6 ps         4.4 ps
clock-pin slew, the top's pins                  TT      60 ps    59.7 ps        58.4 ps
clock-pin slew, the partition's leaf buffers    TT      60 ps    64.2 ps        64.2 ps
==============================================  ======  =======  =============  =============

(The fourth run's column is from sign-off's netlist and parasitics.) The
report passes with three rows open. Skew at TT per group in func is
43.4, 35.8, 36.9 and 38.4 ps, and in the test modes 43.3, 40.6, 36.9
and 38.3 ps.

Hold census of the final database (``--top-stage 6_final``):

================  =====================  =====================  =====================
class             release 1.0 (clocked)  fourth run (shallow)   sixth run (shallow)
================  =====================  =====================  =====================
inside a group    3,953                  3,941                  3,438
between groups    351                    404                    373
into partitions   2                      53                     45
ports             1,238                  1,377                  1,197
test modes        145                    128                    129
all               5,689                  5,903                  5,182
top cells         35,452                 35,356                 34,765
================  =====================  =====================  =====================

Inside a group 3,416 of the 3,438 sit on scan-in pins. Pictures of the
sixth run's final top and its clock nets (``make top-image
FLOW_VARIANT=shallow TOP_IMAGE_STAGE=6_final`` and ``make
doc-images-shallow``) replace the fourth run's above.

Not yet run on this layout: ``signoff run``, the other own checks (flat
timing among them) and the hold margin study.
