signoff-6: route-14 from a clean checkout, one clock pin group over the slew limit
==================================================================================

A clean clone of commit 53fc3ea was built with ``make signoff
SIGNOFF_FLAGS=--record``. It rebuilt route-14 (its DEF is byte for byte the
one built in the working tree, and in a third folder) and signed off the
base::

    FAIL  clocks       14 of 16 items passed, 361 s
            fail slew/func/typ_1p20V_25C: 152.43 ps (at most 150), u_fe_input.sample_q[22]$_DFF_P_/CLK; 8 of 4582 pins over
    SIGNOFF FAIL yapok_fht (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed, DRC included (2,226 s). The ECO revision's
sign-off read the same miss on the same layout, and was stopped before its
DRC once the cause was clear.

Cause. The eight flops over the limit are one group of front-end sample
flops, which stand beside their pins along about 280 um of the west edge and
hang on one early tap. The tap's last stage was a ``sg13g2_buf_4``, which
drove that wire and eight clock pins with a 152 ps edge at the typical
corner. Route-13 had the same tap at 147 ps; the ring margin's obstructions
moved a few wires and took the last 5 ps.

Fix. The last stage of every tap is now a ``sg13g2_buf_8`` (commit
d43cd54). With the stronger driver the taps' arrivals moved, and route-15
put the hop table's clock 0.547 ns ahead of its flops, 3 ps under the
plan's band. The tap search then learned the placement estimate's bias on
clock wires (about 0.075 ns a millimetre, since the estimate prices clock
wires as heavy as signal wires), tries twelve candidate nets rather than
six, and aims at 0.7 ns again. Route-16 puts every SRAM clock pin 0.62 to
0.66 ns ahead, and a partial sign-off of it passes clocks (107 ps of clock
slew), slack and electrical.

==========  ===========  ===========  ============  ===========  ===========
Run         Clock slew   SRAM lead    Setup, slow   Hold, fast   Shift hold
==========  ===========  ===========  ============  ===========  ===========
route-14    152.4 ps     0.62-0.71    +0.767        +0.059       +0.140
route-15    not run      0.547-0.79   not run       not run      not run
route-16    107.4 ps     0.62-0.66    +0.669        +0.049       +0.128
==========  ===========  ===========  ============  ===========  ===========

Slack in ns at sign-off, functional mode (route-16 from ``--only
clocks,slack,electrical``). SRAM leads are the project's clock check at the
slow corner.

Flow against sign-off
---------------------

On route-14 the flow's final report (``flow/final_timing.tcl``) and
sign-off read these slacks on sign-off's ten worst endpoints:

==============================================================  ========  ========
Endpoint (setup, slow corner)                                   Flow      Sign-off
==============================================================  ========  ========
``u_decimator.pair_value[21]``                                  +0.682    +0.767
``u_hop_scheduler.g_channel[0].due_q``                          +0.727    +0.799
``u_decimator.pair_value[42]``                                  +0.728    +0.806
``u_dwell_tracker.result_trim[5]``                              +0.745    +0.827
``u_nco_mixer.low_product_c[58]``                               +0.757    +0.832
``u_nco_mixer.low_product_c[59]``                               +0.763    +0.836
``u_decimator.pair_value[43]``                                  +0.759    +0.840
``u_decimator.pair_value[41]``                                  +0.764    +0.845
``u_packet_framer.fifo_reserved[8]``                            +0.830    +0.851
``u_dwell_tracker.power[31]``                                   +0.797    +0.877
==============================================================  ========  ========

==============================================================  ========  ========
Endpoint (hold, fast corner)                                    Flow      Sign-off
==============================================================  ========  ========
``u_hop_table.u_macro/A_DIN[44]``                               +0.061    +0.059
``u_hop_table.u_macro/A_DIN[49]``                               +0.064    +0.060
``u_hop_table.u_macro/A_DIN[46]``                               +0.064    +0.061
``u_hop_table.u_macro/A_DIN[19]``                               +0.076    +0.073
``u_hop_table.u_macro/A_DIN[63]``                               +0.074    +0.074
``u_hop_table.u_macro/A_DIN[52]``                               +0.079    +0.077
``u_hop_table.u_macro/A_DIN[56]``                               +0.080    +0.079
``u_hop_table.u_macro/A_DIN[31]``                               +0.082    +0.079
``u_hop_table.u_macro/A_DIN[51]``                               +0.082    +0.079
``u_fe_input.g_copy[0].copy_q[20]`` (scan input)                +0.085    +0.082
==============================================================  ========  ========

Hold agrees within 4 ps. Setup reads 21 to 85 ps worse in the flow, on the
safe side and somewhat outside the 50 ps aimed at. These are long chains of
small gates (the decimator's sums, the mixer's products, the detector's
trim), where the flow's extraction puts about 0.05 fF more on each via than
sign-off's does (run record *timing-1*). The flow's figure is therefore the
one that the repairs aim at, and sign-off sees more margin. The listed
endpoints were timed in a scratch session that read the flow's SPEF of each
corner and the functional constraints, as ``flow/final_timing.tcl`` does.
