signoff-13: release 1.3 of all four levels, from clean checkouts
=================================================================

Three clean checkouts of commit 8b06630 ran the parts of ``make signoff``
side by side, each with ``SIGNOFF_FLAGS=--record``, five sign-off threads and
five layout threads, so that no two recording runs wrote
``runs/signoff.csv`` at once; the rows were merged afterwards:

* ``make signoff-revisions`` and ``make sweep``: the base's layout (stepping
  A0), the ECO round at 145.6 MHz, both sign-offs and the own checks, in 77
  minutes;
* ``make signoff-a1``: the base's layout again, the A1 stage, its sign-off,
  ``make a1-compare-test`` and the own checks on A1, in 44 minutes;
* ``make signoff-derivative LEVEL=yapok_fht_dual``: the derivative's layout,
  its sign-off, the own checks and the timing at 145.6 MHz, in 69 minutes.

A1's first sign-off failed its fault check: the planted copy built from A0's
RTL failed the bench in the ``registers`` run (``FE_LATENCY`` read 0xA5 where
59 was due), and the fault named only the ``late_latency`` run, which the
report did not reach. The fault now names the bench as a whole (commit
290ce6e), and ``make signoff-a1`` ran again in the same checkout at that
commit: every stage's inputs had the same content, so only the sign-off and
the checks ran (37 minutes). All routed DEFs equal those of the working
builds of route-21, dual-route-8 and a1-1 (SHA-256 ``0323d38d9fa62160``,
``2d8613f013fd51e1`` and ``5af4f80d7bea8e71``).

A1's sign-off here is not what a clean ``make signoff`` of this commit gives.
The A1 stage starts ``make synth LEVEL=yapok_fht_a1`` from the A0 build, which
exported its own, empty list of defines, so the nested synthesis built A0's
netlist. This checkout's ``build/yapok_fht_a1/synth`` still held A1's netlist
from an earlier synthesis, and the synthesis stamp did not record the defines,
so it was kept and the run passed. A clean ``make signoff`` of f762dc7 failed
A1 on ``gatesim`` (the netlist read ``REVISION`` 0xA0 and stored
``FE_LATENCY`` unclamped in the runs ``registers``, ``resets`` and
``late_latency``) and on ``equiv`` (9 of 4,460 registers, the ``fe_latency``
bits, differ between the A1 layout and the synthesized netlist). The A1
layout was right, since ``make a1`` proves it equal to the A1 RTL and
different from the A0 RTL; the fix (commit fb16846) gives each level its own
defines and checks the netlist's revision code.

The placed-cell figures are the sign-off's: 34,336 in the base, the ECO
revision and A1, and 61,365 in the derivative. The README's table gave the
derivative 61,328 under this run's name, which is the flow's own count of its
working build; the two counts differ in what they include, which was not
looked into, and the table now gives the sign-off's figure.

===============================  ================  ================  ================  ================
Figure                           yapok_fht base    yapok_fht ECO     yapok_fht A1      yapok_fht_dual
                                 (A0)
===============================  ================  ================  ================  ================
verdict                          SIGNOFF PASS      SIGNOFF OPEN      SIGNOFF PASS      SIGNOFF PASS
                                 (29 passed)       (frozen, tool)    (31 passed)       (29 passed)
period                           7.143 ns          6.868 ns          7.143 ns          7.143 ns
setup slack, slow                +0.821 ns         +0.547 ns         +0.822 ns         +0.765 ns
hold slack, fast                 +0.068 ns         +0.068 ns         +0.068 ns         +0.044 ns
standard-cell area               563,286 um²       563,286 um²       563,286 um²       991,350 um²
utilization (own check)          53.35%            53.35%            53.35%            53.12%
IR drop, worst rail              0.11%             0.12%             0.11%             0.11%
power (workload)                 52.7 mW           54.8 mW           52.7 mW           94.2 mW
bench offset error, largest      5 samples         5 samples         5 samples         6 samples
coverage, lines / branches       99.5% / 98.3%     99.5% / 98.3%     99.5% / 98.3%     99.4% / 99.1%
mutants caught, main / control   86.7% / 90%       86.7% / 90%       86.7% / 90%       93.3% / 95%
DRC violations                   0                 0                 0                 0
===============================  ================  ================  ================  ================

The base's setup slack rose from +0.489 ns (signoff-12, a front-end port
path) to +0.821 ns, with the repair aimed at 0.35 ns and the framer in the
new strip east of the hop table. Its standard-cell area grew by 2,667 um²
with 3,919 um² of spares in it, and its power fell by 0.3 mW.

The ECO round (eco-4, in ``make signoff-revisions``) found no endpoint under
its margins at 145.6 MHz (setup +0.462 ns, hold +0.083 ns in the flow's
reading; worst register path ``due_q`` of the scheduler) and changed no
instance; its netlist was proved equal to the base's. The sign-off's frozen
check stops again with "frozen.start is the final layout itself", and
``scripts/eco_changes.py`` reports 0 of 34,336 instances changed, with the
routed DEF the base's byte for byte. ``make eco-frozen`` found the SRAM places,
grid and supply pins as in the base.

A1's sign-off passed every check, its frozen table among them: base layers
(every cell's master and place, fill included), ports, pins, pin order,
outline and clock tree held against A0's routed DEF. Its figures count 43
nets routed again, 0 cells moved or resized, and one cell added and one
removed; we read the last two as the netlist's view of revision bit 0, whose
tie-low cell now drives nothing and whose tie-high partner joins the read
multiplexer, but have not confirmed it in the command's report. The planted
fault (A1 built from A0's RTL) failed the bench as it must. The equivalence
check proved the A1 layout's netlist equal to the A1 RTL's synthesized
netlist. ``make a1-compare-test`` failed the metal-only check on a DEF with
``spare_0_a21oi_1_0`` moved by one site, as it must.

Own checks, on all four layouts: scan shift through every chain (8 chains,
4,458 flops in the base, the ECO revision and A1, 7,493 in the derivative,
the spare flops counted apart), 7 control outputs known from reset, no
TopMetal2, utilization within 52.5 to 53.5%, no signal wire in the ring
margin; on the base and the derivative also the floorplan check and the
clock check. The derivative meets 145.6 MHz with +0.410 ns and +0.049 ns of
hold in the flow's reading. The sweep fails on the 2 edges of sweep-2 with
the same figures (the detector is unchanged), as listed.

Release runs
------------

After the rows were merged and committed (35132fe), each checkout took that
commit and ran its part of ``make release``: ``signoff run ... --release`` on
the layouts above, side by side with five threads each. All three passed with
the release bars and the recorded figures: the base SIGNOFF PASS (30 passed,
19 minutes), A1 SIGNOFF PASS (32 passed, 20 minutes) and the derivative
SIGNOFF PASS (30 passed, 29 minutes). The lock was compared in each. ``make
handoff`` then wrote the views of all four in the same checkouts, and found
the abstracts of the base, the ECO revision and A1 equal to release 1.0's pin
table.
