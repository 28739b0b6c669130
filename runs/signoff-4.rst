route-5 and signoff-4: a clean rebuild with the scan and crossing fixes
=======================================================================

Commit 7ca30b8 gates the scan outputs by ``test_mode``, bounds the shift
mode's register-port crossing by its registers, and lists the core reset's
crossing into ``reg_clk``. A fresh clone of that commit was built from
synthesis to GDS with ``make route`` (about 10 minutes on 8 threads) and then
signed off whole with ``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF FAIL yapok_fht (not signed off): 27 passed; failed: slack

Crossings, electrical, DRC, LVS, routing, antennas, the grid, IR drop,
power, equivalence, the RTL match, gate simulation, coverage and mutants all
passed. The shift mode's setup, which failed by 36.7 ns before, now passes.

=============================  ==========  ==========  ==========
Figure                         slow        typical     fast
=============================  ==========  ==========  ==========
setup slack, func              +0.281 ns   +1.500 ns   +1.773 ns
hold slack, func               +0.202 ns   +0.139 ns   +0.062 ns
setup slack, shift             +0.281 ns   +3.050 ns   +4.521 ns
hold slack, shift              −0.421 ns   −0.276 ns   −0.192 ns
=============================  ==========  ==========  ==========

Placed cells 33,042, utilization 51.6% (cells 556,297 um² and macros 384,691
um² over a core of 1,705.92 x 1,069.74 um), static drop 1.23 mV (0.10%),
power 52.2 mW, clock slew 121 ps, clock skew 0.527 ns, port skew 0.424 ns,
router violations 0.

The one failing class::

    fail hold/shift/slow_1p08V_125C: -0.42116 ns (at least 0), scan_en to g_channel[0].u_pretrigger.bank_data_q[1][5]$_DFF_P_/SCE; 241 of 14005 endpoints miss

Cause. ``scan_en`` carries an input delay on both tester clocks, so its
``reg_clk`` delay is also held against the ``core_clk`` flops, whose tree
arrives about 0.9 ns later than ``reg_clk``'s. A trial that cut those
cross-clock paths with false paths passed every slack item but failed
``constrained``, which wants a bound on every path between the clocks
(``crossings/shift: reg_clk to core_clk: no bound on the paths to ...``), and
a bound cannot hold 20 ns of tester delay under the 6.8 ns limit. The next
step is to time shift with one tester clock on both ports, or to repair hold
on the ``scan_en`` tree in the shift mode, and it was not run here.

The slow-corner setup slack of +0.281 ns is under the plan's 0.3 ns floor,
where route-4 had +0.586 ns from the same flow. The difference was not
analysed in this run.

The project's own checks on route-5: scan shift simulation, unknowns after
reset, the TopMetal2 measure (no TopMetal2 in the GDS) and utilization
(51.56%, inside its band of 51.5 to 54.5%) passed. The floorplan check first
failed on the final DEF (chains 5 and 6 held no flop), because routing had
put an antenna diode on ``scan_in[5]`` and ``scan_in[6]``; the check now
passes diodes by and passes. The clock check failed one item::

    FAIL u_packet_framer.u_fifo_high.u_macro/A_CLK leads its flops by 0.432 ns at the slow corner, outside 0.55 to 0.85 ns

That is the FIFO's write port, whose address and data have over 4 ns of
setup slack, and sign-off's hold on it passed, so the miss costs no margin
at 140 MHz. It stays listed.
