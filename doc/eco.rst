Timing ECO for the second stepping
==================================

The first stepping ships with ``core_clk`` at 140 MHz. The second stepping
pairs with the faster ADC and runs ``core_clk`` at 145.6 MHz (6.868132 ns), so
we close the extra 4% by a timing ECO on the routed base database rather than
by a new layout. The RTL, the netlist function, the floorplan, the pins, the
SRAM placement, the power grid and the clock tree all stay as the base has
them, and both revisions are handed to the chip team.

The base is closed with at least 0.3 ns of setup slack on register paths (see
Timing budgets in the design plan), so we expect the ECO to touch few
cells. The SRAM read paths have the least margin, because the read time does
not shrink with the period, and the front-end port's inside share drops from
2.29 ns to 2.19 ns.

Targets at 145.6 MHz
--------------------

Every budget keeps its share of the period, and the setup uncertainty stays
at the base's absolute value because that is stricter than 3% of the new
period. The ECO revision is signed off against these, with its own
configuration and limits file.

===========================  ===============  ===============
Figure                       Base             ECO revision
===========================  ===============  ===============
``core_clk`` period          7.142857 ns      6.868132 ns
setup uncertainty            0.214 ns         0.214 ns
front-end port delay (65%)   4.643 ns         4.464 ns
stream port delay (45%)      3.214 ns         3.091 ns
register port (40%)          10 ns            10 ns
crossing and reset bound     6.8 ns           6.8 ns
scan shift period            40 ns            40 ns
===========================  ===============  ===============

The functional constraints take the new period from ``CORE_PERIOD``, which the
ECO rounds, the ECO sign-off's functional mode and the hand-off of the ECO
revision all set to 6.868132. The ECO sign-off reads the design description
with ``core_clk`` at the same period (``build/eco/design.json``, made from
``design.json``), so that its bench and power workload run at the clock that
it signs off. ``scripts/check_eco_limits.py``, in CI, holds the ECO's limits
file to the base's with only that period changed, and fails on a copy with a
loosened uncertainty.

What a round may change
-----------------------

A round may resize, buffer and move standard cells, and nothing else. The kit
has one Vt, so there is no Vt swap. Pin swaps, gate cloning, rebuilt logic
and buffer removal are turned off in the repair, so every change is a size, a
new buffer or a new place. The base gives setup slack beyond its repairs'
margins back for area and power, and its database keeps that setting. A
round turns it off first, so that its repair changes only the cells on the
paths that it mends.

=====================================  =====================================
Changed by a round                     Held by a round
=====================================  =====================================
size of a combinational cell           every clock net and the cells that
                                       drive one (tree buffers, clock gates,
                                       the early taps ``clock_tap_*``)
new buffers and delay cells on data    registers, in size and place
nets
place of a new or resized cell         SRAMs, pins, the power grid
fill and antenna diodes around the     every other cell's place
edits
wires of the nets that were edited     logic function, registers' names
=====================================  =====================================

Registers are held because a resized or moved flop would reroute its leaf
clock net. The round marks the held cells and nets as don't-touch during the
repair, checks afterwards that none of them changed, and clears the marks
again before the database is written.

One round
---------

``make eco`` runs the rounds on the base's ``6_final.odb``, each from the
database of the one before. The stamp of the base's content starts the ECO
again whenever the base database or the ECO settings change.

#. Read the database, extract parasitics as sign-off does (the kit's nominal
   rules with the LEF's via resistances, capacitance scaled by 1.12 at the
   slow corner and 0.88 at the fast one) and read the functional constraints
   at 6.868132 ns.
#. Report setup and hold at both corners, and list every endpoint under the
   margins with its group (SRAM read, front-end port, stream port, register
   port, crossing or reset, register to register) and the instances on its
   path.
#. Take the fill out, so that the repair sees the free sites.
#. Repair setup with the fewest cells changed, then hold where an endpoint
   is under the hold margin, then slew, capacitance and fanout where the
   edits broke a limit.
#. Lock every cell that the repair did not add or resize and legalize, so
   that only new and resized cells move.
#. Destroy the wires of every net whose pins changed or whose cells moved,
   route those nets incrementally, and repeat antenna repair and detailed
   routing until no violation is left.
#. Put the fill back. The same gaps take the same fill, so fill changes only
   around the edits.
#. Extract again, report the timing after the round, and write the database.

