dual-synth-1: the two-carrier derivative's synthesis and placement, by unit
===========================================================================

The derivative ``yapok_fht_dual`` (the RTL at ``CHANNELS`` = 2) was
synthesized with the project's synthesis script at 140 MHz, slow corner, at
commit 7da6c5c, and again at d40cd73 with the two shared-gain rules that the
plan's review added. The second netlist was placed on the frozen outline
(run dual-route-3).

========================  ==================  ==================  ==================
Figure                    7da6c5c             d40cd73             released block
========================  ==================  ==================  ==================
synthesized cells         51,560              51,640              28,205
flops                     7,719               7,763               4,582
standard-cell area        787,644 um²         791,978 um²         445,484 um²
macros                    7, 483,668 um²      7, 483,668 um²      5, 384,691 um²
========================  ==================  ==================  ==================

The synthesis report lines::

    [FLOW-040] 51560 cells, 7719 of them registers, area 1271311.9
    [FLOW-040] 51640 cells, 7763 of them registers, area 1275646.5

The rules add 44 flops: two ``request_live`` flags in the scheduler and, in
each detector, a 16-block history of mixed-attenuation flags with its
pipeline. The released block's netlist from the same script and RTL is
byte for byte the one of signoff-7.

Cells by unit
-------------

``scripts/unit_cells.py`` counts a flat netlist by unit. Registers, clock
gates and SRAM wrappers keep their hierarchical names through synthesis and
the logic between them does not, so a nameless cell is counted with the unit
of the registers that it feeds, and a cell that feeds none (port buffers,
clock tree) with the unit that drives it. Cells that neither walk reaches
are counted as clock tree and other. SRAMs, fill, tap and antenna cells are
left out. The placed columns are the netlist of ``3_place.odb``, after scan,
placement repair and port buffers, before the clock tree.

=========================  ===========  ==========  ===========  ==========
Unit                       Derivative,  Derivative  Released,    Released,
                           synthesized  placed      synthesized  placed
=========================  ===========  ==========  ===========  ==========
channel 0: nco_mixer       6,844        7,093       6,963        7,331
channel 0: decimator       6,136        6,370       6,066        6,313
channel 0: dwell_tracker   5,216        5,571       5,071        5,269
channel 0: gain_tracker    334          344         291          315
channel 0: pretrigger      440          780         450          867
channel 0: clock_gate      2            2           2            2
channel 1: nco_mixer       6,925        7,172
channel 1: decimator       6,054        6,286
channel 1: dwell_tracker   5,168        5,447
channel 1: gain_tracker    299          314
channel 1: pretrigger      445          764
channel 1: clock_gate      2            2
hop_scheduler              5,380        5,737       2,823        3,075
reg_file                   3,301        3,540       2,106        2,272
packet_framer              1,831        2,707       1,607        2,474
context_parser             1,604        1,801       1,562        1,717
reg_port                   1,286        1,495       928          1,093
hop_table                  284          598         276          540
fe_input                   80           123         53           90
core_reset_sync            2            8           2            16
clock tree and other       0            1,730       0            1,047
standard cells             51,633       57,884      28,200       32,421
=========================  ===========  ==========  ===========  ==========

The two channels' counts differ by up to 90 cells, because logic that
feeds registers of both channels is counted with the first one reached. The
second channel adds 23,433 synthesized cells: 19,022 in the channels and
their pre-trigger control, 2,557 in the scheduler (a second epoch counter
and hop decision), 1,195 in the register file and 358 in the register port
(the second channel's registers and counters), 224 in the framer (the round
robin and the second pair's read multiplexer), and 77 in the parser, the
input stage and the hop table's wrapper.

Decision
--------

The plan's outline formula with the released block's ratio of routed to
synthesized cell area (1.249) gave the first outline, 4,386 sites by 348
rows. The derivative was taken to a routed layout on it (dual-route-1 and
dual-route-2, record *dual-route-1*) and its outline sized from that.
