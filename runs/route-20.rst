route-20 and dual-route-7: release 1.2 on the frozen outlines
=============================================================

Both cells were taken from synthesis to GDS with ``make route`` on the
release 1.2 RTL (commit 9f85b85): the detector's narrower arithmetic
(sweep-2), its two pipeline stages fewer, and the NCO's sine table as base,
slope and residual per 4 entries. Outline, pins, SRAM places, grid and flow
settings are release 1.1's. The clean rebuild of signoff-12 gave the same
layouts, byte for byte in their routed DEFs.

======================================  ==============  ==============  ==============  ==============
Figure                                  yapok_fht 1.1   yapok_fht 1.2   dual 1.1        dual 1.2
                                        (route-18)      (route-20)      (dual-route-6)  (dual-route-7)
======================================  ==============  ==============  ==============  ==============
synthesized standard cells              31,389          29,141          58,128          53,117
synthesized area (um²)                  481,460         450,855         862,693         798,826
routed standard-cell area (um²)         597,320         560,548         1,063,554       985,076
utilization (project's count)           55.27%          53.20%          55.73%          52.90%
setup WNS slow, 140 MHz (flow, final)   +0.605          +0.488          +0.205          +0.599
setup WNS slow, 145.6 MHz (flow)        +0.330          +0.348          −0.070          +0.325
hold WNS fast (flow, final)             +0.072          +0.081          n/a             +0.037
global-route overflow (tracks)          94              330             1               3
router violations                       0               0               0               0
======================================  ==============  ==============  ==============  ==============

By unit (um², ``scripts/unit_area.py`` on the synthesized and routed
netlists; the derivative's two channels are summed), the detector lost 26,355
um² a channel in the released block and the NCO's four sine tables 10,206
um². The rest of the block is within 1,000 um² of release 1.1. The whole
tables are in the plan's section *Size and channel count*.

The derivative's register paths now keep +0.599 ns at 140 MHz in the flow
(release 1.1: +0.205 ns, at ``q_total`` in channel 1's detector mixer). The
block sums' path is now the normalizing shift of a 17-bit product, with its
amount from flops, and adds of 14 to 16 bits, where it was a 19-bit shift
with a subtract in front and adds of 21 to 23 bits. At 145.6 MHz the
derivative meets with +0.325 ns, and its worst path is now a power register
of the detector (``fall[29]``).

Spending the slack (tried and dropped)
--------------------------------------

The same netlists were first laid out with the layout tool's setting that
gives slack beyond the repair targets to area, and with the placement repair
aimed at 0.3 ns (see *route-19*):

============================================  ==============  ==============
Figure                                        yapok_fht       dual
============================================  ==============  ==============
utilization                                   53.09%          52.50% (below
                                                              52.5 by 0.005)
setup WNS slow, 140 MHz (flow, final)         +0.339          +0.340
setup WNS slow, 145.6 MHz (flow)              +0.065          not run
============================================  ==============  ==============

It took the released block's worst register path to within 0.04 ns of the
plan's 0.3 ns at 140 MHz and its 145.6 MHz slack to the ECO round's margin
(0.06 ns), and it put the derivative just under the band. The targets are set
by the ECO's needs, and spending the rest buys 0.1 to 0.4 points of
utilization that neither cell needs, so the flow does not spend it.

Global-route overflow
---------------------

The released block's global route leaves 330 tracks of overflow, 267 of them
vertical at x 1,692 to 1,699 um, y 600 to 800 um. That is the 40 um channel
between the hop table's east end and the core's east edge, which carries
every net that passes the table between the framer below it and the FIFO's
high half and the packet stream's upper pins above it (about 65 by the data
flow, ``flow/macros.tcl``), beside the context stream's 63 pins within 65 um
near y 600. The channel holds about 100 tracks on Metal2 and Metal4 at the
global router's reserves, and the ring margin is closed to vertical wiring.
The same column held 91 of release 1.1's 94 tracks (signoff-11's congestion
report; *route-17* had named the tightest area of the final route instead).
How many nets pass depends on where the placer puts the framer's cells, so
the count moves between runs (149 tracks in the run that spent the slack).
Pins and the table's place are frozen, and the detailed router leaves no
violation, so no change was made. The derivative's channel there is 80 um
wide, and it leaves 3 tracks.
