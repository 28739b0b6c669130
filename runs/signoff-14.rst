signoff-14: release 1.4 of all four levels, from clean checkouts
================================================================

Three clean checkouts of commit 364197e ran the parts of ``make signoff``
side by side, each with ``SIGNOFF_FLAGS=--record``, five sign-off threads and
five layout threads, and the rows were merged into ``runs/signoff.csv``
afterwards (commit fc600f8):

* ``make sweep`` and ``make signoff-revisions``: the base's layout (stepping
  A0), the ECO round at 145.6 MHz, both sign-offs, the own checks and the
  load-gate proof and fault, in 84 minutes;
* ``make signoff-a1``: the base's layout again, the A1 stage, its sign-off,
  ``make a1-compare-test``, the own checks and the load-gate proof at A1's
  parameters, in 54 minutes;
* ``make signoff-derivative LEVEL=yapok_fht_dual``: the derivative's layout,
  its sign-off, the own checks, the timing at 145.6 MHz and the load-gate
  proof at two channels, in 80 minutes.

Each checkout synthesized its own levels from scratch; A1's netlist carries
0xA1 (``scripts/check_revision.py``), and the routed DEFs equal those of the
working builds of route-25 and dual-route-10 byte for byte (SHA-256
``d46283784990c786`` and ``5a89085d15c65eb2``). The ECO's limits gained their
power goal (43.7 mW) after this commit, so the ECO's sign-off ran again at
fc600f8 with the goal (below).

===============================  ================  ================  ================  ================
Figure                           yapok_fht base    yapok_fht ECO     yapok_fht A1      yapok_fht_dual
                                 (A0)
===============================  ================  ================  ================  ================
verdict                          SIGNOFF PASS      SIGNOFF OPEN      SIGNOFF PASS      SIGNOFF PASS
                                 (29 passed)       (frozen, tool)    (31 passed)       (29 passed)
period                           7.143 ns          6.868 ns          7.143 ns          7.143 ns
setup slack, slow                +0.663 ns         +0.388 ns         +0.667 ns         +0.522 ns
hold slack, fast                 +0.071 ns         +0.071 ns         +0.071 ns         +0.067 ns
power (workload, typical)        39.7 mW           41.2 mW           39.7 mW           72.7 mW
power goal                       at most 42.0 mW   at most 43.7 mW   at most 42.0 mW   at most 75.0 mW
  clock network                  7.7 mW            n/r               n/r               13.1 mW
  registers                      21.2 mW           n/r               n/r               38.8 mW
  combinational                  10.6 mW           n/r               n/r               20.2 mW
placed cells                     33,715            33,715            33,715            60,903
standard-cell area               563,701 um²       563,701 um²       563,701 um²       984,227 um²
utilization                      53.38%            53.38%            53.38%            52.86%
IR drop, worst rail              0.11%             0.12%             0.11%             0.11%
coverage, lines / branches       99.5% / 97.5%     99.5% / 97.5%     99.5% / 97.5%     99.4% / 98.2%
mutants caught, main / control   90% / 95%         90% / 95%         90% / 90%         93.3% / 85%
DRC violations                   0                 0                 0                 0
===============================  ================  ================  ================  ================

n/r: not read from that run. Release 1.3 (signoff-13): 52.7, 54.8, 52.7 and
94.2 mW. The base's power fell by 13.1 mW (25%) and the derivative's by
21.5 mW (23%). ``runs/power-base.txt`` and ``runs/power-dual.txt`` split both
by unit and group: the registers' internal power fell by 10.3 and 15.6 mW,
the clock network's by 3.0 and 5.6 mW, and the combinational power stayed
within 0.3 mW. The register file (−2.8 mW), the context parser (−2.0 mW), the
scheduler (−1.7 mW), the decimator (−1.6 mW) and the framer (−1.4 mW) gave
most of it in the base; the detector gave 0.35 mW, against 0.97 mW
estimated, since its gated groups are open half the cycles and their data
still toggle.

