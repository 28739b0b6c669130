signoff-9: all three from a clean checkout of 7f19cac
=====================================================

A clean clone of commit 7f19cac was built and signed off with ``make signoff
SIGNOFF_FLAGS=--record``: synthesis and layout of the released block, its
ECO round, both of its sign-off configurations and the project's checks on
both revisions, then synthesis and layout of the derivative, its sign-off,
the project's checks on it and its timing at 145.6 MHz. The run took
152 minutes, ended with status 0 and wrote ``runs/signoff.csv``, which
gained the derivative's rows.

Released block, unchanged
-------------------------

The clone rebuilt the released block's routed DEF with the same SHA-256 as in
signoff-7 (``413943c94352af28...``), so the layout scripts that now serve both
designs leave it as it was. The same sum was seen in the working tree after
each change of a shared script and after the RTL change of d40cd73, whose
synthesized netlist of the released block is byte for byte the old one::

    SIGNOFF PASS yapok_fht: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN yapok_fht_eco (not signed off): 28 passed; open: frozen; not applicable: lock, rebuilt, levels, faults, record
    eco changes: 0 of 33178 base instances (0.00%), at most 4%; the ECO's routed DEF is the base's byte for byte (SHA-256 413943c94352af28)

Every figure of both revisions equals signoff-7's (base: setup +0.669 ns
slow, hold +0.049 ns fast, 52.98%, IR 0.12%, 52.6 mW; ECO at 6.868 ns: setup
+0.394 ns slow, hold +0.049 ns fast, 54.7 mW), and ``runs/signoff.csv`` kept
their rows unchanged. The ECO revision's frozen item is still open as a
'tool:' row: tried again with the sign-off command 1.6d, it stops with
"frozen.start is the final layout itself". The project's checks passed on
both revisions (scan shift of 658 bits through each chain, no unknown
control output, no TopMetal2, 52.98%, ring margin, clock lead, floorplan and
scan, frozen SRAMs and grid).

Derivative
----------

::

    SIGNOFF PASS yapok_fht_dual: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed at 140 MHz. The clone built the same routed DEF as
dual-route-4 in the working tree (SHA-256 ``fcc64a0a5de74713...``), so the
layout figures equal dual-signoff-1's, and the bench of 7f19cac now passes
the mutant check.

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
DRC, LVS, router                 0 violations (DRC 3,173 s)
bench, RTL and final netlist     8 cycles a sample (worst channel), hop
                                 latency 2 cycles, 12 runs
coverage                         99.5% of lines, 98.9% of branches
mutants                          27 of 30 (90%), control 15 of 20 (75%)
===============================  ==========================================

The project's checks passed on it in the same call: the clock lead, the
floorplan and scan check (chains of 1,095 and 1,096 flops, and 92), scan
shift of 1,112 bits through each chain, no unknown control output, no
TopMetal2, utilization 52.76%, the ring margin and no router violation.
Timed at 145.6 MHz (``make timing-145``), no endpoint fails in the flow's
reading, with +0.568 ns on register paths and +0.701 ns on SRAM reads at the
slow corner (run record *dual-route-1*).

The derivative's ``--release`` run was not made: its limits have no outline
goal yet.
