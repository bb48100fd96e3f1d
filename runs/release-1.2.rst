release-1.2
===========

Both levels of release 1.2 built anew from the RTL in the work tree of
commit ab0ba6a, with build/ empty, by the targets that ``make signoff``
runs, one after the other: ``make signoff-partition-build``, ``make
handoff-views``, then ``make signoff-partition-run`` beside ``make top
FLOW_VARIANT=shallow``. Flows on 8 threads, the partition's sign-off on 6.
Other runs shared the machine (the testbench's functional checks on 4
threads during the partition's routing), so the times are upper bounds.

The RTL differs from release 1.1 in three places: the slot-start
configuration rule in ``core_registers``, ``fft_ingress`` and
``freshet_top``, the 13-bit saturation of pilot removal and CRS extraction
in ``ingest``, and the slot count wrapping from 9 to 0 in
``core_registers``. The top's flow also repairs hold in the load of the
test-control chain (``constraints/freshet_top_load.sdc``).

Partition
---------

Synthesis gave 40,550 cells (release 1.1: 40,353). The detailed router
took 48 min on 8 threads (release 1.1: 26.6 min), with 7,322 violations
after its first pass and none after the last. The views were written one
corner a session from ``6_final`` and copied to views/ (commit cfb33b1).
The LEF changed only in its threshold-layer obstructions, which end
0.09 um lower, and the Liberty arcs moved with the new placement.

``signoff run signoff/freshet_partition.toml -D variant=clocked -j 6
--record`` (build/signoff/freshet_partition)::

  PASS  rebuilt      4 of 4 items passed, 0 s
  PASS  slack        54 of 54 items passed, 382 s
  PASS  bench        15 of 15 items passed, 1389 s
  SIGNOFF PASS freshet_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ==============  ==============
figure                                 release 1.1     release 1.2
=====================================  ==============  ==============
setup slack, func, SS                  +61.8 ps        +40.7 ps
hold slack, every mode and corner      +3.1 ps         +4.6 ps
power on the workload, TT              30.66 mW        30.64 mW
cell area                              5,458.5 um2     5,483.2 um2
wire                                   192,907 um      194,046 um
synthesized cells                      40,353          40,550
=====================================  ==============  ==============

The partition's ``signoff run --release`` on the same build
(build/signoff/partition_release, 3 threads) gave SIGNOFF PASS, 30 checks
passed, ``record`` included.

The own checks that read only the partition's layout or the RTL passed:
``make check-scan-shift-partition`` (16 of 16 chains, 315 to 316 flops)
and ``make check-pilots`` (config and slot_length, 0 of 569,856 pilots
differ in slot_length).

Top
---

``make top FLOW_VARIANT=shallow`` ran from 21:06 UTC. Synthesis took 1
min, the tree step 10 min with its hold repair, global routing 13 min with
no overflow (511,828 um of guides). The hold repair after the tree judged
the new load mode with the gates' arcs open and found one miss there,
``count[0]`` from ``scan_in[180]`` at -10.5 ps at FF, which it mended
with the others (205 pins, 254 cells). The detailed router took 1 h 46 min
on 8 threads (release 1.1's top: 72 min) and ended with 0 violations and
408,543 um of signal wire.

The routed ECO stage then read the routed database through extraction::

  worst slack max 9.7
  worst slack min -3.2
  hold_needs: 9 endpoint misses in capture
  hold_needs: 8 endpoint misses in shift
  hold_needs: 0 endpoint misses in load    (worst slack min 20.0)
  hold_eco: 196 output budgets of core_clk 12 ps tighter for setup
  hold_eco: 20 cells resized for setup and slew
  hold_eco: 121 pins get delay chains of 132 cells
  hold_eco: wires of all 34522 routed signal nets cleared for the detailed route

The stage, 1 h 24 min in, was still routing every signal net when
the run was stopped at 00:58 UTC, so the top has no final database, no
sign-off run and no own check on this layout yet. The load of the
test-control chain meets hold by 20.0 ps at FF on the routed database,
with the flow's extraction, before the ECO stage's delay cells.

Not run on the release 1.2 top: finish, ``signoff run`` of the top, flat
timing (with the load mode), clock report, IR budget, scan check, scan
shift, four-state, well taps, BIST on the netlist, the slot-start check
on the final netlist, ``make handoff``, ``make scan-map``, ``make
ir-report`` and the self-test's new load case. ``make signoff`` from a
clean checkout has not run on release 1.2.

CI's flow items on this tree pass: ``make test-flow-top`` (the top's
synthesized netlist, early sign-off) and ``make test-flow-partition``
(the partition through placement, floorplan check, early sign-off).