The A1 sign-off passed every check, its frozen table among them (base
layers, ports, pins, pin order, outline and clock tree held against A0's
routed DEF), with figures of 68 nets routed again, 0 cells moved or resized,
and 1 cell added and 1 removed. The netlists that the frozen check wrote
(``frozen/start.v`` and ``frozen/final.v`` in A1's sign-off folder) hold the
same 102,564 instances. ``spare_revision_0`` has no connection in the first
and drives net ``_03147_`` in the second, and
``u_reg_file.u_revision.g_bit[0].g_low.u_tie`` the reverse, so the figures
count cells that gain or lose their last connection: revision bit 0's tie
swap, and no cell is added or removed in the layout. A1's planted fault (A1
built from A0's RTL) failed the bench as it must, and ``make
a1-compare-test`` failed the metal-only check on a DEF with one spare moved.

The ECO round (eco-5, in ``make signoff-revisions``) found no endpoint under
its margins at 145.6 MHz (setup +0.307 ns, hold +0.072 ns in the flow's
reading, worst register path ``fall[31]`` of the detector), changed no
instance and was proved equal to the base netlist. ``scripts/eco_changes.py``
reports 0 of 33,715 instances changed, with the routed DEF the base's byte for
byte, and ``make eco-frozen`` found the SRAM places, grid and supply pins as
in the base. The sign-off's frozen check stops again with "frozen.start is
the final layout itself", which stays open with its 'tool:' reason.

Own checks, on all four layouts: scan shift through every chain (8 chains,
4,462 flops in the base, the ECO revision and A1, 7,497 in the derivative),
7 control outputs known from reset, no TopMetal2, utilization within 52.5 to
53.5%, no signal wire in the ring margin; on the base and the derivative also
the floorplan check and the clock check. ``make load-gate-proof`` passed for
all six units at the base's, A1's and the derivative's parameters, and ``make
load-gate-fault`` ended in a difference, as it must. The derivative meets
145.6 MHz with +0.150 ns in the flow's reading (register path ``cosine_b[30]``
of channel 0's mixer; release 1.3: +0.410 ns). The sweep fails on the 2 edges
of sweep-2 with the same figures, as listed.

Release runs
------------

The three checkouts were then brought to commit fc600f8 (the merged figures;
no stage's inputs changed, so no layout was built again), and ``make
release``'s three runs passed the release bars on the same layouts
(release-5): the base SIGNOFF PASS (30 passed), A1 SIGNOFF PASS (32 passed)
and the derivative SIGNOFF PASS (30 passed). The ECO's sign-off at fc600f8,
with its power goal, ended SIGNOFF OPEN on the frozen check alone (goals 5 of
5, 41.2 mW, setup +0.388 ns at 6.868 ns). ``make handoff`` then wrote the
views of all four in the same checkouts; each LEF of ``yapok_fht`` matches
release 1.0's pin table, and ``runs/handoff-1.4.txt`` lists every view's
SHA-256. The views themselves are not committed: the GDS, netlists and SPEF
may not be, and the rest carry the writing tool's stamp, so they are built
again by ``make handoff``.

Mutants
-------

The one-channel draws left 4 (a counter's bit 29), 15 (the register side's
core reset synchronizer without reset) and 25 (bit 3 of a mixer low product)
in the main draw, and 102 (``freq_loaded_q``) in the control draw, with A1's
control draw also leaving 92 (``hop_lane`` loaded in every cycle). Each is a
mutant of an earlier draw on the same line, with the cover that
``doc/verification.rst`` gives. The draw reached the new gate logic: mutants
24 and 31 (the detector's reference and edge enables) and 97 (the
scheduler's list enable) were caught by ``hop_lanes``, and 103 (the
scheduler's hold-open in reset stuck at 0) was proved equal to the RTL,
since silicon clears those registers without a clock.

The two-channel draw left 4 (a bank's ``A_REN`` stuck at 1, as in release
1.0), 6 (the detector's ``minimum_ok`` inverted) and, in the control draw,
96 (the detector's ``delivery_count`` without reset), 99 (the channel gate's
four-cycle rule stuck true) and 103 (the scheduler's ``dwell_end_q`` loaded on
the wrong edge of a hop). Their analysis is in ``doc/verification.rst``.
