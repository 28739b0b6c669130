route-19: where release 1.1's area goes, and what the flow can take back
========================================================================

Release 1.1 routes at 55.27% (yapok_fht) and 55.73% (yapok_fht_dual) on the
outlines frozen for 53%. Before changing the RTL we split the routed area by
unit and by what the layout adds (``scripts/unit_area.py`` on signoff-11's
synthesized and routed netlists), and tried the flow settings that could take
area back, each as a whole layout of release 1.1's netlist (commit 4df0fa2),
base only, eight threads.

Where the area goes
-------------------

Of yapok_fht's 597,320 um² of routed standard cells, 481,460 come from
synthesis. The layout adds 115,860 um²:

==========================  ==========  ===========
Added by the layout         Cells       um²
==========================  ==========  ===========
scan flops (change)         4,687       68,416
repair buffers and other    3,998       30,173
removed synthesized cells   2,366       −20,862
clock tree buffers          758         13,459
tie cells                   1,508       10,944
rebuilt logic               892         8,444
resized cells (change)      714         2,486
port buffers                191         1,450
hold and delay buffers      103         1,350
==========================  ==========  ===========

The detector is the largest unit, 8,268 synthesized cells and 132,214 um²
routed, against 118,048 um² for the decimator and 88,780 um² for the NCO and
mixer. The band needs 31,400 to 50,100 um² less in the base and 61,600 to
89,300 um² less in the derivative, so the detector's growth since release 1.0
(about 3,200 cells a channel) is the cause to take out. The derivative's
split is in the plan's section *Size and channel count*.

Flow settings tried
-------------------

Design area is the flow's own final report (macros included).

=======================================  ===========  ==============================
Run                                      Design area  Outcome
=======================================  ===========  ==============================
release 1.1 as signed off (signoff-11)   982,066      reference
slack beyond 0.3 ns spent on area        978,874      −3,192 um², worst slack 0.69 to
                                                      0.53 ns (flow)
ties shared by up to 8 SRAM pins         979,339      the tree step gave each pin
                                                      its own tie again (794 added)
synthesis buffers removed before         980,897      +2,023 against the run above
placement
clock tree without its 4x buffer         984,058      +5,184; the leaves took 8x
                                                      buffers (1,009 tree buffers)
=======================================  ===========  ==============================

Synthesis settings were judged on the synthesized netlist alone: a period
relaxed by 32% saved 5,083 um² (1%), so the area does not come from timing;
the area goal added 931 um²; the highest effort saved 2,137 um² in 2.3 times
the run time. None was taken.

The layout tool merges a tie only between standard cells, and the clock tree
step splits any tie that drives an SRAM pin, so 934 of the 1,508 ties (6,800
um²) stay one per SRAM pin. The flow keeps no setting from these runs. Spending
the slack was tried again on release 1.2's netlist (see *route-20*) and
dropped there.

The area therefore has to come from the RTL: the detector's arithmetic
(sweep-2), its pipeline and the NCO's sine table (route-20).
