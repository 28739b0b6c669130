a1-2: stepping A1 on release 1.4's base
=======================================

``make a1`` took the routed base of route-25 (release 1.4, with the load
gates; DEF SHA-256 d46283784990c786) and made A1's change in metal, as in
*a1-1*. Release 1.3 was not taped out, so A1 is built again on the new base.
The figures are the stage's record (``records/a1.txt`` in the hand-off).

The first attempt, on route-24, stopped at the stage's own timing check: the
clamp's OR2 spare in group 10 and its wires took 1.2 ns of the register
port's crossing into ``FE_LATENCY``, which then missed its 6.8 ns bound by
0.092 ns in both modes (path in *route-22*). The flow now holds that write
path to 5.3 ns, and on route-25 the change fits.

What changed
------------

The 15 gates of the clamp took the nearest unused spares: 4 NAND2, 1 NOR2, 5
OR2 and 5 AND2 from groups 2, 6, 10 and 14. Revision bit 0's load (net
``_03147_``) moved from ``u_reg_file.u_revision.g_bit[0].g_low.u_tie`` to
``spare_revision_0``.

========================  =====================================================
Item                      Result
========================  =====================================================
cells                     102,564 before and after, none added, removed, moved
                          or resized (fill, tap and spares included)
nets with changed pins    38, exactly those the stage lists
nets rewired              68: those 38, and 30 that the router moved beside
                          them
layers changed            Metal1 to Metal5 and Via1 to Via4; every other layer
                          as in the base
routing                   0 violations, 0 antenna violations, 0 wiring faults
proofs                    the layout netlist equal to the A1 RTL, and different
                          from the A0 RTL, as it must be
========================  =====================================================

Timing at 140 MHz
-----------------

==========  ======  ======  =============  =============
Mode        Corner  Check   Before (ns)    After (ns)
==========  ======  ======  =============  =============
func        slow    setup   +0.5816        +0.5852
func        fast    hold    +0.0720        +0.0720
shift       slow    setup   +1.4502        +1.4174
shift       fast    hold    +0.0719        +0.0720
==========  ======  ======  =============  =============

TNS is 0 in every mode and corner before and after. The sign-off of A1 on
this base, from a clean checkout, is in *signoff-14*.
