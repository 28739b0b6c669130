dual-signoff-1: first whole sign-off of the derivative
======================================================

The derivative's layout dual-route-4 (commit 3870cc0) was signed off in a
copy of that commit with the routed files beside it, with
``signoff run signoff/yapok_fht_dual.toml`` and eight threads. The run took
69 minutes, nearly all of it in the decks (4,117 s), while two other sign-off
runs shared the machine::

    FAIL  mutants      1 of 2 items passed, 1080 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4117 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for yapok_fht_dual: run once with --record, and commit it
    SIGNOFF FAIL yapok_fht_dual (not signed off): 27 passed; failed: mutants, record; not applicable: lock, frozen, rebuilt, levels, faults

Every layout, timing, electrical, power and decks check passed at 140 MHz.
``record`` fails on a first run by design, and a recorded run follows.

==========================  ============  ============  ============
Slack (ns)                  slow          typical       fast
==========================  ============  ============  ============
setup, func                 +0.889        +1.487        +1.758
hold, func                  +0.090        +0.070        +0.046
setup, shift                +1.113        +3.450        +4.720
hold, shift                 +0.090        +0.070        +0.046
==========================  ============  ============  ============

===============================  ==========================================
Figure                           Value
===============================  ==========================================
die                              2,151.36 x 1,353.24 um, 2,911,306 um²
placed cells                     60,009 (cell area 981,492 um²)
utilization                      52.76%
size count                       49,291 of the 100,000 in the limits
clock latency, skew, slew        2.52 ns, 0.428 ns, 72 ps
port skew                        0.364 ns
static IR drop                   1.52 mV, 0.13%
power                            94.2 mW (clock 19.4 mW)
wire length                      3,232,589 um, no TopMetal2
DRC, LVS, router                 0 violations
bench, RTL and final netlist     8 cycles a sample, hop latency 2 cycles
coverage                         99.5% of lines, 98.9% of branches
mutants                          23 of 30 (76.7%), control 15 of 20
===============================  ==========================================

The flow read slow setup 45 ps worse than sign-off here (+0.843 against
+0.889 ns) and fast hold 3 ps better (+0.049 against +0.046 ns), the same
sense as on the released block.

Mutants. The run used the testbench of commit 3870cc0, with eleven runs. Its
survivors in the main draw were 3, 9, 10, 11, 16, 22 and 24. The bench then
gained three checks and a twelfth run, ``gain_jump`` (commit 8a5705e), which
catch 9, 11, 22 and 24, and the same check then caught 27 of 30 in the main
draw (*Yapok-FHT verification*, section Mutants at two channels). The
remaining survivors 3, 10 and 16 change nothing that the specification
defines at the ports.
