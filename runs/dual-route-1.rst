dual-route-1 to dual-route-4: the derivative's layouts and its outline
======================================================================

Four layouts of ``yapok_fht_dual`` were taken from synthesis to GDS with the
project's flow (``make route LEVEL=yapok_fht_dual``), eight threads, each in
about five minutes. The floorplan, grid, clock tree and scan scripts are the
released block's. They read the channel count from the design, and the
released block rebuilt with them to the same routed DEF as in signoff-7
(SHA-256 ``413943c94352af28``), checked after the script changes and again
after the RTL change of d40cd73.

===========================  ===============  ===============  ===============  ===============
Figure                       dual-route-1     dual-route-2     dual-route-3     dual-route-4
===========================  ===============  ===============  ===============  ===============
RTL                          7da6c5c          d40cd73          d40cd73          d40cd73
outline (sites x rows)       4,386 x 348      4,386 x 348      4,398 x 348,     4,398 x 348
                                                               frozen
hop table channel            40 um            40 um            40 um            80 um
global-route overflow        not read         not read         1,042 tracks     80 tracks
standard cells (routed)      59,800           60,525           60,224           59,975
standard-cell area           975,623 um²      988,084 um²      982,189 um²      981,307 um²
utilization                  52.7%            53.1%            52.8%            52.8%
setup WNS, slow / fast       +0.939 / +1.780  +0.779 / +1.800  +0.514 / +1.757  +0.843 / +1.756
hold WNS, slow / fast        +0.104 / +0.059  +0.133 / +0.062  +0.119 / +0.069  +0.099 / +0.049
shift hold WNS, fast         +0.059           +0.039           +0.069           +0.049
router violations            0                0                0                0
clock check                  passed           passed           passed           passed
===========================  ===============  ===============  ===============  ===============

Slack is the flow's own reading of the final layout (``6_final_timing_*``),
which runs 20 to 85 ps pessimistic against sign-off on the released block.
Each utilization counts standard cells without fill, tap or antenna cells,
plus the macros, over the core.

Outline. Dual-route-2, with the final RTL, routed 988,084 um² of standard
cells, 1.248 times the 791,978 um² that synthesis gives, close to the
released block's 1.249. At 53% the core needs (988,084 + 483,668) / 0.53 =
2,776,891 um², so the outline was sized once to 4,398 sites by 348 rows
(2,111.04 x 1,315.44 um, 2,776,946 um²) and frozen. Dual-route-3 and dual-route-4
on it landed at 52.8%, inside the band of 52.5 to 53.5%. The routed area moves by about
1% between runs with the repair, which is why the estimated outline's 53.1%
and the frozen one's 52.8% differ by more than the 0.4% of core area.

Floorplan. The macros were placed as the plan's table gives them: channel
1's banks at x 469.92 and 886.56 um on the north edge, channel 0's on the
south edge, the FIFO halves at the east end and the hop table off the east
edge. The placed picture shows the two channel bands filling the west two
thirds, with the parser and framer in the east third between the FIFO
halves, as planned.

The first three runs went on to detailed routing without a look at the
global route, and only dual-route-3's log was read: its global route left
1,042 tracks of overflow (Metal2 672, Metal4 278), almost all vertical, in the
40 um channel between the hop table and the east core edge at y 800 to
1,000 um::

    Total          2032463        447476           22.02%             9 / 10 / 1042
    [INFO GRT-9011] Tightest area (2073.6, 864.0) (2102.4, 892.8) um: 135% of what detailed routing can fill

The nets in it were the context parser's beat and staging registers, the
FIFO high half's read data and the stream ports' buffers. With two channels
the scheduler sits at the table's height west of it (median x 1,219 um,
y 881 um), and the parser, which writes the table from below, spread to both
sides of the table (214 of its 494 flops above it), so about twice as many
nets pass the table's east end as in the released block. The channel holds
about 116 vertical tracks at the router's reserves. Dual-route-4 widened it
to 80 um, and the global route fell to 80 tracks of overflow, no gcell edge
more than 4 over, at the table's two ends::

    Total          1937975        441310           22.77%             4 /  1 / 80

The detailed router left no violation in any of the four runs. Keeping the
parser below the table (the cause) would need a region or a move of the
scheduler, which was not tried.

Clock tree (dual-route-4). The root delay chain came out at five buffers
(0.64 ns), and the nine SRAM groups were tapped 0.58 to 0.74 ns ahead of
their flops at the slow corner, inside the plan's 0.55 to 0.85 ns (clock
check passed). The FIFO ports took taps of six or seven buffers from the root
chain, since the FIFO halves lie about 2.1 mm from the clock pin, and the
bank gates and the hop table one to five buffers from the tree::

    clock     corner   pins  mean (ns)      min      max     skew
    core_clk  slow    7671      2.299    1.934    2.358    0.424
    u_core.u_hop_table.u_macro/A_CLK                 slow      1.577       2.320     0.743
    u_core.g_channel\[0\].u_pretrigger.u_bank_1.u_macro/A_CLK slow      1.710       2.285     0.575

At 145.6 MHz. Dual-route-4 was timed with the functional constraints at
6.868 ns (``make timing-145 LEVEL=yapok_fht_dual``, a measurement). No
endpoint fails at either corner::

    slow   setup WNS   0.568 TNS    0.000 failing    0   hold WNS   0.099 TNS    0.000 failing    0
    fast   setup WNS   1.661 TNS    0.000 failing    0   hold WNS   0.049 TNS    0.000 failing    0
    worst setup at the slow corner, by group (under 1.5 ns):
      register to register       0.568  u_core.g_channel[1].u_channel.u_dwell_tracker.result_request[0]$_DFFE_PP_/D
      SRAM read                  0.701  u_core.u_hop_scheduler.capture_data_q[0]$_DFF_P_/D
      front-end port             0.837  u_core.u_fe_input.sample_q[11]$_DFF_P_/D
      stream port                0.908  u_core.u_packet_framer.fifo_reserved[8]$_DFF_PP0_/D
      crossing or reset          1.154  u_core.u_reg_port.read_data[25]$_DFFE_PP0P_/D

Dual-route-3, with the narrow channel, read +0.239 ns there (the hop
decision of channel 1, ``due_q``).

So a timing ECO of the derivative to 145.6 MHz would start with no failing
endpoint in the flow's reading, which runs pessimistic against sign-off.

Own checks on dual-route-4: floorplan and scan (chains of 1,095 to 1,096
flops on ``core_clk`` and 92 on ``reg_clk``, the table 80 um off the east
edge), scan shift through every chain, no unknown control output after
reset, no TopMetal2, utilization 52.76% and no signal wire along the ring
margin, all passed. Dual-route-3 passed the same checks at 52.80%.
