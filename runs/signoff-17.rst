signoff-17: the debug read's mend laid out and signed off, first attempt
========================================================================

Four clean checkouts of commit 6c904cc, the hop table's mend (a refused
debug read holds ``ctx_ready`` low until its grant), ran the parts of
``make signoff`` side by side with ``SIGNOFF_FLAGS=--record`` and layout runs
at 4 threads, as in signoff-16. The change adds a few gates in front of the
parser's ready register. The sign-off commands gave:

.. code-block:: text

   SIGNOFF PASS yapok_fht: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS yapok_fht_a1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS yapok_fht_dual: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL yapok_fht_fast (not signed off): 24 passed; failed: goals; open: bench, coverage, mutants, gatesim
           fail power_mw: 48.037 (at most 48)

and the project's utilization check failed on the base, in A0's and A1's
parts:

.. code-block:: text

   utilization: 33717 cells 566051 um2, 5 macros 384691 um2, core 1776824 um2, 69143 fill, decap and tap cells left out
   utilization: FAIL routed layout at 53.51%, outside 52.5 to 53.5%

==================================  ==============  ==============  ==============
Figure                              release 1.6     signoff-17      change
                                    (signoff-16)
==================================  ==============  ==============  ==============
base, standard-cell area (um²)      565,278         566,051         +773
base, clock buffers (builder)       757             779             +22
base, utilization                   53.46%          53.51%          over the band
grade, standard-cell area (um²)     582,715         590,014         +7,299
grade, clock buffers (builder)      748             852             +104
grade, leaf buffers                 605             696             +91
grade, power at the workload (mW)   46.54           48.04           +1.50
grade, clock network (mW)           9.0             9.79            +0.79
derivative, utilization             53.11%          52.98%
derivative, power (mW)              73.5            72.6
==================================  ==============  ==============  ==============

Release 1.6's layouts were built again from its commit (2b37deb) in a work
folder, and they match its DEF checksums, so the columns compare the same
flow on two netlists. The mend's gates are not the cause. Synthesis gave the
base 1,700 um² less than release 1.6, and after detailed placement it had
2,000 um² more.
The tree builder then closed its leaf clusters at different sinks. The
grade's tree took 104 more buffers for the same 4,413 sinks, and its
clock network rose by 0.79 mW. The rest of its 1.5 mW came from combinational
logic (+0.69 mW) in the 1.25% of extra cell area. The base's
margin under the band's top had been 0.04%, and the grade's under its power
goal 1.5 mW, so variation of this size was enough to cross both.

Two fixes were tried on the grade and the base in work folders of the same
commit. A slower slew aim for the tree's leaves (the tree builder's load
ratio at 0.8, 111 ps at the registers in place of 84 ps) cut the grade's
tree to 771 buffers and its power to 46.0 mW. On the base, however, it raised
the tree from 779 to 963 buffers, and on the grade the port buffers of 5
``fe_sample`` pins went missing, which the electrical check failed, so it was
dropped. The flow's own power recovery at global route stopped on a report
that needs one corner named (``STA-0103``), and ``repair_timing
-recover_power`` in the global route hook resized no cell on the base. The
layout tool's setting that gives slack beyond the repairs' margins back for
area and power (``tools/sizing.tcl``), set from the floorplan on, took the
base to 563,297 um² (53.35%) and the grade to 578,824 um² (52.69%), with the
flow's last setup slack +0.601 and +0.471 ns. The repairs still aim at 0.35
ns, so the plan's 0.3 ns on register paths stays. ECO rounds turn the
setting off, so that a round changes only what its repair needs. This is the
fix that signoff-18 lays out.

The ECO round on this base changed no instance (worst register path +0.202
ns at 145.6 MHz in its reading, no endpoint under its margins). A1's stage
and its frozen check passed. The derivative's part passed all its own checks,
its timing at 145.6 MHz and its proofs. The grade stayed OPEN on its
``resets`` run, as before. The parts were stopped once the fix was chosen, so
the base's part did not reach its proofs (the debug read's proof ran on its
own, in the working tree).
