route-6  to route-13: the frozen outline, the hop table channel and the clock roots
===================================================================================

These runs took the block from the outline that the sizing factor 1.3 gave
(signoff-4, 51.6% utilization, die 1,934,031 um² against the limit of
1,885,000) to the frozen outline, with the floorplan fixed at the cause of
route-1's overflow beside the hop table. Each is a whole ``make route`` from
synthesis or from the stage that changed, on 8 threads (1.5 to 2.5 minutes).
Timing below is the flow's own until route-9, and from route-9 on the flow's
final report with the extraction and corner spread that sign-off uses
(run record *timing-1*).

Outline. The core is 3,510 sites by 279 rows (1,684.80 x 1,054.62 um), sized
from signoff-4's routed standard-cell area of 556,297 um² plus 384,691 um² of
macros at 53%. The die is 1,725.12 x 1,092.42 um, 1,884,557 um². The
project's utilization check now holds the routed layout to 52.5 to 53.5%, and
fails route-5's routed DEF::

    utilization: 33042 cells 556297 um2, 5 macros 384691 um2, core 1824891 um2, 72679 fill, decap and tap cells left out
    utilization: FAIL routed layout at 51.56%, outside 52.5 to 53.5%

Pins and the hop table. Route-1 overflowed by 545 tracks in the ring margin
beside the hop table, because the context pins lay above the table and the
packet pins below it while their logic sat on both sides. The packet
stream's pins are now split by half: ``pkt_data[63:32]`` and the handshake
above the table beside the FIFO's high half, ``pkt_data[31:0]`` below it
beside the low half, and the context stream below it beside the parser. The
table splits the free east edge in proportion to the pins on each side.

Runs
----

route-6, table flush with the east edge. The new pins took most of the
crossing nets away, but global route still ended over capacity at both ends
of the table, inside the core and in the ring margin::

    [INFO GRT-9038] Overflow: 25 tracks on 20 gcell edges, 0 edges short of tracks.
    comment: capacity:7 usage:11 congestion:4
    bbox = (1706.4000, 633.6000) - (1713.6000, 640.8000) on Layer -

The run also had the new ``core_clk`` root chain (below) without a matching
``reg_clk`` chain, so ``scan_en`` had to be held 1.3 ns longer at the
``core_clk`` flops than at the ``reg_clk`` flops, and hold repair put in 2,970
buffers::

    [INFO RSZ-0032] Inserted 2970 hold buffers.
    area: 36137 standard cells, 599842 um2; ... utilization 55.4%

route-7. The table stands 40 um off the east edge, and a soft blockage keeps
logic out of the channel. Global route has no capacity in the ring margin on
the layers that run along each edge (``flow/ring_margin.tcl``). The
``reg_clk`` tree got its own root chain, balanced to ``core_clk``'s mean
arrival (1.56 against 1.62 ns), and hold repair behind the tree fell to 46
buffers, 52.7% utilization. Overflow fell to 7 tracks, all at the table's
south-west corner, where the scheduler's table capture register, the bank's
data and the FIFO's write data turn round the table.

route-8. A second soft blockage covers 40 um west of the table. One track
remained, on Metal3 beside the mixer.

route-9. The flow's wire values follow sign-off's extraction
(``flow/layer_rc.tcl``, run record *timing-1*), Metal3 keeps a reserve of
0.45 behind the tree, and the flow's last report times each mode and corner
as sign-off does::

    final mode func  corner slow setup WNS   0.517 TNS     0.000  hold WNS   0.177 TNS     0.000
    final mode func  corner fast setup WNS   1.721 TNS     0.000  hold WNS   0.073 TNS     0.000

One Metal2 track remained, at x 785 to 792 um in the middle band, under a
TopMetal1 strap whose via stacks to the rails take about a third of the
vertical tracks, with Metal2 the busiest layer (35% of its share).

route-10. Metal2 keeps 0.55. Global route ended clean, but the clock check
failed::

    FAIL u_packet_framer.u_fifo_high.u_macro/A_CLK leads its flops by 0.851 ns at the slow corner, outside 0.55 to 0.85 ns

The tree hook measured this tap at 0.708 ns on the placement estimate, which
now reads clock nets heavy, and routing brought it 0.14 ns further ahead.

