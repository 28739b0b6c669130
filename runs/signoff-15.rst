signoff-15: release 1.5 of all five levels, from clean checkouts
================================================================

Four clean checkouts of commit 1fb5d37 ran the parts of ``make signoff``
side by side, each with ``SIGNOFF_FLAGS=--record`` and layout runs at the
flow's 8 threads, and the rows were merged into ``runs/signoff.csv``
afterwards:

* ``make -k sweep signoff-revisions``: the sweep, the base's layout (stepping
  A0), the ECO round at 145.6 MHz, both sign-offs, the own checks, the
  load-gate proof and fault, and the released check of the base's and ECO's
  files, in 119 minutes (4 sign-off threads; a first call without ``-k``
  stopped after the sweep's listed miss and was started again);
* ``make signoff-a1``: the base's layout again, the A1 stage, its sign-off,
  ``make a1-compare-test``, the own checks, the load-gate proof at A1's
  parameters and the released check of A1's files, in 93 minutes (3 threads);
* ``make signoff-derivative LEVEL=yapok_fht_dual``: the derivative's layout,
  its sign-off, the own checks, the timing at 145.6 MHz, the load-gate proof
  at two channels, the survivors' proofs and the released check of its files,
  in 123 minutes (4 threads);
* ``make signoff-fast LEVEL=yapok_fht_fast``: the grade's layout, its
  sign-off, the own checks, the load-gate proof at its parameters and
  defines, ``make fast-resets`` with its fault and ``make fall-proof``, in 76
  minutes (4 threads). ``make held-proof`` and ``make reset-rule-proof``
  joined this part after the commit and were run on the working tree at
  commit 5ca75f4 (both pass, 1 min 30 s).

Each checkout synthesized its own levels from scratch. The released check
passed in every part: the synthesized netlists, routed DEFs and layout
netlists of A0, the ECO revision, A1 and the derivative equal release 1.4's
(``runs/release-1.4.sha256``). ``make released-check-fault`` (a copy of
commit 5291c9e with the grade's define added to the base's design file)
failed on all three of the base's files, as it must:

.. code-block:: text

   build/synth/yapok_fht.v: FAILED
   build/flow/results/ihp-sg13g2/yapok_fht/base/6_final.def: FAILED
   build/flow/results/ihp-sg13g2/yapok_fht/base/6_final.v: FAILED
   released-check-fault: the base built with the grade's define fails the check

The grade
---------

The grade's routed DEF equals fast-4's byte for byte (SHA-256
``10513c9135c6392f``), so fast-4's sign-off run and this one agree in every
figure. SIGNOFF OPEN, 25 passed, open: bench, coverage, mutants, gatesim, all
on the ``resets`` run at the exact 4:1 clock ratio (``signoff/pending``,
record *fast-1*).

===================================  ================  ================
Figure                               yapok_fht_fast    yapok_fht A0
                                     160 MHz           140 MHz
===================================  ================  ================
setup slack, slow (sign-off)         +0.503 ns         +0.663 ns
hold slack, fast (sign-off)          +0.060 ns         +0.071 ns
register paths, slow (flow)          +0.487 ns         +0.582 ns
gate enables, slow (flow)            +1.754 ns         +1.966 ns
power at the workload                46.24 mW          39.7 mW
  registers                          24.54 mW          21.2 mW
  combinational                      12.56 mW          10.6 mW
  clock network                      8.88 mW           7.7 mW
standard cells (own count)           34,755            33,715
standard-cell area                   574,379 um²       563,701 um²
utilization                          52.97%            53.38%
die                                  1,744.80 x        1,725.12 x
                                     1,099.98 um       1,092.42 um
global-route overflow                3 tracks          8 tracks
IR drop, worst rail                  0.12%             0.11%
DRC violations                       0                 0
===================================  ================  ================

``runs/power-fast.txt`` splits the grade's power by unit and group. Scaled by
the clock, the base's 39.7 mW would be 45.4 mW at 160 MHz; the grade draws
0.9 mW more, about the 32 flops of ``fall_first``, the larger repair and the
deeper tree.

Clock tree, by ``scripts/clock_tree.py`` on the final netlists and the flow's
clock report, against the base of route-22:

==========================  ==============  ==============
Figure                      base 1.4        grade 1.5
                            (route-25)      (signoff-15)
==========================  ==============  ==============
clock gates                 23              23
core_clk tree buffers       793             816
clock pins behind a gate    3,606           3,638
cells from pin to sink      6 to 12         7 to 11
mean arrival, slow (ns)     1.828           1.939
spread, slow (ns)           0.389           0.481
mean arrival, fast (ns)     0.774           0.818
spread, fast (ns)           0.204           0.262
clock-pin slew, slow (ns)   0.126           0.180
clock-pin slew, fast (ns)   0.056           0.076
clock network power         7.7 mW          8.88 mW
                            (140 MHz)       (160 MHz)
==========================  ==============  ==============

The clock-pin slew is the highest at any register, SRAM or clock gate clock
pin, the same in both modes; the grade's is at the channel gate's clock pin,
which hangs with four buffers on a ``buf_2`` leaf, and the base's at a
front-end sample flop. The spread includes the front-end port flops, which
lead the mean by 0.31 to 0.42 ns at the slow corner by design. Every SRAM
clock pin leads its flops by 0.657 to 0.695 ns at the slow corner and 0.269
to 0.336 ns at the fast one (the project's clock check passes).

The own checks on the grade passed: scan shift through 8 chains (4,494 flops,
645 bits a chain in 3 passes), the four-state reset run (7 control outputs
known over 608 cycles), no TopMetal2, the ring margin, utilization 52.97%
within 52.5 to 53.5%, the floorplan check (16 spare groups with 352 cells, the
revision partners within 2.40 um of their ties), the clock check, and 0
violations left by the router. The load-gate proof at the grade's parameters
and defines found all six units equal, ``make fast-resets`` passed at 6.2 and
6.3 ns on RTL and netlist and hung at 6.25 ns as expected, its fault was
found, and ``make fall-proof`` passed with both controls failing.

The released levels
-------------------

The four released levels gave release 1.4's figures, since their layouts
are release 1.4's:

===============================  ================  ================  ================  ================
Figure                           yapok_fht base    yapok_fht ECO     yapok_fht A1      yapok_fht_dual
                                 (A0)
===============================  ================  ================  ================  ================
verdict                          SIGNOFF PASS      SIGNOFF OPEN      SIGNOFF PASS      SIGNOFF PASS
                                 (29 passed)       (frozen, tool)    (31 passed)       (29 passed)
setup slack, slow                +0.663 ns         +0.388 ns         +0.667 ns         +0.522 ns
hold slack, fast                 +0.071 ns         +0.071 ns         +0.071 ns         +0.066 ns
power (workload, typical)        39.7 mW           41.2 mW           39.7 mW           72.7 mW
standard-cell area               563,701 um²       563,701 um²       563,701 um²       984,227 um²
mutants caught, main / control   90% / 95%         as A0             90% / 90%         93.3% / 80%
DRC violations                   0                 0                 0                 0
===============================  ================  ================  ================  ================

The ECO round again changed no instance (``eco changes: 0 of 33715 base
instances``), so the ECO's frozen check stopped as before and stays in
``signoff/pending`` with its 'tool:' reason. The sweep repeated sweep-2's
figures (2 of 10,000 edges over 8 samples, worst 12) and is the only failure
of part one's ``make``, as listed. A1's control draw again kept mutants 92
and 102 (18 of 20), and A0's set 92 aside (19 of 20).

The derivative's draw changed, because the grade's lines in
``rtl/dwell_tracker.sv`` moved the detector's later lines and the draw picks
mutants by source line. Its main draw caught 28 of 30 as before (survivors 4
and 6, release 1.4's), and its control draw 16 of 20 (80%, bar 70%; signoff-14:
17 of 20). The survivors are 96, 99 and 103, release 1.4's with their proofs
(``make edge-gate-proof``, ``make gate-proof``, ``make starved-proof``, which
passed again in this part), and 112, ``hop_lane`` loaded in every cycle. That
is the line of A1's 92 and of release 1.3's two-channel 108: the sign-off's
own analysis of it stopped at its time limit (``spread112.log`` ends without a
result after 4.8 s, ``proof112.log`` is empty), so it counts as a survivor, and
its cover is the reasoning in *Yapok-FHT verification* (section Mutants).

``make handoff-fast`` wrote the grade's views into
``build/handoff/yapok_fht_fast`` and found its LEF in the base's pin order
on every edge (``runs/handoff-1.5.txt``).

Release runs
------------

The four checkouts were then brought to commit e8f2539 (the merged figures)
and ran the release bars side by side, each its own level's part of ``make
release`` at 4 threads (release-6): the base SIGNOFF PASS (30 passed), A1
SIGNOFF PASS (32 passed), the derivative SIGNOFF PASS (30 passed). The grade's
release run ended SIGNOFF FAIL, 26 passed, on bench, coverage, mutants and
gatesim, the items that its sign-off lists as open, since the release bars
take no pending row:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 578 s
           fail run/test=resets: BENCH FAIL edge 799999: watchdog: the run did not finish in time, ...
   ERROR coverage     1 of 2 items passed, 586 s
   ERROR mutants      0 of 1 items passed, 1179 s
   FAIL  gatesim      22 of 24 items passed, 1259 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL yapok_fht_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

Every other check of the grade, the record against ``runs/signoff.csv``
among them, passed. The ECO revision has no release run while its frozen
item is open.
