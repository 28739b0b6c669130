route-1 to route-4: global route overflow beside the hop table
==============================================================

The first global route of the tree (cts-1) kept the floorplan's capacity
reserve (0.80, 0.65, 0.50, 0.15 and 0.15 on Metal1 to Metal5) and ended with
overflow, so detailed routing was not started::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          136445         46508           34.09%             0 /  8 / 424
    Total          1233510        277850           22.53%             6 / 10 / 545

Cause. The overflow sat almost all on vertical edges in the ring margin at
x 1,700 to 1,742 um, beside the east end of the hop table, and the congestion
report named mostly ``pkt_data``, ``ctx_data`` and the parser's
``beat_data_q`` there. The packet pins lie south of the hop table and the
context pins north of it, while the high half of the packet output register
sits by the FIFO high half on the north edge, and part of the parser sits
south of the table. The table is flush with the east core edge and blocks
Metal1 to Metal4, so every such net passes it in the 20 um margin, where the
reserve left too few vertical tracks for them. Usage elsewhere was
low (13 to 34% a layer).

Fix. From global route on, Metal2, Metal4 and Metal5 keep no reserve and
Metal3 keeps 0.2 (``flow/global_route.tcl``), and a whole global route runs
again after the repairs, since the incremental one left 25 tracks over at the
table's south-east corner. Tried at global route alone:

==========================================  ==========  ================
Reserve, Metal1 to Metal5                   Overflow    Edges short
==========================================  ==========  ================
0.80 0.65 0.50 0.15 0.15 (floorplan's)      545         2,981 at first
0.80 0.50 0.40 0.15 0.15                    447         0
0.80 0.40 0.30 0.15 0.15                    180         0
0.80 0.30 0.30 0.05 0.05                    27          0
0.70 0.15 0.30 0.00 0.00                    14          0
0.70 0.00 0.20 0.00 0.00                    2           0
==========================================  ==========  ================

After the repairs and the second whole route, 5 tracks remain over on 5 gcell
edges at the hop table's corners, with no edge short of real tracks::

    [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 0 edges short of tracks.

Detailed routing on Metal1 to Metal5 then took 43 s and ended clean, and no
antenna was left::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The GDS merge first failed because the kit's SRAM layouts were not given to
it (``LEF Cell 'RM_IHPSG13_1P_256x32_c2_bm_bist' has no matching GDS/OAS
cell``). They are now named in the routing settings.

The first sign-off of route-2 (signoff-1) then found one parser register
over its capacitance limit on the extracted wires (339.6 fF against 300) and
the eight ``scan_out`` ports driven straight by the stitch's gates. Design
repair behind global route now keeps 20% from the capacitance limit, and the
clock tree hook gives each scan output a ``sg13g2_buf_4`` beside its pin
(route-3). Its sign-off (signoff-2) passed the electrical check but read
+0.273 ns of setup slack at the slow corner, against the flow's +0.778 ns, on
a register read path through a ``sg13g2_a22oi_1`` driving 155 fF with a 2.0 ns
edge::

    1  154.8029    1.9997    1.6297    5.9519 ^ _26616_/Y (sg13g2_a22oi_1)
                                        0.2731   slack (MET)

Repair behind global route now also keeps edges under 1 ns (route-4), which
added 250 buffers and brought sign-off's slack to +0.586 ns. The margins are
set in the global route hook, so the placement's own repair is unchanged.

============================  ============  ============  ============  ============
Figure, routed                route-1       route-2       route-3       route-4
============================  ============  ============  ============  ============
global route overflow         545           5             7             11
edges short of tracks         2,981 first   0             0             0
router violations             not run       0             0             0
setup WNS, func, slow         not run       +0.731 ns     +0.778 ns     +0.737 ns
hold WNS, func, fast          not run       +0.068 ns     +0.068 ns     +0.063 ns
sign-off setup, func, slow    not run       +0.644 ns     +0.273 ns     +0.586 ns
standard cells                not run       32,935        32,912        32,996
utilization                   not run       51.5%         51.4%         51.5%
============================  ============  ============  ============  ============

The flow's slack figures are on its own extraction, in the functional
constraints alone.

Open. The overflow is cured by capacity, not at its cause. A gap of about
40 um between the hop table and the east core edge, or packet pins for the
high half north of the table, would take the nets out of the margin. Both are
floorplan changes. A trial that moved the table on the clock tree database
could not judge it, since the table's Metal5 straps stayed behind.
