a1-1: stepping A1, the metal-only change on route-21's base
===========================================================

``make a1`` took the routed base of route-21 (``6_final.odb``, SHA-256
7ca454ea…, DEF 0323d38d…, the same bytes in the clean checkout of
signoff-13) and made A1's change in metal (*Yapok-FHT design plan*, section
Steppings and spare cells; the stage is described in *Timing ECO for the
second stepping*, section Metal-only stepping A1). The figures below are the
stage's record (``records/a1.txt`` in the hand-off).

What changed
------------

The 15 gates of the clamp took the nearest unused spares: 4 NAND2, 1 NOR2, 5
OR2 and 5 AND2 from groups 2, 6, 10 and 14, the four groups nearest the
``FE_LATENCY`` flops and the register port's held data (x 1,061 to 1,097 um,
y 166 to 911 um). The compare's gates (*a*, *b*, *y*) sit in group 14 beside
the held data, *nx* and *c* in group 10, and the per-bit gates in groups 2
and 6 beside the flops. Bit 4's flop is the one held inverted
(``fe_latency[4]$_DFFE_PP1P_``) and takes the AND form, as the plan says.
Revision bit 0's load (net ``_03384_``) moved from the tie-low cell to
``spare_revision_0``, 1.92 um west of it.

========================  =====================================================
Item                      Result
========================  =====================================================
cells                     103,906 before and after, none added, removed, moved
                          or resized (fill, tap and spares included)
nets with changed pins    38: 15 new clamp nets, the 8 old D nets, the held
                          data w2 to w7, the write enable, 7 holding-tie nets
                          and revision bit 0
nets rewired              43: those 38, and 5 nets that the router moved
                          beside them (Metal2 to Metal5, Via2 to Via4)
layers changed            Metal1 to Metal5 and Via1 to Via4; every other layer
                          as in the base
routing                   0 violations, 0 antenna violations, 0 wiring faults
========================  =====================================================

``scripts/compare_def.py`` found the components, pins, supply nets, die and
rows identical and the nets with changed pins exactly those the stage lists.
``make a1-compare-test`` fed it a copy with one spare moved by a site, and it
failed. One earlier trial also compared the A0 and A1 GDS files cell by cell:
only the top cell's shapes on the Metal1 to Metal5 and via layers differed,
and every standard-cell instance was identical; that comparison is not part
of ``make``.

Timing at 140 MHz
-----------------

==========  ======  ======  =============  =============
Mode        Corner  Check   Before (ns)    After (ns)
==========  ======  ======  =============  =============
func        slow    setup   +0.7366        +0.7370
func        fast    hold    +0.0834        +0.0834
shift       slow    setup   +1.4946        +1.4884
shift       fast    hold    +0.0666        +0.0666
==========  ======  ======  =============  =============

TNS is 0 in every mode and corner before and after. The clamped flops' setup
slack at the slow corner fell from about 3.0 to 3.5 ns to 1.7 to 1.8 ns,
since their inputs now come through up to five gates over wires of 220 to
1,050 um; their hold slack rose. The worst path of the block is elsewhere
and did not change.

Proofs
------

The layout's netlist was proved equal to the A1 RTL (``design_a1.json``) and
different from the A0 RTL (``design.json``), where the equivalence tool
points at ``a1_clamp_d0``, the first clamped bit. A second run of the stage
on the same base gave a byte-identical DEF and database. The sign-off of
``yapok_fht_a1`` on this layout is in *signoff-13*.
