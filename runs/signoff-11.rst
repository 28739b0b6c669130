signoff-11: release 1.1 of all three, from a clean checkout
===========================================================

``make signoff SIGNOFF_FLAGS=--record RELEASE_FLAGS=--release`` ran on a
clean checkout of commit 825d434 (50 minutes). It built every layout from
the committed files, ran the sweep, the three sign-offs and the project's own
checks. The sign-off command refuses to record and apply the release bars in
one run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the base and the derivative gave no verdict in it, and the Makefile now
has a ``release`` target of its own. Both were then run with ``--record`` on
the layouts that this checkout had built (the derivative's in a second clean
checkout of the same commit with that build copied in, so that the two
recording runs do not write ``runs/signoff.csv`` at once), and the rows were
merged. The routed DEFs equal those of the working builds (SHA-256
``91dc9a6b4e665d18`` and ``6418665ca2441478``).

===============================  =================  =================  =================
Figure                           yapok_fht base     yapok_fht ECO      yapok_fht_dual
===============================  =================  =================  =================
verdict                          SIGNOFF PASS       SIGNOFF OPEN       SIGNOFF PASS
                                 (28 passed)        (frozen, tool)     (see below)
period                           7.143 ns           6.868 ns           7.143 ns
setup slack, slow                +0.596 ns          +0.321 ns          +0.286 ns
hold slack, fast                 +0.063 ns          +0.063 ns          +0.045 ns
placed cells                     36,483             36,483             67,154
utilization                      55.27%             55.27%             55.73%
IR drop                          0.15%              0.15%              0.13%
power (workload)                 57.2 mW            59.5 mW            102.9 mW
bench offset error, largest      5 samples          5 samples          6 samples
===============================  =================  =================  =================

The ECO run of this commit did not yet hold the offset goal in its limits
(CI found it missing, commit 089bdde); its bench figure is 5 samples, under
the goal.

Own checks: scan shift through every chain (8 chains, 4,687 flops; 7,951 in
the derivative), no unknown control output after reset, no TopMetal2, the
ring margin, the clock leads of every SRAM and the clock check passed on all
three. The utilization check and the floorplan check's utilization item
failed (55.27% and 55.73% against 52.5 to 53.5%), as listed in
``signoff/pending``. ``make sweep`` failed as sweep-1 says (2 of 10,000 edges
over 8 samples). ``make eco-changes`` needs the base's report and failed in
the make run, where the base gave none; run again after the base's recording
run it gave::

    eco changes: 0 of 36483 base instances (0.00%), at most 4%; the ECO's routed DEF is the base's byte for byte (SHA-256 91dc9a6b4e665d18)

``make handoff`` on the same layouts wrote the views of all three and
compared the base's and the ECO's LEF with release 1.0's pin table: "LEF
matches the pin plan" for both (269 pins, 316 shapes, outline 1,725.12 x
1,092.42 um).

At 145.6 MHz the derivative misses by 0.070 ns at 9 endpoints in the flow's
reading (*dual-route-5*); it is not built at that clock.

Release runs (release-2). With the figures committed, ``signoff run
--release`` passed on the same layouts: the base at commit d11f7a3 and the
derivative at commit 75ba0fb (each "SIGNOFF PASS ...: 30 passed", with the
lock compared and the record check passing against ``runs/signoff.csv``).
