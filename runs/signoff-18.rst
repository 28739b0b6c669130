signoff-18: release 1.7 of all five levels, from clean checkouts
================================================================

Four clean checkouts of commit d8a1dcb, the debug read's mend with the
layout tool's sizing setting of signoff-17, ran the parts of ``make
signoff`` side by side, each with ``SIGNOFF_FLAGS=--record`` and layout runs
at 4 threads: ``make signoff-revisions`` (A0, the ECO round and both
sign-offs, with the own checks and the mends' proofs), ``make signoff-a1``,
``make signoff-derivative LEVEL=yapok_fht_dual`` and ``make signoff-fast
LEVEL=yapok_fht_fast``. The rows were merged into ``runs/signoff.csv``
afterwards. The base's and the grade's routed DEFs equal those of
signoff-17's trial in a work folder at the same thread count (SHA-256
``a00427f7c44d4610`` and ``2a436ea4c25b04f1``; the derivative's is
``ae319c373127de6a``), and both base checkouts built the same base.

.. code-block:: text

   SIGNOFF PASS yapok_fht: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN yapok_fht_eco (not signed off): 29 passed; open: frozen
   SIGNOFF PASS yapok_fht_a1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS yapok_fht_dual: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN yapok_fht_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

Results
-------

==================================  ==========  ==========  ==========  ==========  ==========
Figure                              A0          ECO         A1          derivative  grade
                                    140 MHz     145.6 MHz   140 MHz     140 MHz     160 MHz
==================================  ==========  ==========  ==========  ==========  ==========
verdict                             PASS, 29    OPEN,       PASS, 31    PASS, 29    OPEN, 25
                                    passed      frozen                              passed
setup slack, slow (ns)              +0.567      +0.292      +0.567      +0.482      +0.447
hold slack, func, fast (ns)         +0.064      +0.064      +0.064      +0.048      +0.070
hold slack, shift, fast (ns)        +0.043      +0.043      +0.043      +0.048      +0.064
power at the workload (mW)          39.3        40.9        39.3        72.3        46.5
  clock network (mW)                7.8         n/r         7.8         13.4        9.2
standard-cell area (um²)            563,297     563,297     563,297     983,806     578,824
placed cells (own count)            33,738      33,738      33,738      60,430      34,675
utilization                         53.35%      53.35%      53.35%      52.84%      52.69%
IR drop, worst rail                 0.10%       0.11%       0.10%       0.12%       0.15%
coverage, lines / branches          99.5% /     99.5% /     99.5% /     99.4% /     (resets
                                    97.4%       97.4%       97.5%       98.2%       run)
mutants, main / control             27 of 30 /  27 of 30 /  27 of 30 /  28 of 30 /  (resets
                                    18 of 20    18 of 20    18 of 20    16 of 20    run)
global-route overflow (tracks)      6           as A0       as A0       3           5
DRC and LVS                         clean       clean       clean       clean       clean
==================================  ==========  ==========  ==========  ==========  ==========

Against signoff-16 (release 1.6) the base has 1,981 um² of cells and 0.3 mW
less, the derivative 7,308 um² and 1.2 mW less, and the grade 3,891 um² less
(11,190 um² and 1.5 mW less than in signoff-17) at release 1.6's 46.5 mW. The setup slack that the layout gives back shows in
the worst paths: the base's fell from +0.691 to +0.567 ns and the
derivative's from +0.751 to +0.482 ns at the slow corner, all above the
plan's 0.3 ns on register paths. The hold slack of the shift mode at the
fast corner rose from +0.014 to +0.043 ns on the base (now from
``scan_in[3]`` to a pre-trigger register's scan input).

The ECO round at 145.6 MHz found no endpoint under its margins (worst
register path +0.202 ns in its own reading) and changed none of the base's
33,738 instances, so the ECO revision's layout is the base's byte for byte
and its sign-off is OPEN on the frozen check alone, as in every release
(``signoff/pending``, tried again here: "frozen.start is the final layout
itself"). Its sign-off reads +0.292 ns of setup slack at 145.6 MHz, against
+0.416 ns in signoff-16, since the base now keeps less slack on its worst
paths. ``make eco-frozen`` and ``make eco-changes`` passed (0 of 33,738
instances changed; SRAM placement, grid and supply pins as frozen).

The own checks passed in every part: scan shift through all 8 chains,
unknowns after reset, no TopMetal2, the ring margin, the floorplan, the
utilization band, the clock check, the load-gate proofs and faults, and the
mends' proofs with their faults. A1's stage changed 39 nets on 15
spares and no cell (68 nets rewired), and its layout netlist is proved equal to the A1 RTL
and different from the A0 RTL. The grade is OPEN on the four items of its
``resets`` run at the exact 4:1 ratio of its clocks, as in signoff-16
(``signoff/pending``), and ``make fast-resets`` passed with its fault found.
The survivors of A0's and the derivative's mutant draws are those of
signoff-16, with the same covers. A1's are A0's: the check proved its
control mutant 92 (``hop_lane``) equivalent this time, and 114 (the gate
count without reset, ``make gate-proof``) survived as it does in A0.

The debug read's proof at d8a1dcb still asked for 6 refusals at one channel,
which pdr does not settle, so it was stopped in the base's part and run at
commit 72f6362, where the one-channel bound is 7 (*Yapok-FHT verification*,
section Debug read of the hop table), in a clean checkout of its own:

.. code-block:: text

   build/debug_read_proof_prove_one  DONE (PASS)   3 s
   build/debug_read_proof_cover_one  DONE (PASS)   29 s, reached at step 26
   build/debug_read_proof_cover_two  DONE (PASS)   5 min 46 s, reached at step 36
   build/debug_read_proof_prove_two  DONE (PASS)   7 min 11 s
   a refused debug read that leaves ctx_ready as it was at one channel: failed assertion at step 14
   a refused debug read that leaves ctx_ready as it was at two channels: failed assertion at step 19

The sweep (``make sweep``) ran in the working tree at commit 957b7d1, on the
model that has not changed since sweep-2, and gave sweep-2's figures: 2 of
10,000 edges more than 8 samples off (worst 12), and at 15 dB CNR 9 of 2,000
(worst 18), so it fails as before (``signoff/pending``, design review F-2).

release-8: the release runs
---------------------------

``signoff run ... --release`` ran on signoff-18's layouts in the same
checkouts, at commit 957b7d1, which holds the merged figures:

.. code-block:: text

   SIGNOFF PASS yapok_fht: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yapok_fht_a1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS yapok_fht_dual: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL yapok_fht_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

The grade fails on the four items of its ``resets`` run, which its sign-off
listed as open, since the release bars accept no open item. The ECO
revision has no release run while its frozen check is open. The hand-off
views of all five layouts were then written in the same checkouts (``make
handoff-base``, ``handoff-eco``, ``handoff-a1``, ``handoff-dual`` and
``handoff-fast``), and ``runs/handoff-1.7.txt`` lists their checksums. Each
LEF of ``yapok_fht`` matches release 1.0's pin table, and the grade's keeps
its order.

