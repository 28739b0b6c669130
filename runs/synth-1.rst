synth-1 and place-1: first synthesis and the channel count
==========================================================

The whole RTL at commit 9079565 was synthesized with the project's synthesis
script at 140 MHz, slow corner, with ``CHANNELS`` = 2, and the netlist was
taken through floorplan, scan swap and stitch, and placement with timing
repair on an outline sized by the plan's formula (2,170 x 1,372 um die).

========================  ==================  ==================
Figure                    two channels        one channel
========================  ==================  ==================
synthesized cells         51,534              28,214
flops                     7,654               4,517
cell area, with macros    1,269,788 um²       827,112 um²
macros                    7, 483,668 um²      5, 384,691 um²
placed cells              about 50,100        not placed yet
========================  ==================  ==================

The synthesis report lines behind the two columns::

    [FLOW-040] 51534 cells, 7654 of them registers, area 1269788.3
    [FLOW-040] 28214 cells, 4517 of them registers, area 827111.9

Placement removed 1,809 buffers chosen before placement and added 266 port
buffers and about 130 net repair buffers, so the placed count was about 97%
of the synthesized one. The placed setup slack was +0.439 ns at the slow
corner and +1.456 ns at the fast one, with ideal clocks and no hold repair
yet (hold −0.523 ns, which the clock tree and hold repair are for).

The plan's unit estimates summed to about 34,000 cells for two channels. The
channel itself came out at 18,425 synthesized cells against 12,500 planned
(the decimator's 1,097 flops and the detector's 16-block history dominate),
the scheduler at 5,611 against 1,500 (four 48-bit adders a channel) and the
register port and file at 4,456 against 2,500 (twelve 32-bit counters and the
read multiplexer). Nothing in them is padding.

Decision. With the 97% ratio, two channels place at about 50,100 cells and
one channel at about 27,400. One channel is nearest to the planned 32,000, so
``CHANNELS`` is 1 from here on. The planned size is kept at about 32,000,
since the clock tree, hold buffers and repair come on top of the 27,400. The
two-channel run is kept only as this record.
