cts-1: the clock tree and the early taps
========================================

The placed database (one channel, 4,490 flops on ``core_clk``, 92 on
``reg_clk``) was given a clock tree at the slow and fast corners with leaves
of at most eight sinks.

With no bound on skew the tree builder spent skew on data paths. The
registers of ``core_clk`` spread from 0.71 to 1.38 ns at the slow corner
(668 ps), the FIFO low half was clocked at 1.36 ns and the hop table at
0.75 ns, so neither the port registers nor the SRAM advance of the plan's
timing budgets were under control. A bound of 0.15 ns gave a balanced tree::

    [INFO CTS-0901]  Latency 712.2 - 1380.3 ps, skew 668.1 ps   (no bound)
    [INFO CTS-0901]  Latency 1110.9 - 1285.2 ps, skew 174.3 ps  (bound 0.15 ns)

The tree is built with that bound. The SRAM clock pins, the two bank gates
and the 28 front-end port flops are taken off ``core_clk`` before the tree is
built, so the builder does not balance them, and are then hung on the tree
nets that give the planned lead: about 0.7 ns ahead of the flops around each
SRAM (the bank gates counted inside it) and about 0.25 ns ahead of the mean
for the port flops. Each bank gate and port flop was first moved beside its
macro pin or port. Repair after the tree, with the constraints read again and
0.3 ns of setup margin, resized 2,510 cells and added 31 hold buffers.

Figures on the routed and extracted layout of route-4, from
``flow/check_clocks.tcl``:

====================================  =============  =============
Figure                                slow           fast
====================================  =============  =============
``core_clk`` mean arrival             1.392 ns       0.597 ns
``core_clk`` registers, min to max    1.015–1.499    0.432–0.633
``core_clk`` skew, all registers      0.484 ns       0.201 ns
``reg_clk`` mean arrival, skew        0.484, 0.003   0.207, 0.002
front-end port flops, lead on mean    0.32–0.38 ns   0.15–0.17 ns
SRAM advance, least to most           0.61–0.75 ns   0.27–0.32 ns
====================================  =============  =============

The skew over all registers includes the early port flops; the balanced rest
keeps within the script's 0.3 ns. The FIFO high half came out least early
(0.61 ns on ``A_CLK``), since no tree net near it gave an earlier tap.

The clock check was also run on the placed database, whose clock is one
unbuffered net. It failed there, as it must, with ten findings such as::

    FAIL core_clk skew of 78.126 ns at the slow corner, over 0.30 ns
    FAIL u_hop_table.u_macro/A_CLK leads its flops by 0.270 ns at the slow corner, outside 0.55 to 0.85 ns
