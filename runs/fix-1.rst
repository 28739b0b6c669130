fix-1: release 1.6's RTL mends laid out
=======================================

Release 1.6 mends three RTL faults that every level shares: the register
port took a new access while the core still executed one that a register
port reset had aborted, the gain request's walk read ``GAIN_HIGH`` afresh at
each of its seven steps, and the dwell check of a late hop began at the
second pair after it, so a trim on the next pair could hide a dwell that had
already ended. Each level was taken to GDS with ``make route`` on the mended
RTL, on release 1.5's outlines, flow and constraints, and compared with
release 1.5's RTL laid out on the same machine in a separate worktree of
commit a090c27.

The first form of the dwell check (commit 6ae3062) compares the head
entry's end with the epoch in the cycle of the hop and the next one, through
a 48-bit select in front of the comparator. A second form (776cb35) loaded
the end at the hop and added a comparator for the hop pair's epoch, so that
no adder stands behind a select. Both were laid out:

==============================  ==========  ==========  ==========  ==========
Level, figure                   1.5 RTL     first form  second      first form,
                                                        form        test_mode
                                                                    at the edge
==============================  ==========  ==========  ==========  ==========
base, cell area (um²)           563,375     564,616     569,827     563,812
base, utilization               53.38%      53.43%      53.72%      53.38%
base, setup WNS slow (ns)       n/r         +0.610      +0.547      +0.697
derivative, cell area (um²)     984,042     1,006,179   1,019,052   985,622
derivative, utilization         52.85%      53.65%      54.11%      52.91%
derivative, setup WNS slow      n/r         +0.546      +0.632      +0.566
grade, cell area (um²)          574,178     584,373     580,641     584,373
grade, utilization              52.96%      53.53%      53.32%      53.53%
==============================  ==========  ==========  ==========  ==========

The base's figures for release 1.5's RTL are route-25's. The mends add
1,800 to 4,600 um² of synthesized cells, but the derivative's routed area
rose by 22,000 um² with the first form and 35,000 um² with the second. Most
of it came at global route: from the clock tree to global route its design
area grew by 24,107 um² (first form) and 29,360 um² (second), against 6,280
um² for release 1.5's RTL. The repair there starts with a sizing pass over
every cell, and in both runs that pass left the register port's held
registers the worst endpoints, which the repair then buffered and rebuilt
(+1.5% and +1.2% of area)::

   Iter | Resized | Inserted | Area  |  WNS  | Viol | Worst
      0 |       0 |        0 | +0.0% | 0.395 |    0 | ...u_dwell_tracker.u_mixer...
     1s |    2632 |        0 | +0.6% | 0.373 |   20 | u_core.u_reg_port.held_wdata[26]/D
     3r |    4587 |      580 | +1.5% | 0.378 |    2 | u_core.u_reg_port.held_wdata[26]/D

The path to those registers starts at ``test_mode``, runs through the
register port reset's test bypass into ``accept`` and ends on 49 data pins,
under the 6.8 ns crossing bound, since ``test_mode`` is timed against
``core_clk`` and the flops are on ``reg_clk``. Both sign-off modes hold
``test_mode``, so only the flow times this path. The flow gave it a quarter
period of input delay, and it carried a chain of six inverters on each pin
at +0.725 ns. The 160 MHz grade already started ``test_mode`` at the clock
edge (run *fast-1*), and now every level does (``constraints/flow.sdc``).
The derivative's repair behind global route then started at +0.500 ns and
ended 0.1% smaller, and the derivative and the base came back into the
band with the first form, which the RTL keeps.

The grade's figure did not move with the constraint, since it already had
it, and at 53.53% it lies over the band. Its outline was derived again as
the plan asks, (584,373 + 384,691) um² / 0.53 at 1.6:1, rounded up to 3,561
sites by 283 rows, a die of 1,749.60 x 1,107.54 um:

==================================  ==============
Figure                              grade, new outline
==================================  ==============
standard-cell area (um²)            585,739
utilization (flow's count)          53.07%
setup WNS, func, slow (ns)          +0.400
hold WNS, func, slow / fast (ns)    +0.160 / +0.054
gate enables, func, slow (ns)       +1.705
global-route overflow (tracks)      2
router violations                   0
==================================  ==============

On the mended base the ECO round at 145.6 MHz again found no endpoint
under its margins (setup +0.423 ns, hold +0.069 ns) and changed nothing.
Stepping A1's metal-only change (15 spares, 39 nets) routed clean, but the
first attempt failed on a Metal1 loop of the base on ``reg_wdata[31]``, a
net that the change does not touch. The router leaves such loops and does
not count them (``DRT-9951``), so the A1 script now counts the base's wiring
faults before the change and fails only on faults above that count. The
layout netlist is proved equal to the A1 RTL and different from the A0 RTL.

The gain tracker's queue then got its own mend (commit cc6b846: the head is
taken once its due pair has come, so that a lowered ``FE_LATENCY`` cannot
hold a change until the pair counter wraps), and every level was laid out
once more, on the grade's new outline:

==================================  ==========  ==========  ==========
Figure (flow's final reports)       base        derivative  grade
==================================  ==========  ==========  ==========
standard-cell area (um²)            565,093     990,875     582,529
utilization                         53.45%      53.10%      52.90%
setup WNS, func, slow (ns)          +0.638      +0.683      +0.401
hold WNS, func, slow / fast (ns)    +0.168 /    +0.159 /    +0.190 /
                                    +0.066      +0.069      +0.073
gate enables, func, slow (ns)       +1.949      +2.259      +1.432
global-route overflow (tracks)      100         1           1
router violations                   0           0           0
==================================  ==========  ==========  ==========

The base's overflow lies east of the hop table, at x 1,500 to 1,700 um and y
600 to 700 um, on the context parser's and the framer's nets that pass the
table's east end (63 of the 85 edges in one 100 um square). The run before
the queue's mend, with the same floorplan, had one track there, so the
placement of the east third varies with small changes of the logic. The
detailed router cleared it with no violation. Its cause is not mended in
this release.
