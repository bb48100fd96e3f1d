clock-baseline
==============

Release 1.0's top (flow variant ``clocked``, the flow of commit 737cc9d)
rebuilt from a clean build folder and measured with the extended clock
report and the hold-cell census before any change to its clock
distribution. The partition was read from its own whole sign-off run of
the same build (build/signoff/freshet_partition: sign-off's netlist and
SPEF at each corner). The top was read at its routed database
(``5_route.odb``), extracted by the report with the platform's rules,
while the routed ECO stage of ``make top`` was still running. That stage
touches no clock net, so the clock figures stand for the released layout;
the hold census of the final database adds that stage's cells.

::

  scripts/clock_report --partition-variant clocked --top-variant clocked --jobs 4
  scripts/hold_census --partition-variant clocked --top-variant clocked \
      --top-netlist <5_route netlist> --top-spef 5_3_fillcell_shift.spef
  scripts/hold_census ... --top-stage 4_cts

Clock targets
-------------

==============================================  ======  =======  =============================================
target (specification, Clock distribution)      corner  limit    release 1.0
==============================================  ======  =======  =============================================
core_clk at the partition clock pins            SS      250 ps   331.9 to 339.1 ps (``u_partition_6``)
mean register arrival, partitions included      SS      600 ps   532.5 ps (48,463 registers)
registers on port paths, from that mean         SS      20 ps    48.0 ps (``g_read[7].u_slice/out``, early)
registers on port paths, from that mean         FF      20 ps    29.6 ps
skew inside a group, func, shift and capture    TT      40 ps    37.0, 42.7, 65.0 and 107.8 ps (groups 2, 1,
                                                                 0, 3)
capture group means, from each other            SS      20 ps    24.7 ps (group 1 611.9, group 3 587.2 ps)
capture group means, from each other            FF      20 ps    15.5 ps
slew at every clock-tree pin                    TT      60 ps    64.2 ps, 32 of 18,163 network pins over
==============================================  ======  =======  =============================================

The report fails on seven of these. The 32 network pins over 60 ps are
four leaf-buffer inputs of the partition's own tree
(``clkbuf_leaf_100``, ``101``, ``110`` and ``111``, 60.9 to 64.2 ps) in
all eight copies. They were over already at the tree step, before any top
parasitics were read, so they belong to the released partition, which
this release keeps. The worst pin of the top's own trees is 58.6 ps
(``clkbuf_leaf_6_clock_spine_3_3_chain_0_net_regs/A``), and the worst
register clock pin 45.7 ps in func and 52.6 ps in the test modes (the
group ICGs). At SS the worst network pin reads 70.6 ps.

Port nets, not judged, since their far end is set by the driver outside
the block (``BUFx4`` in the constraints):

========  =====================  ================  ===============
port      far-end pin            slew at TT        net delay, SS
========  =====================  ================  ===============
core_clk  ``wire5613/A``         78.5 ps           41.3 ps
hclk      ``wire5614/A``         82.6 ps           43.3 ps
test_clk  ``clock_test_centre``  141.5 ps          59.8 ps
========  =====================  ================  ===============

``wire5613`` and ``wire5614`` are ``BUFx12f`` buffers that the tree
step's clock-net repair put at the far end of the two climbs, next to the
first buffers of the distribution, so they add a stage without
shortening the climb.

Stages from the ``core_clk`` port to ``u_partition_6``'s clock pin at SS
(cell delay plus the wire after it):

==============================  ===========  =================
stage                           cell         delay (ps)
==============================  ===========  =================
port net (climb)                BUFx4 port   41.3
``wire5613``                    BUFx12f SL   23.0 + 1.5
trunk centre                    BUFx24 SL    24.5 + 7.3
two trunk repeaters             BUFx24 SL    26.3 + 5.0, 23.9 + 8.4
quarter buffer                  BUFx24 SL    28.5 + 12.7
group mux, two NAND2x2          SL           7.1, 12.8
group root                      BUFx24 SL    25.7 + 1.7
three partition chain stages    BUFx12 L     26.4, 22.1, 28.8 + 11.4
==============================  ===========  =================

The balancing of run top-closure left three chain stages, not two, on
this rebuild. It ran on arrivals with the unbuffered ``scan_mode`` net,
whose slew of over 3 ns reaches the clock muxes (flow/top/case_nets.tcl),
and those arrivals put the partitions about 70 ps later than the routed
layout does.

Hold and delay cells
--------------------

Top cells by origin on the routed database (fillers and taps left out):

=================  ======  =========
origin             cells   area um2
=================  ======  =========
clock tree         1,267   274.4
hold, flow         5,052   368.3
hold, ECO stages   599     43.7
design repair      2,822   327.0
port buffers       955     83.9
scan network       469     101.8
logic              24,242  4,555.5
all                35,414  93,466.8 (the eight partitions included)
=================  ======  =========

Hold cells by class, each taken from the worst hold path through it at FF
(func, or the test modes where no func path passes), with the median and
worst of the clock latency below the deepest pin that launch and capture
share:

================  =====  =========  ========  =========  ==========  ==========
class             cells  endpoints  launch    capture    skew        added
                                    uncommon  uncommon   med / max   med / max
================  =====  =========  ========  =========  ==========  ==========
inside a group    3,950  3,244      84.8      123.1      42.5/114.6  31.2/144.8
between groups    315    572        269.4     323.8      68.8/101.0  39.2/69.8
into partitions   2      2          50.6      193.2      142.5       14.5
ports (inputs)    1,239  211        264.4     299.6      42.9/46.5   80.7/89.6
test modes        145    90         190.7     219.1      28.9/83.2   27.7/58.6
================  =====  =========  ========  =========  ==========  ==========

* Inside a group, 3,405 of the 3,950 cells sit on scan-in pins: chain
  links between registers of one group on different branches, mostly
  the output aligner's queue entries, whose gated branches lie up to
  115 ps apart. OpenSTA times the SI check in func although
  ``scan_enable`` is held low there, and the shift mode's slack on the
  same links is within 0.1 ps of func's, so shift needs them anyway.
* Between groups the paths share only ``clock_core_centre``. About
  270 ps of latency lies below it on each side at FF, so the 5% derates
  alone cost about 27 ps, with 10 ps of uncertainty and up to 100 ps of
  skew between group trees on top. The worst run from
  ``u_fft_ingress/head`` (group 0) into ``u_re_fanout``'s lanes 2 and 6
  (group 2).
* Into the partitions only two cells remain. A partition's own tree lies
  inside its view's arcs, so the partition's ports carry their own hold
  margin.
* Ports: every cell is on an ``fft_*`` input path (211 endpoints, about
  six cells each). With a zero minimum input delay the whole capture
  latency is uncommon, so the derates and the repair's margins set the
  need, about 80 ps a path.
* The test modes' cells serve scan-in pins and scan ports, below the
  group ICG's output.

The tree step alone, counted on ``4_cts`` without parasitics, gave 4,667
flow cells and 600 from the test modes' hold stage (3,568 inside a group,
314 between groups, 1,240 on ports, 145 in the test modes).
