signoff-12: release 1.2 of all three, from a clean checkout
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
9f85b85: the sweep, the base's and the ECO's layouts and sign-offs, and the
project's own checks, in 56 minutes. The derivative ran as ``make
signoff-derivative LEVEL=yapok_fht_dual SIGNOFF_FLAGS=--record`` in a second
clean checkout of the same commit, started while the first was in its
checks, so that the two recording runs do not write ``runs/signoff.csv`` at
once; the first checkout's own derivative part was stopped, and the rows were
merged. The routed DEFs equal those of the working builds of route-20 and
dual-route-7 (SHA-256 ``9e21183152c88dcf`` and ``e51dadcbd135e9d5``).

===============================  =================  =================  =================
Figure                           yapok_fht base     yapok_fht ECO      yapok_fht_dual
===============================  =================  =================  =================
verdict                          SIGNOFF PASS       SIGNOFF OPEN       SIGNOFF PASS
                                 (28 passed)        (frozen, tool)     (28 passed)
period                           7.143 ns           6.868 ns           7.143 ns
setup slack, slow                +0.489 ns          +0.393 ns          +0.686 ns
hold slack, fast                 +0.061 ns          +0.061 ns          +0.035 ns
placed cells                     34,023             34,023             60,763
utilization                      53.20%             53.20%             52.90%
IR drop, worst rail              0.12%              0.12%              0.12%
power (workload)                 53.1 mW            55.2 mW            94.0 mW
bench offset error, largest      5 samples          5 samples          6 samples
mutants caught, main / control   86.7% / 90%        86.7% / 90%        93.3% / 80%
===============================  =================  =================  =================

Against signoff-11 the released block lost 36,700 um² of standard cells
(597,375 to 560,619 um² in the sign-off's count) and 4.2 mW. Its worst
setup path is now the front-end input ``fe_sample[6]`` into its pin flop at
+0.489 ns (release 1.1: +0.596 ns), a port path of unchanged RTL on a new
placement; register-to-register paths keep more (+0.348 ns even at 145.6 MHz in the flow's reading). The
derivative lost 78,600 um², and its setup slack rose from +0.286 to
+0.686 ns. Both stay above the plan's 0.3 ns.

Power at the workload's activity fell from signoff-11 to signoff-12 in all
three: 57.2 to 53.1 mW in the base, 59.5 to 55.2 mW in the ECO revision at
145.6 MHz, and 102.9 to 94.0 mW in the derivative.

The ECO round (eco-3) found no endpoint under its margins at 145.6 MHz
(setup +0.348 ns, hold +0.081 ns in the flow's reading) and changed no
instance; its netlist was proved equal to the base's. The sign-off's frozen
check therefore stops again with "frozen.start is the final layout itself",
and ``scripts/eco_changes.py`` reports 0 of 34,023 instances changed.

Own checks of the base and the ECO revision: scan shift through every chain
(8 chains, 4,458 flops, 640 bits through each chain in each of 3 passes), 7
control outputs known from reset, no TopMetal2, utilization 53.20% within
52.5 to 53.5%, no signal wire in the ring margin, the floorplan check, the
clock check (every SRAM clock pin 0.67 to 0.72 ns ahead of its flops at the
slow corner), and the SRAM places and grid as frozen. The sweep fails on the
2 edges of sweep-2, as listed.

The derivative's worst setup path at 140 MHz is now a power register of
channel 0's detector (``scaled`` to ``fall[29]``, the one-stage square) at
+0.686 ns; its block sums no longer appear among the worst paths. Its hold
slack is +0.035 ns, at the fast corner, against +0.045 ns in signoff-11.
Its own checks passed as for the base (8 chains, 7,493 flops). The mutant
draw of this commit left the derivative's control survivors 91, 97, 107 and
108 (80%); the bench runs added at commit cc3ed54 kill 91 and 107, and make
gate-proof covers 97 (*Yapok-FHT verification*, section Mutants).


Release runs (release-3)
------------------------

The two halves of ``make release`` ran at commit b45e5c0, which adds the
recorded figures, records and the bench runs of the mutant draw to 9f85b85,
each in the clean checkout that had built its layout, side by side with seven
threads each. Both compared the lock of the limits and the bench and passed
with the release bars: ``yapok_fht`` SIGNOFF PASS, 30 passed (13 minutes),
and ``yapok_fht_dual`` SIGNOFF PASS, 30 passed (22 minutes), with the
figures as recorded. In the derivative's run the two new bench runs catch
control mutants 91 and 107, so its control draw rose to 90% (18 of 20), with
97 and 108 left as ``doc/verification.rst`` answers them.

``make handoff`` then wrote the views of all three from these layouts; both
revisions of ``yapok_fht`` report "LEF matches the pin plan" against release
1.0's pins.
