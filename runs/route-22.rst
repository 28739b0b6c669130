route-22 to route-25 and dual-route-9, dual-route-10: load gates in the layout
==============================================================================

Both cells were taken from synthesis to GDS with ``make route`` on release
1.4's RTL, whose register groups sit behind 20 load gates in the base and 30
in the derivative (*Yapok-FHT design plan*, section Power at the workload).
Synthesis gave 29,123 cells and 4,462 flops in the base (release 1.3: 29,288
and 4,458; the four new flops hold the gates open in reset). The figures are
the flow's own; sign-off's are in *signoff-14*.

Utilization over the band
-------------------------

The first base layout (route-22) met timing (setup +0.535 ns, hold +0.060
ns) but routed at 53.8%, over the band of 52.5 to 53.5%. Against route-21
``scripts/unit_area.py`` found 3,473 um² more in clock tree buffers (796
cells, 416 of them ``buf_8`` where route-21 had 125), since each load gate
drives a subtree of its own and the tree builder balances those against the
free branches, and about 4,000 um² more from repair, which varies from run to
run. It also showed 1,575 tie cells, 1,024 of them with a single load: every
tied SRAM pin (BIST inputs, bit masks, the FIFO halves' unused write ports)
had a tie cell of its own, 7,260 um² in all. The resizer merges neighbouring
ties, but not at macro pins.

``flow/macro_ties.tcl`` now lets up to eight neighbouring tied pins of one
macro share a tie, after the first global placement. In route-23 the
resizer split them again (RSZ-9912, 811 ties added back), so the shared ties
and their nets are now marked dont_touch. Route-24 then routed at 53.49%,
with 764 tie cells.

A1 on route-24
--------------

``make a1`` on route-24 failed its own timing check: the crossing from the
register port's held address into ``FE_LATENCY`` went from +1.2 ns to
−0.092 ns against its 6.8 ns bound, in both modes, because the clamp's OR2
spare (``spare_10_or2_1_0``) stands far from the register and took 1.195 ns
with its wires, after 5.03 ns of address decode:

.. code-block:: text

   u_reg_port.held_address[2]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)   0.000
   _30665_/Y (sg13g2_inv_1)                                        5.029
   spare_10_or2_1_0/X (sg13g2_or2_1)                               6.224
   u_reg_file.fe_latency[5]$_DFFE_PP0P_/D                           6.319
   max_delay 6.800, library setup 0.573, slack -0.092

The flow's constraints now hold the write path into ``FE_LATENCY`` to 5.3
ns (the sign-off modes keep 6.8 ns), which leaves 1.5 ns for a metal change
through spares. The derivative has no metal stepping and keeps 6.8 ns.
Route-25 is the base with both changes, and A1 on it is run *a1-2*.

Global-route overflow
---------------------

Route-25 leaves 8 tracks of global-route overflow (3 on Metal2, 5 on Metal3),
against 2 in route-21. All lie in gcells at x 490 to 518 um, y 1,051 to
1,080 um, over the north-west corner of pre-trigger bank 1, whose top edge
lies 2 um under the core's north edge. 84 nets have wiring there, 50 of them
the register port's input pins (``reg_addr``, ``reg_wdata``, ``reg_req``)
and 33 the nets of their port buffers, which come down from the north edge
beside the bank's corner. The detailed router leaves no violation. The
derivative leaves 1 track (dual-route-8: 4).

Figures
-------

=================================  ============  ============  ============  ============  ============  ============
Figure                             route-22      route-23      route-24      route-25      dual-route-9  dual-route-10
=================================  ============  ============  ============  ============  ============  ============
change                             load gates    shared SRAM   ties held     FE_LATENCY    load gates    shared SRAM
                                                 ties          (dont_touch)  path 5.3 ns                 ties
standard-cell area (um²)           570,852       571,826       565,797       563,375       996,576       984,042
utilization (flow's count)         53.8%         53.8%         53.49%        53.36%        53.3%         52.85%
tie cells                          1,575         1,575         764           778           n/r           1,226
setup WNS, slow, func (ns)         +0.535        +0.669        +0.620        +0.582        +0.660        +0.424
hold WNS, fast, func (ns)          +0.060        +0.057        +0.069        +0.072        +0.068        +0.070
gate enables, worst setup (ns)     +2.607        +2.120        +1.988        +1.966        +2.013        +2.418
global-route overflow (tracks)     n/r           n/r           n/r           8             n/r           1
DRC after detailed routing         0             0             0             0             0             0
=================================  ============  ============  ============  ============  ============  ============

n/r: not recorded before the build folder was overwritten. Release 1.3's
derivative had 2,209 tie cells (signoff-13). The utilization
is the flow's report, standard cells and macros over the core; the
project's own count (``scripts/utilization.tcl``) is in *signoff-14*.

Clock tree
----------

``scripts/clock_tree.py`` on the final netlists and the flow's clock report
(``6_final_clocks.txt``, mean arrival and spread at the register clock pins,
the early front-end port flops included):

==========================  ==============  ==============  ==============  ==============
Figure                      base 1.3        base 1.4        derivative 1.3  derivative 1.4
                            (signoff-13)    (route-25)      (signoff-13)    (dual-route-10)
==========================  ==============  ==============  ==============  ==============
clock gates                 3               23              6               36
core_clk tree buffers       705             793             1,278           1,313
clock pins behind a gate    2,160           3,606           4,340           6,311
cells from pin to sink      5 to 10         6 to 12         8 to 14         9 to 15
mean arrival, slow (ns)     1.693           1.828           2.134           2.332
spread, slow (ns)           0.365           0.389           0.424           0.383
mean arrival, fast (ns)     0.710           0.774           0.913           1.009
spread, fast (ns)           0.202           0.204           0.200           0.185
==========================  ==============  ==============  ==============  ==============

Every SRAM clock pin keeps its advance within 0.55 to 0.85 ns of its flops
at the slow corner (the project's clock check passes on both). The clock
network's power at the workload fell from 10.7 to 7.7 mW in the base and from
18.7 to 13.1 mW in the derivative, although it has 88 and 35 buffers more,
because the buffers behind a closed gate do not switch (sign-off figures,
*signoff-14* and ``runs/power-base.txt``, ``runs/power-dual.txt``). The spread
includes the front-end port flops, which lead the mean by 0.25 ns by design.
