partition-clocked
=================

The partition rebuilt from its floorplan with the clock pin moved and the
SRAMs given leaf buffers of their own. In run partition-base the
``core_clk`` pin was the first input of the south edge, at the south-west
corner, so every top trunk ended at a partition corner, and the SRAM clock
pins were hung on the nearest register leaf after the tree was built. Two
pilot-grid SRAMs in every copy then saw 99.5 ps of clock slew at TT
(run checks-final).

The pin now sits at the middle of the south edge (x = 64.56 um on M5), and
the tree builder roots the tree there. Each SRAM gets a ``BUFx12`` beside
its clock pin, fed from the net that feeds the nearest register leaf:

::

  u_covariance_store/u_cov0/u_macro clocked by u_covariance_store/u_cov0/u_macro_clock_leaf
      from clknet_6_63__leaf_core_clk, beside leaf clkbuf_leaf_161_core_clk
  u_pilot_grid/u_grid0/u_macro clocked by u_pilot_grid/u_grid0/u_macro_clock_leaf
      from clknet_6_40__leaf_core_clk, beside leaf clkbuf_leaf_114_core_clk

Mean register insertion from the clock pin, as the views write it (each
corner in a session of its own, with the routed parasitics):

=======  =========================  =========================
corner   partition-base             partition-clocked
=======  =========================  =========================
SS       209.0 ps (199.4 to 242.3)  193.1 ps (183.0 to 224.4)
TT       161.9 ps (153.7 to 189.8)  147.3 ps (139.6 to 174.6)
FF       134.2 ps (126.6 to 159.2)  120.8 ps (114.6 to 146.1)
=======  =========================  =========================

Route: 0 violations after 26.6 minutes of detailed routing on 8 threads.
A whole ``signoff run signoff/freshet_partition.toml -D variant=clocked``
(build/signoff/partition_clocked) passed every check of the design:

::

  SIGNOFF FAIL freshet_partition (not signed off): 28 passed; failed: record
    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio

The record check failed only because the locked limits now hold the die's
aspect ratio as a goal, which runs/signoff.csv did not yet have.

The top's n-well check then showed why the top reported 3,320 untapped
wells inside the partitions (runs/top-final): it counts only the top's own
tap master, ``TAPCELL_ASAP7_75t_R``, and the partition, whose first
threshold is LVT, was tapped with ``TAPCELL_ASAP7_75t_L``. With the
partition's taps swapped to the top's master in copies of both GDS, the
top's lvs check passed in full (7 of 7, build/signoff/lvs_tapprobe). The
partition now names that tap master and was rebuilt from its floorplan.
Its placement and tree came out identical (same instance locations), and
its LEF and Liberty byte for byte the same.

The whole run was repeated on the rebuilt partition with ``--record`` and
the views' ``[[rebuilt]]`` table (build/signoff/partition_clocked_rec):

::

  SIGNOFF PASS freshet_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record

=======================================  =================  =================
figure                                   partition-signoff  partition-clocked
=======================================  =================  =================
setup slack, func SS / TT / FF           +54.2 ps           +61.8 / +160.1 / +212.9 ps
hold slack, SS / TT / FF (every mode)    +3.6 ps (worst)    +14.4 / +10.9 / +3.1 ps
clock arrival at registers (SS)          240 ps             215.9 ps
clock skew, clock-pin slew (sign-off)    39 ps, 34.8 ps     41.4 ps, 15.7 ps
placed cells, utilisation                40,574, 57.7%      40,551, 57.7%
power on the workload (TT), of it SRAMs  30.6 mW, 14.1 mW   30.7 mW, 14.1 mW
static IR drop                           0.15%              0.148% (1.04 mV)
DRC, LVS, routing, gate-level sim        clean, 24 of 24    clean, 24 of 24
=======================================  =================  =================
