signoff-16: release 1.6 of all five levels, from clean checkouts
================================================================

Four clean checkouts of commit 12fe4d2 ran the parts of ``make signoff``
side by side, each with ``SIGNOFF_FLAGS=--record`` and layout runs at 4
threads, and the rows were merged into ``runs/signoff.csv`` afterwards:

* ``make signoff-revisions``: the base's layout (stepping A0), the ECO round
  at 145.6 MHz, both sign-offs, the own checks, the load-gate proof and
  fault, and the proofs and bench of the mends (``aborted-proof``,
  ``request-proof``, ``gain-tracker-bench``);
* ``make signoff-a1``: the base's layout again, the A1 stage, its sign-off,
  ``make a1-compare-test``, the own checks and the load-gate proof at A1's
  parameters;
* ``make signoff-derivative LEVEL=yapok_fht_dual``: the derivative's layout,
  its sign-off, the own checks, the timing at 145.6 MHz, the load-gate proof
  at two channels and the survivors' proofs;
* ``make signoff-fast LEVEL=yapok_fht_fast``: the grade's layout, its
  sign-off, the own checks, the load-gate proof at its parameters and
  defines, ``make fast-resets`` with its fault, and the fall, held, aborted
  and reset-rule proofs.

Each checkout synthesized its own levels from scratch, and every routed DEF
equals the one that ``make route`` built in the working tree of fix-1's last
run (SHA-256 ``b34fa87781221f3e`` for the base, ``08035caa8c38b6ca`` for the
derivative and ``8788c7c09bedc219`` for the grade), at 4 and at 5 threads.

The derivative's sign-off failed on its crossings check, with the rest
passing (28 passed):

.. code-block:: text

   FAIL  crossings    7 of 9 items passed, 181 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry:
         u_core.u_reg_port.executing (core_clk) to
         u_core.u_reg_port.u_executing_sync.meta_q (reg_clk).

The mend's change to the crossing lists had matched the register port's
name in the other levels' files but not under the derivative's ``u_core``,
so the new synchronizer was not listed there. Commit c9c1597 lists it, and
the derivative's part ran again in its checkout at that commit, on the same
layout (its stages were up to date), at 8 threads.

Results
-------

==================================  ==========  ==========  ==========  ==========  ==========
Figure                              A0          ECO         A1          derivative  grade
                                    140 MHz     145.6 MHz   140 MHz     140 MHz     160 MHz
==================================  ==========  ==========  ==========  ==========  ==========
verdict                             PASS, 29    OPEN,       PASS, 31    PASS, 29    OPEN, 25
                                    passed      frozen                              passed
setup slack, slow (ns)              +0.691      +0.416      +0.691      +0.751      +0.465
hold slack, func, fast (ns)         +0.064      +0.064      +0.064      +0.064      +0.069
hold slack, shift, fast (ns)        +0.014      +0.014      +0.015      +0.064      +0.069
power at the workload (mW)          39.6        41.2        39.6        73.5        46.5
  clock network (mW)                7.7         8.0         7.7         13.6        9.0
placed cells                        33,808      33,808      33,808      60,579      35,444
utilization                         53.46%      53.46%      53.46%      53.11%      52.91%
IR drop, worst rail                 0.12%       0.13%       0.12%       0.11%       0.13%
coverage, lines / branches          99.5% /     n/r         99.5% /     99.4% /     (resets
                                    97.4%                   97.5%       98.2%       run)
mutants, main / control             27 of 30 /  27 of 30 /  27 of 30 /  28 of 30 /  (resets
                                    18 of 20    18 of 20    18 of 20    16 of 20    run)
bench offset error, worst run       5           5           5           6           5
DRC violations                      0           0           0           0           0
==================================  ==========  ==========  ==========  ==========  ==========

The grade is OPEN on the four items of its ``resets`` run at the exact 4:1
ratio of its clocks, as in signoff-15 (``signoff/pending``). ``make
fast-resets`` passed on the RTL and the final netlist at 6.2 and 6.3 ns and
hung at 6.25 ns as it must, and its fault was found:

.. code-block:: text

   fast-resets: pass, RTL and netlist pass at 6.2 and 6.3 ns and hang at 6.25 ns
   fast-resets-fault: the acknowledge during a core reset is found

The ECO revision is OPEN on its frozen check only, as in every release: the
ECO round changed no instance (setup +0.423 ns and hold +0.069 ns in the
flow's reading at 145.6 MHz), so its layout is the base's and the command
does not compare a layout with itself.

The hold slack of A0, the ECO revision and A1 fell from +0.071 ns in
signoff-15 to +0.014 ns, in the shift mode at the fast corner, on the path
from ``scan_en`` to ``u_reg_port.held_address[1]``; the functional mode keeps
+0.064 ns. In the shift mode both clocks come from the tester, so this is a
path from the shift enable to a ``reg_clk`` flop.

The own checks passed in every part: scan shift through all 8 chains,
unknowns after reset, no TopMetal2, the ring margin, the floorplan, the
utilization band, the clock check, the load-gate proofs and faults, and the
mends' proofs with their faults (each fault copy ended in a failed check).
A1's stage changed 39 nets on 15 spares (5 or2, 5 and2, 4 nand2, 1 nor2)
and no cell, and its layout netlist is proved equal to the A1 RTL and
different from the A0 RTL.

Not run in this record: the sweep ran in the working tree on the release
1.6 model (same figures as sweep-2: 2 of 10,000 edges over 8 samples, worst
12), not in these checkouts.

release-7: the release runs
---------------------------

``signoff run ... --release`` ran on signoff-16's layouts in the same
checkouts, after the figures were recorded (commit 9b8127b; the derivative's
at 2b37deb):

.. code-block:: text

   SIGNOFF PASS yapok_fht: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yapok_fht_a1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS yapok_fht_dual: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL yapok_fht_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

The grade fails on the four items of its ``resets`` run, which its sign-off
listed as open, since the release bars accept no open item. The ECO
revision has no release run while its frozen check is open.