route-11  and route-12. The SRAM taps aim at 0.65 ns (route-11, the same tap
routed to 0.853 ns) and then 0.6 ns (route-12, every SRAM clock pin 0.62 to
0.72 ns ahead, passed). Route-12 overflowed one Metal2 track in the same
gcell under the strap as route-9.

route-13. Metal2 keeps 0.45. Global route ended with no overflow, and the
layout went to a whole sign-off (run record *signoff-5*). A new check of the
routed DEF (``scripts/ring_margin.py``) then found that the global router's
capacity cut in the ring margin had not kept wires out of it::

    ring margin: FAIL scan_in[6] on Metal3 runs from (468.96, 0.84) to (989.20, 0.84) um in the margin
    ring margin: FAIL 109 signal wires run along the margin

Most were context pins whose input buffers stand up to 170 um along the
edge, and one a scan input that passed under pre-trigger bank 0 in the
south margin (the router's guide already ran there on Metal1). Route-5's
routed DEF fails the same check with 330 wires.

route-14. Routing obstructions now close the ring margin on the layers that
run along each edge (Metal2 and Metal4 at the west and east, Metal1, Metal3
and Metal5 at the north and south), set before global route. Global route
ended with no overflow and detailed routing with no violations, and the
check passes. Its figures are those of route-13 within 0.03 ns.

Clock roots
-----------

The FIFO halves lie about 1.7 mm from the clock pin, and a tap straight from
the pin reached them only 0.2 ns ahead of the flops on route-6's placement.
The clock tree hook now measures, for each SRAM, a trial tap from the pin,
and puts a chain of buffers between the pin and the tree's root until the
slowest SRAM can lead its flops by the target and 0.1 ns more. In shift the
tester drives both clock pins and ``scan_en`` from one edge, so the
``reg_clk`` tree gets a chain of its own up to ``core_clk``'s mean arrival.
On route-13::

    clock: core_clk root delay 0.513 ns asked, 0.615 ns from 5 buffers
    clock: reg_clk root delay 1.529 ns asked, 1.611 ns from 13 buffers

Results
-------

========  =========  ==========  ===========  ===========  ========  =======  ===========
Run       Cells      Util. (%)   Setup slow   Hold fast    Overflow  Router   Clock check
========  =========  ==========  ===========  ===========  ========  =======  ===========
route-5   33,042     51.6        +0.740 *     +0.082 *     5         0        fails 0.432
route-6   36,137     55.4        +0.590 *     +0.070 *     25        0        passes
route-7   32,838     52.7        +0.553 *     +0.080 *     7         0        passes
route-8   33,191     52.8        +0.602 *     +0.049 *     1         0        not run
route-9   33,581     53.1        +0.517       +0.073       1         0        passes
route-10  33,581     53.1        not run      not run      0         0        fails 0.851
route-11  n/a        n/a         not run      not run      0         0        fails 0.853
route-12  33,116     53.1        +0.715       +0.069       1         0        passes
route-13  33,114     53.0        +0.692       +0.067       0         0        passes
route-14  33,115     53.1        +0.682       +0.061       0         0        passes
========  =========  ==========  ===========  ===========  ========  =======  ===========

Slack in ns, functional mode. Figures marked * are the flow's nominal
extraction read at both corners, about 0.4 ns better than sign-off at the
slow corner (*timing-1*). Route-10 and route-11 stopped at the clock check,
so their timing reports were not rebuilt. On route-13 the shift mode reads
+1.060 ns of setup and +0.165 ns of hold at the slow corner and +0.067 ns of
hold at the fast one, where signoff-4 had −0.421 ns of shift hold.

Route-13 timed under the second stepping's constraints (``CORE_PERIOD`` =
6.868132 ns, the same port shares) reads +0.417 ns of setup at the slow corner
and +1.630 ns at the fast one, so no endpoint fails there on the flow's
timing. The worst endpoints are the detector's trim result, the decimator's
pair sums and the scheduler's hop decision.

The floorplan check fails route-5's routed DEF on the table's place, the
stretches of the east pins and the utilization::

    FAIL utilization 51.6% lies outside 52.5 to 53.5%
    FAIL hop table u_hop_table.u_macro stands 0.32 um off the east core edge, not 40 um
    FAIL pin ctx_data[0] at y 610.3 um lies outside the lower stretch of the east edge
