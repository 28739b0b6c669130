place-2: one channel through placement
======================================

The one-channel RTL (reset fixes of commit 3595b48) was synthesized and
placed with the flow of commit ef26a90 on the outline that the plan's formula
gives, 1,742.40 x 1,103.76 um (core 1,702.08 x 1,065.96 um).

==============================  ======================
Figure                          Value
==============================  ======================
synthesized cells               28,051 (4,517 flops)
synthesized area                826,466 um² with macros
placed instances                32,058
utilization, cells and macros   50.7%
scan chains                     7 of 632 to 633 flops on
                                ``core_clk``, chain 7 with
                                92 flops on ``reg_clk``
setup WNS, slow / fast          +0.686 / +1.734 ns
hold WNS, slow / fast           −0.517 / −0.217 ns
==============================  ======================

Slack is with ideal clocks, before the clock tree and hold repair. The worst
setup path ran from the hop table's read data through a buffer and an enable
gate into the register file's debug row register::

    u_hop_table.u_macro/A_DOUT ... u_reg_file.debug_row_data[*]   +0.686 (MET)

The plan wants every SRAM read captured at the macro's pins with no logic in
between, since those reads are the slowest paths and lose 0.275 ns more at
145.6 MHz. Commit 07a8c9b adds a plain capture register at the macro's
output for the debug read. The FIFO reads (+0.749 and +0.769 ns) already go
straight into flops.

The floorplan check passed on this placement and failed, as it should, on a
copy of the DEF with the hop table turned to R270 ("macro u_hop_table.u_macro
is R270, not R0"). The equivalence proof of the global placement's netlist
against the RTL passed in 47 s, and failed on a copy with one NAND gate
turned into a NOR (NOT-EQUIVALENT, exit 1).

Not run at this stage: the clock tree, routing, and every sign-off check of
the layout.
