signoff-7: both revisions from a clean checkout of d43cd54
===========================================================

A clean clone of commit d43cd54 was built and signed off with ``make signoff
SIGNOFF_FLAGS=--record``: synthesis, the base layout (route-16, the same DEF
as in the working tree), the ECO round (eco-1), both sign-off
configurations, and the project's checks on both revisions. The run wrote
``runs/signoff.csv``.

Base, 140 MHz
-------------

::

    SIGNOFF PASS yapok_fht: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed. ``lock`` is not applicable in a clone outside the
project's own folder, and ``record`` because the run recorded the figures.

==========================  ============  ============  ============
Slack (ns)                  slow          typical       fast
==========================  ============  ============  ============
setup, func                 +0.669        +1.461        +1.755
hold, func                  +0.128        +0.085        +0.049
setup, shift                +1.254        +3.531        +4.794
hold, shift                 +0.128        +0.085        +0.049
==========================  ============  ============  ============

===============================  ==========================================
Figure                           Value
===============================  ==========================================
die                              1,725.12 x 1,092.42 um, 1,884,556 um²
core                             1,684.80 x 1,054.62 um
placed cells                     33,178 (cell area 556,671 um²)
utilization                      52.98%
clock latency, skew, slew        2.03 ns, 0.461 ns, 107 ps (typical)
port skew                        0.420 ns (limit 0.5 with macros)
static IR drop                   1.41 mV, 0.12%
power                            52.6 mW (clock 11.4 mW)
wire length                      1,810,423 um, no TopMetal2
DRC, LVS, router                 0 violations (DRC 2,242 s)
bench, RTL and final netlist     8 cycles a sample, hop latency 2 cycles
coverage                         99.7% of lines, 98.5% of branches
mutants                          90% and 90% caught
===============================  ==========================================

The bench's figures come from the RTL run, and the gate-level runs of the
final netlist print the same (``FIGURE cycles_per_sample 8.000``, ``FIGURE
hop_latency_cycles 2``, workload run from three random starts and from
ones). Slow setup of +0.669 ns holds the plan's 0.3 ns floor for register
paths, and the base's setup at 145.6 MHz is measured in run record *eco-1*.

ECO revision, 145.6 MHz
-----------------------

::

    ERROR frozen       0 of 1 items passed, 17 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL yapok_fht_eco (not signed off): 28 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults, record

Every other check passed at 145.6 MHz. The round changed no instance (run
record *eco-1*), so the ECO revision's routed DEF is the base's byte for
byte, and the frozen check stops rather than compare a layout with itself.
That item stands in ``signoff/pending`` with a reason that starts with
'tool:', and the project's scripts stand in for it: ``make eco-frozen``
passed (5 macros, 39,218 grid shapes and vias and 49 supply pin shapes as in
the base), and ``scripts/eco_changes.py`` as it stands now (commit e42c509)
counts the change on this run's files::

    eco changes: 0 of 33178 base instances (0.00%), at most 4%; the ECO's routed DEF is the base's byte for byte (SHA-256 413943c94352af28)

The version of that script in d43cd54 still required the frozen figures and
failed, which is what ended ``make signoff`` with status 2 here. The new
version fails where the frozen figures are missing and the two DEFs differ.

==========================  ============  ============  ============
Slack (ns), 6.868132 ns     slow          typical       fast
==========================  ============  ============  ============
setup, func                 +0.394        +1.364        +1.659
hold, func                  +0.128        +0.085        +0.049
setup, shift                +1.254        +3.530        +4.794
hold, shift                 +0.128        +0.085        +0.049
==========================  ============  ============  ============

Static IR drop 1.46 mV (0.12%), power 54.7 mW at the workload, clock slew
107 ps, port skew 0.420 ns, DRC and LVS clean. The bench ran at 6.868 ns on
the RTL and on the final netlist (8 cycles a sample, hop latency 2 cycles).

Project checks
--------------

In the same call, on both revisions: scan shift through all 8 chains (658
bits through each, three passes), no unknown control output after reset,
no TopMetal2, utilization 52.98%, no signal wire along the ring margin, and
on the base the clock check (every SRAM clock pin 0.62 to 0.66 ns ahead), the
floorplan and scan check, and no router violation. ``make own-checks-test``
(commit 6131d97) fails every bad input and passes every near miss.

Release run of the base
-----------------------

With the base's figures committed (commit 75d968e), a clean clone ran
``signoff run signoff/yapok_fht.toml --release``::

    PASS  drc          3 of 3 items passed, 876 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS yapok_fht: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The ECO revision's release run was not made, since its frozen item is open
and a release allows nothing open.
