eco-1: the one round of the 145.6 MHz timing ECO on route-16
=============================================================

``make eco`` ran one round on the routed base database of route-16, with
``core_clk`` at 6.868132 ns, a setup margin of 0.06 ns and a hold margin of
0.02 ns (*Timing ECO for the second stepping*). The round's own timing,
extracted as sign-off extracts, before any change::

    slow   setup WNS   0.313 TNS    0.000 failing    0   hold WNS   0.136 TNS    0.000 failing    0
    fast   setup WNS   1.659 TNS    0.000 failing    0   hold WNS   0.052 TNS    0.000 failing    0
    endpoints under the margins (setup 0.060 ns, hold 0.020 ns): 0

No endpoint fails at 145.6 MHz, and none lies under the margins, so the round
changed nothing. The worst setup endpoint of each group at the slow corner:

=======================  =========  ==================================================
Group                    Slack      Endpoint
=======================  =========  ==================================================
register to register     +0.313     ``u_decimator.pair_value[42]``
SRAM read                +0.632     ``u_reg_file.debug_pins[58]`` (hop table)
stream port              +0.687     ``u_packet_framer.fifo_reserved[8]``
front-end port           +0.814     ``u_fe_input.sample_q[23]``
crossing or reset        +1.284     ``u_reg_port.read_data[19]``
=======================  =========  ==================================================

==========================  ==========  ==========
Changes                     Count       Share
==========================  ==========  ==========
added                       0           0%
removed                     0           0%
resized                     0           0%
moved                       0           0%
nets routed again           0           n/a
==========================  ==========  ==========

After the round the timing is unchanged (the same lines as above). The shift
mode reads the same as the base's, and the round's netlist is proved equal to
the base netlist::

    equivalence: proved equal to the base netlist, registers paired by name, scan included

This is the outcome that the base's 0.3 ns floor for register paths was
built for: the base meets the new period with room, so the ECO revision is
the base database with the second stepping's constraints.

Trial of the round on a copy
----------------------------

Since the round made no change here, its repair, legalization, rerouting,
proof and frozen checks were tried on a copy of route-5's database, with the
setup margin raised to 0.45 ns so that some endpoints fell under it (two
rounds, with the scripts as they stood before the ECO plan's review). The
rounds resized 29 cells and moved 7 (36 of route-5's 33,042 placed cells,
0.11%) and rerouted 108 nets with no violation left. Both rounds were proved
equal to the base netlist, and a copy with one ``and2`` swapped for an
``or2`` was not (``NOT-EQUIVALENT``, exit 1). Sign-off's frozen check passed
6 of 6, the project's SRAM and grid check passed, and sign-off's slow setup
at 145.6 MHz went from +0.2807 to +0.4297 ns. A trial of hold repair (hold
margin 0.1 ns) added 220 cells and resized 79; the shift gate then stopped it,
because the shift mode's hold TNS got worse. The project's frozen check fails
on a copy with the hop table moved 4.8 um::

    FAIL gone: macro u_hop_table.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist 941280 491400 R0 FIRM
    FAIL new:  macro u_hop_table.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist 936480 491400 R0 FIRM

Sign-off
--------

The ECO revision's sign-off (run record *signoff-7*) passed every check at
145.6 MHz but the frozen check, which stops because the ECO's layout is the
base's byte for byte. Slow setup +0.394 ns and fast hold +0.049 ns at
sign-off, against the round's own +0.313 and +0.052 ns.
