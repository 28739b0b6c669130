signoff-5: the frozen outline and the clock roots, before the ring margin fix
=============================================================================

Route-13 (runs record *route-6*) was signed off whole from the working tree,
with ``make signoff``, while the ring margin fix was being written::

    SIGNOFF FAIL yapok_fht (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the design passed: slack in both modes at every corner,
clocks, electrical rules, crossings, constraints, equivalence, the RTL match,
gate simulation, coverage, mutants, routing, antennas, the grid, IR drop,
power, DRC (2,462 s) and LVS, and the outline goal. Only ``record`` failed,
because the figures moved far from those that signoff-4 recorded::

    fail die_area_um2: 1.8846e+06, recorded as 1.934e+06 (within 3.87e+04)
    fail hold_slack_ns: 0.065374, recorded as -0.42116 (within 0.143)
    fail setup_slack_ns: 0.77475, recorded as 0.28051 (within 0.143)

==========================  ============  ============  ============
Slack (ns)                  slow          typical       fast
==========================  ============  ============  ============
setup, func                 +0.775        +1.427        +1.727
hold, func                  +0.160        +0.102        +0.065
setup, shift                +1.026        +3.435        +4.734
hold, shift                 +0.160        +0.102        +0.065
==========================  ============  ============  ============

Against signoff-4: slow setup +0.281 to +0.775 ns, shift hold −0.421 to
+0.160 ns, die 1,934,031 to 1,884,556 um². Placed cells 33,128, cell area
557,899 um² (53.1% with the macros), clock latency 2.16 ns, clock skew
0.491 ns, port skew 0.446 ns (limit 0.5 with macros), clock slew 147 ps at
the typical corner (limit 150), IR drop 0.12%, power 52.6 mW.

The clock slew sits 3 ps under its limit, on the root chains and the long
taps. It passes, and the clock tree is frozen from here, so the ECO must not
load a clock net.

The project's checks in the same call ran after the flow had been rebuilt
with the ring margin's routing obstructions (route-14), because ``make
signoff`` rebuilds the layout before the own checks. On route-14 they all
passed: scan shift through all 8 chains, unknowns after reset, no TopMetal2,
utilization 53.08%, the ring margin, the floorplan and scan check and the
clock check. Route-13 itself fails the ring margin check (109 wires), which
is why route-14 is the layout that goes on.