The margins are 0.06 ns for setup and 0.02 ns for hold, which cover what the
round's own timing reads better than sign-off. On the route-5 database at
145.6 MHz, over the 93 setup endpoints under 0.8 ns, the round read between
94 ps worse and 53 ps better than sign-off (the better ones all on the
register port's read data, behind the crossing bound). Over the hold endpoints
under 0.3 ns it read between 23 ps worse and 6 ps better. A round that finds
no endpoint under the margins changes nothing, and a round counts as met
only when no endpoint is left under them.

After each round the flow writes the round's netlist, proves it equal to the
base netlist and times the scan shift mode. No setup or hold figure of the
shift mode may be worse than the base's by more than 1 ps, since the repair
sees only the functional mode, and a round that makes it worse stops the ECO.
The worst hold endpoint is the same in both modes, so a round that must take
hold slack from it would stop here even where the shift mode still has
margin. That is a limit of the gate, met by no round so far. A round that
removes a cell stops the ECO too, since a round only resizes, buffers and
moves. Once the last round meets timing at both corners, its database becomes
the ``eco`` variant's ``6_1_fill.odb``, and the stock final report and GDS
merge write ``6_final.*`` as for the base.

==============================================  ==============================
Result                                          Where
==============================================  ==============================
ECO revision's database, DEF, netlist, GDS      ``build/flow/results/ihp-sg13g2/yapok_fht/eco``
round databases and netlists                    same folder, ``eco_round_N.*``
timing, endpoints and changes of round N        ``build/flow/reports/ihp-sg13g2/yapok_fht/eco/round_N``
record of each round                            same, ``records/round_N.txt``
==============================================  ==============================

Counting the 4%
---------------

The specification allows the ECO to touch at most 4% of the instances. We
count from the ECO sign-off's frozen figures, which compare the final
netlist and layout with the base's ``6_final.def``. The changed instances are
the cells added, removed, resized and moved, added up, so a cell that was
resized and moved counts twice. Fill and other physical cells are not
counted. The denominator is the base's placed standard cells as its own
sign-off counts them (``placed_cells``). ``make eco-changes`` prints both numbers and fails over
the limit.

The utilization band binds before the 4% does. The routed base stands at
53.08% against the band's upper end of 53.5%, which leaves about 7,400 um²,
room for about 450 delay cells or 1,000 of the smallest buffers, where 4% is
about 1,325 instances. The project's utilization check runs on the ECO
revision as on the base, so a round that fills the band fails there.

Equivalence
-----------

Each round's netlist, written from its database without fill, is proved equal
to the base netlist by the equivalence checker. Both are netlists of the same
cells, so registers are paired one to one by name and no input is held, and
scan and the test bypasses are compared along with the function. A round that
is not proved equal stops the ECO. The sign-off then proves the final
netlist equal to the synthesized netlist and to the RTL, as for the base.

Frozen checks
-------------

The ECO sign-off's ``[frozen]`` table starts from the base's routed DEF and
keeps logic, ports, pins, pin order, outline and clock tree. Logic allows only
sizes, buffers, inverter pairs, clones and swaps of like pins, and the clock
tree covers its cells, their places and the sinks.

Two things are outside what ``[frozen]`` can express, so ``make eco-frozen``
compares them with the base database:

* SRAM placement: every macro's place, orientation and status.
* The power grid: every shape and via of the supply nets, with its layer and
  shape type, and the supply pins.

A moved SRAM or any change to a strap, rail or via fails the check and names
the lines that differ.

Running it
----------

==========================  ===================================================
Target                      What it does
==========================  ===================================================
``make eco``                rounds, proofs, shift check and the ECO revision's
                            GDS
``make eco-frozen``         SRAM placement and power grid against the base
``make eco-changes``        changed instances against the base, from the two
                            sign-off reports
``make handoff``            views of both revisions, each in its own folder
==========================  ===================================================

``ECO_ROUNDS`` (1), ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` set the rounds
and margins. The sign-off reads the last round's database, so with one round
every round is signed off. More rounds would each need a sign-off of their
own. ``ECO_BASE_RESULTS`` and ``ECO_FLOW_BUILD`` point the ECO at
another base or work folder, for trials on a copy.

Metal-only stepping A1
----------------------

Stepping A1 is a change of function made on the routed base in metal alone
(*Yapok-FHT design plan*, section Steppings and spare cells). ``make a1``
copies the base's routed database, DEF and SDC into its own work folder,
with their SHA-256 sums, and ``flow/a1_patch.tcl`` then makes the change:

1. It finds the objects of the change by query: the eight held write-data
   flops of the register port, the kept ``fe_latency_write`` net, the eight
   ``FE_LATENCY`` flops (and which of them holds its bit inverted), and
   revision bit 0's tie cell with its partner.
2. It takes each of the clamp's 15 gates from the nearest unused spare of its
   type, disconnects the spare's inputs from their holding tie, and connects
   it as the gate list at the top of the script says. Each flop's D pin moves
   from its old net to the gate that takes that net.
3. It moves the load of revision bit 0 from the tie-low cell to its tie-high
   partner.
4. It destroys the wires of every net whose pins changed, routes them again
   with the incremental global route and the detailed router (antennas
   cured in metal alone), and stops if any cell was added, removed, moved or
   resized, or if a routing, antenna or wiring fault is left.

The stock final report and GDS merge then run on the result as a flow variant
of its own. ``scripts/compare_def.py`` holds A1's components, pins, supply
nets, die and rows to the base's DEF, checks that the nets whose pins changed
are those the stage lists, and reports the layers of every net whose wiring
changed; ``make a1-compare-test`` shows it failing on a DEF with one spare
moved by a site. The stage also times both modes at both corners before and
after the change, and proves the layout's netlist equal to the A1 RTL and
different from the A0 RTL. Its record is ``records/a1.txt`` in the hand-off.

The sign-off of ``yapok_fht_a1`` uses the base's limits at 140 MHz, its
``[frozen]`` table starts from the base's routed DEF and keeps the base
layers (every cell's master and place, fill included), ports, pins, pin order,
outline and clock tree, and its synthesized netlist is that of the A1 RTL, so
the equivalence check proves the metal change equal to the new RTL. A planted
fault builds A1 from A0's RTL in a copy, where the ``late_latency`` run must
fail.
