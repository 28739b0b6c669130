route-21 and dual-route-8: spares, the revision ties and the east strip
=======================================================================

Both cells were taken from synthesis to GDS with ``make route`` on release
1.3's RTL (``REVISION``, the clamp's kept write enable, stepping A0 in the
base and A1's function in the derivative), with the spare groups of the
plan's section *Spare cells*. The figures are the flow's own (final report
and ``scripts/utilization.tcl``); sign-off's are in *signoff-13*.

The east channel
----------------

Release 1.2's global route left 330 tracks of overflow, 267 of them in the
40 um channel between the hop table's east end and the core's east edge
(*route-20*). The first build of the new RTL, still without spares and with
that channel, left 16 tracks at the first global route and 18 at its end,
16 of them in the same column (x 1,692 to 1,699 um). About 105 nets crossed
the table's mid-height in the channel, whose 7.2 um gcell columns hold about
8 Metal2 and 12 Metal4 tracks each. In the framer's cell area below the
table, Metal4 used about 5 of 12 tracks a column and Metal2 was full, so
about 7 tracks a column stay free between cells, and 16 columns (120 um)
carry about 115 crossing nets. The table therefore moved 80 um west (core x
780 to 1,564.5), and the strip east of it became standard-cell area with no
blockage; the framer's cells now sit in it. Widening the soft blockage west
of the table to 80 um as well gave no overflow at all, but 53.52%
utilization (over the band) and +0.060 ns at 145.6 MHz, so it was dropped.

The 2 tracks left lie at the table's north-west corner (x 763 to 806, y 756
to 770 um): the table's west end now lies under the east end of pre-trigger
bank 1, and 37 of that bank's 184 pin nets climb round it, where one gcell
column is 84% over the table and has a capacity of 2. The router reports
free tracks on each overflowed edge and leaves no violation.

The derivative kept its 80 um channel free of cells in releases 1.1 and 1.2
(3 tracks in release 1.2). With the spares in, about 205 nets crossed it and
it left 38 tracks. At 7 free tracks a column that needs 29 columns, so its
table moved 130 um west to stand 210 um off the edge, with cells in the
strip: 4 tracks left.

Repair margin and taps
----------------------

The first derivative with spares routed at +0.286 ns at 140 MHz, on a
detector power path (``scaled[9]`` to ``fall[30]`` of channel 1), after a
repair aimed at the plan's 0.3 ns floor, and one group of front-end sample
flops led the tree's mean by 0.507 ns (the project's clock check allows 0.5):
its tap came out 0.2 ns early on every net tried. The repair now aims at
0.35 ns, and each tap tries up to two extra buffers. The same netlist then
gave +0.584 ns and a lead of at most 0.393 ns.

Figures
-------

==================================  ==============  ==============  ==============  ==============
Figure                              base, no        base, spares    base, repair    derivative,
                                    spares, 40 um   and 120 um      at 0.35 ns      spares, 210 um
                                    channel         strip                           strip
==================================  ==============  ==============  ==============  ==============
global-route overflow (tracks)      18              5               2               4
utilization (project's count)       53.41%          53.27%          53.35%          53.12%
setup WNS slow, 140 MHz (flow)      +0.464          +0.530          +0.737          +0.685
setup WNS slow, 145.6 MHz (flow)    not run         +0.256          +0.462          +0.410
hold WNS fast, func / shift         +0.080 / 0.076  +0.061 / 0.056  +0.083 / 0.067  +0.049 / 0.049
router violations                   0               0               0               0
placed cells (no fill, tap, decap)  34,197          34,241          34,336          61,328
spare cells                         none            352 + 8         352 + 8         440 + 8
==================================  ==============  ==============  ==============  ==============

The spares add 3,919 um² to the base, while the base's other logic lost
about 6,400 um² after the move, mostly repair buffers, so the utilization
fell. The derivative with the 80 um channel and spares gave +0.584 ns,
53.23% and 38 tracks (``make route`` at commit 9053331).

Spares
------

``make check-floorplan-final`` on the base: 16 groups, 352 cells, the eight
revision partners 3.84 um or less from their ties, none on a scan chain or a
clock net, and every spare input on one of its group's five holding ties (at
most 8 loads each). The largest distance from any of 17,658 row points to
the nearest spare of each type is 342 um (OR2) to 364 um (XOR2) Manhattan,
248 to 266 um straight, the worst points lying at the strip's north-east
corner and at the west ends, where groups 10 and 11 had to move 50.6 um
below the table. The derivative's are 378 to 396 um (268 to 282 um
straight). The check failed on a DEF with group 5 removed ("15 spare groups
were found, not 16") and on a rewired DEF with a spare flop on a clock leaf,
a spare input moved off its holding tie and a partner removed (5 faults).

The stock tie repair of the floorplan step had replaced the eight revision
tie cells by new ones named after their loads, so ``flow/revision_ties.tcl``
marks them before it; each has one load, and they reach the routed DEF with
their names. The scan shift check (``scripts/scan_shift.sh``) first failed
the base with 4,458 flops on the chains against 4,474 scan flops: the 16
spare flops are off the chains by design, and it now counts them apart.
