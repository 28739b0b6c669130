Yapok-FHT integration notes
===========================

Yapok-FHT reaches the chip as one hard block, ``yapok_fht``, in IHP SG13G2.
It is a flat layout with one channel and five SRAMs, and it keeps Metal1 to
TopMetal1 for itself. In release 1.3 its routed layout holds 34,286 standard
cells, which counts every placed cell but fill, antenna diodes and the SRAMs
(logic, buffers, tie cells and 360 spare cells), the flow's figure of run
route-21 (34,010 in release 1.2, 36,473 in release 1.1 and 33,178 in release
1.0). Three layouts of it are delivered (section Revisions). A
two-carrier derivative, ``yapok_fht_dual``, is delivered beside it as a
block of its own (section Two-carrier derivative). The chip connects to its
signal pins at the die edge, feeds its supply from TopMetal2 onto the block's
TopMetal1 straps, and routes over it on TopMetal2 only. What the block does at
its ports and registers is in the *Yapok-FHT interface*, and the design and
its budgets are in the *Yapok-FHT design plan*.

The die is 1,725.12 x 1,092.42 um, with the core 20.16 um in from the west
and east edges and 18.90 um in from the north and south edges. The outline,
the pins and the SRAM places are frozen, and both revisions share them. The
abstract and the pin order file of each delivery give the exact pin
positions.

Views
-----

All views of a revision are written from its final routed database.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content and how it is made
   * - ``yapok_fht.gds``
     - The final GDS of the layout flow (the routed block merged with the
       layouts of the cells and SRAMs), copied under the block's name.
   * - ``yapok_fht.lef``
     - Abstract from ``write_abstract_lef -bloat_occupied_layers``. It holds
       the signal pins, the VDD and VSS straps on TopMetal1 as pins, and an
       obstruction over the whole die on each layer that the block uses.
   * - ``yapok_fht_CORNER.lib``
     - Timing model of one corner from ``write_timing_model``, for
       ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
   * - ``yapok_fht.v``
     - Netlist of the routed block, without fill cells and without supply
       connections.
   * - ``yapok_fht_CORNER.spef``
     - Parasitics of each corner, with maximum RC at slow, nominal RC at
       typical and minimum RC at fast.
   * - ``yapok_fht_func.sdc``, ``yapok_fht_shift.sdc``
     - The block's constraints of each mode, read on the final database and
       written out again.
   * - ``yapok_fht.pins``
     - All pins with edge, order, direction, layer, centre and size, in order
       along each edge.
   * - ``SHA256SUMS``
     - Checksums of the views above.

Each timing model is written in a separate session with only that corner's
cell and SRAM libraries loaded. With several corners loaded, all models would
take the slow corner's clock-to-output times, and hold misses at the chip
would be hidden. The session reads the functional constraints without their
``set_driving_cell`` lines, because a model counts an input's driving cell
into each of its arcs. It then reads the corner's SPEF, stops if a net with a
load has no parasitics, and propagates the clocks, so the model carries the
latency of the block's clock tree. Each arc is given twice, with late and
with early times, so that a timer takes the late one for setup and the early
one for hold.

The models describe the functional mode. There the scan inputs are held by
case analysis and have no arcs, and shift timing is covered by the block's
sign-off with the shift constraints.

The SPEF files come from one extraction of the final database with the
layout platform's RC rules. Those rules are nominal only, so the slow file has
all capacitances scaled by 1.12 and the fast file by 0.88. This is the kit's
spread and the same scaling that the block's sign-off applies. Resistance
stays nominal. Where the sign-off has extracted parasitics since the database
was written, its files are delivered instead. In either case the scale is
written into the values, and the ``C_UNIT`` line of each file reads 1 pF.

The SDC files are the block's constraints as the final layout resolves them,
at the slow corner. Port delays count from the clock pin of the register
nearest the mean clock arrival, which the file names in ``-reference_pin``, so
the files need the netlist to be read.

The views are built by ``make handoff`` into ``build/handoff/base`` and
``build/handoff/eco``. The build checks the abstract against the pin order
taken from the database. Each
signal pin must be there on the layer that the database gives it, both
supplies only on TopMetal1, and nothing may be on TopMetal2. The checksums are
written last, and only when no net of the database has the name of an
instance, because OpenSTA reads a SPEF node of such a net as a pin of the
instance and drops its parasitics with only a warning.

Pins
----

Signal pins sit on the die edge, on Metal3 on the west and east edges and on
Metal2 on the north and south edges. The pin order file gives the position of
each pin. It lists the west and east edges from south to north and the north
and south edges from west to east.

.. list-table::
   :header-rows: 1
   :widths: 18 50 10 12 10

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
   * - front end
     - ``fe_sample[23:0]``, ``fe_hop_strobe[0]``, ``fe_gain_step[2:0]``
     - west
     - Metal3
     - 28
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - west
     - Metal3
     - 2
   * - context stream
     - ``ctx_data[63:0]``, ``ctx_valid``, ``ctx_last``, ``ctx_ready``
     - east
     - Metal3
     - 67
   * - packet stream
     - ``pkt_data[63:0]``, ``pkt_valid``, ``pkt_last``, ``pkt_ready``
     - east
     - Metal3
     - 67
   * - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - north
     - Metal2
     - 85
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - Metal2
     - 18

The hop table stands near the middle of the east edge, and the pins of the
two streams lie above and below it. Above it are ``pkt_data[63:32]``,
``pkt_valid``, ``pkt_last`` and ``pkt_ready``, beside the FIFO's high half.
Below it, from the south, are ``pkt_data[31:0]`` beside the FIFO's low half,
then the context stream. The packet stream's pins are therefore split, and
the chip routes its two halves to two stretches of the edge, about 330 um
apart at their ends. The register port and the test pins
use the free 450 um at the west end of the north and south edges. All ports
are registered at their pins. The block expects each input to be driven by
the equivalent of ``sg13g2_buf_4`` and each output to see about 10 fF, so a
longer route on the chip side needs buffering there.

Supply
------

The block has one supply, VDD and VSS at 1.2 V nominal. Its supply pins are
TopMetal1 straps that run north to south over the full height of the die.
They are 2.2 um wide, with VSS at x = 33.76 um and VDD at x = 71.56 um, and
then each net again at a pitch of 75.6 um (23 VSS and 22 VDD straps). The
TopMetal1 sides of the block's ring (5 um wide, at the west and east edges)
are part of the same pins. The SRAMs' ``VDDARRAY!`` is joined to VDD inside
the block.

The chip's TopMetal2 straps must run east to west and cross the block's
straps of the same net, where a TopVia2 array joins them. Our static IR drop
analysis feeds the block at these crossings and nowhere else, with VDD and
VSS in turn and one pair every 302.4 um (four strap pitches):

======  ======================================================
Net     TopMetal2 strap centres, y from the die's south edge
======  ======================================================
VDD     94.5, 396.9, 699.3 and 1,001.7 um
VSS     245.7, 548.1 and 850.5 um
======  ======================================================

A chip grid that feeds the block less densely than this, or at other rows,
will see more drop than the block's figure. The block's limit is 3% of
1.08 V (32 mV) per rail at the slow corner, and the drop of the chip's grid
above the block's pins comes on top of it. These rows are fixed with the
outline.

Clocks and port budgets
-----------------------

==============  ======================  ===========  ===========================
Clock           Functional period       Shift        Notes
==============  ======================  ===========  ===========================
``core_clk``    7.143 ns (140 MHz),     40 ns        from the ADC receiver,
                6.868 ns (145.6 MHz)                 west edge
                in the ECO revision
``reg_clk``     25 ns (40 MHz)          40 ns        asynchronous to
                                                     ``core_clk``, north edge
==============  ======================  ===========  ===========================

Setup uncertainty is 0.214 ns on ``core_clk`` in both revisions (3% of the
base period, kept absolute in the ECO) and 0.75 ns on ``reg_clk``. Hold
uncertainty is 50 ps. The two clocks have no phase relation. The only paths
between them are the register port's handshake and the reset synchronizers,
and inside the block these are bounded to 6.8 ns without a hold check.

The chip's share of each port path is given below as the outside budget, and
the block keeps the rest less the setup uncertainty. Both count from the mean
clock arrival at the block's registers, not from the clock pin. The chip
must therefore launch and capture at the block's ports with its clock
balanced to that point, and the timing models give the latency from the
block's clock pin to it. Inputs may change from 0 ns after the edge on, and
outputs change no earlier than that, both measured at the same point.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Outside, 140 MHz
     - Inside, 140 MHz
     - Outside, 145.6 MHz
     - Inside, 145.6 MHz
   * - ``fe_*`` (65%)
     - 4.643 ns
     - 2.286 ns
     - 4.464 ns
     - 2.190 ns
   * - ``ctx_*`` and ``pkt_*`` (45%)
     - 3.214 ns
     - 3.714 ns
     - 3.091 ns
     - 3.563 ns
   * - ``reg_*`` (40% of ``reg_clk``)
     - 10.0 ns
     - 14.25 ns
     - 10.0 ns
     - 14.25 ns
   * - scan ports in shift (50% of 40 ns)
     - 20.0 ns
     - 18.8 ns
     - 20.0 ns
     - 18.8 ns

These are the block's budgets from the *Yapok-FHT design plan*, section
*Timing budgets*. For example, at 140 MHz a ``fe_sample`` bit may arrive up to
4.643 ns after the ``core_clk`` edge at the block's registers, and the block
then has 2.286 ns to capture it in the flop at its pin.

Resets
------

==============  ==========  ===================  ==============================
Reset           Domain      Minimum length       Release
==============  ==========  ===================  ==============================
``core_rst_n``  core_clk    4 ``core_clk``       two-stage synchronizer in
                            cycles               ``core_clk``
``reg_rst_n``   reg_clk     4 ``reg_clk``        two-stage synchronizer in
                            cycles               ``reg_clk``
==============  ==========  ===================  ==============================

Both resets are active low and asserted asynchronously, and both clocks must
run while either is low. Either clock may stop while its reset is high and no
register access is in flight, and the block's state holds until it runs again.
The chip may release the resets at any time, since each is synchronized
inside the block, and the path from each pin to its synchronizer is bounded to
6.8 ns. While the core is in reset ``ctx_ready`` and
``pkt_valid`` are low and ``reg_ack`` does not rise. What a reset of one
domain alone does to an access in flight is given in the *Yapok-FHT
interface*, section *Resets*.

Test mode and scan
------------------

In functional use the chip must tie ``test_mode`` and ``scan_en`` to 0. The
scan inputs are then ignored and all ``scan_out`` bits are 0.

All flops are scan flops, in eight chains from ``scan_in[i]`` to
``scan_out[i]``. For shift and capture the tester drives ``core_clk`` and
``reg_clk`` at 25 MHz, holds ``test_mode`` at 1 and both reset pins at 1, and
drives ``scan_en`` as a timed input. In test mode the clock gates pass the
clock and each reset comes straight from its pin.

=========  ===========  =====================================================
Chains     Clock        Flops in the current build
=========  ===========  =====================================================
0 to 6     core_clk     623 or 624 each (656 or 657 in release 1.1)
7          reg_clk      92 (the register port's ``reg_clk`` side alone)
=========  ===========  =====================================================

Chains are stitched by location after the first global placement, so their
lengths follow the netlist of each synthesis. No chain mixes clocks, so no
lockup latch is needed, and no chain ends on a synchronizer's first stage.

The tester must drive both clock pins from one edge. The block's ``reg_clk``
tree is held back to the mean arrival of the ``core_clk`` tree, so that one
edge reaches both domains' registers together, and ``scan_en`` is timed
against both. A capture cycle across the register port's crossing (from the
held address, data and direction into ``core_clk``, or from the read data
back) has no hold check, as in function, so the test patterns must mask such
captures.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use in the block
   * - Metal1
     - standard-cell rails and signal routing
   * - Metal2 to Metal4
     - signal routing, the signal pins (Metal2 north and south, Metal3 west
       and east), and the supply pins of the SRAMs on Metal4
   * - Metal5
     - signal routing, the supply ring and the straps over the SRAMs
   * - TopMetal1
     - supply straps and ring, which are the block's supply pins
   * - TopMetal2
     - not used, left to the chip

The abstract blocks Metal1 to TopMetal1 over the whole die, so the chip
routes over the block only on TopMetal2.

Revisions
---------

Three layouts of ``yapok_fht`` are delivered, each with its own set of
views, built by ``make handoff`` into ``build/handoff/base``,
``build/handoff/eco`` and ``build/handoff/a1``.

==========  ==========  ========  ==============================================
Revision    core_clk    REVISION  What it is
==========  ==========  ========  ==============================================
base (A0)   140 MHz     0xA0      the first stepping, the routed all-layer base
ECO         145.6 MHz   0xA0      the second stepping, a timing ECO on the base
                                  database that may resize, buffer and move
                                  standard cells only
A1          140 MHz     0xA1      the metal-only stepping on the base's layers,
                                  with the ``FE_LATENCY`` clamp
==========  ==========  ========  ==============================================

A1 keeps every cell of the base, with its master and place, fill included,
and changes only Metal1 to Metal5 and Via1 to Via4. Its masks below Metal1
are the base's, so a wafer of the base can be finished as A1. Its abstract,
pin order, power grid and clock tree are the base's. Its netlist, SPEF and
GDS differ in the changed nets, and its timing models are written from its
own database. Its record
(``records/a1.txt``) lists the spare cells used, the nets changed, the layers
touched and the timing before and after the change.

The ECO keeps the RTL, the netlist function, the floorplan, the pins, the
SRAM placement, the power grid and the clock tree of the base (*Timing ECO
for the second stepping*). Its abstract and pin order therefore match the
base's. What differs is the clock and what follows from it:

* ``core_clk`` runs at 6.868132 ns, and the functional constraints
  (``yapok_fht_func.sdc``) carry the port budgets at the same shares of the new
  period: 4.464 ns outside on the front end and 3.091 ns on the streams.
  The register port and the shift mode are unchanged.
* The timing models are written under those constraints.
* The changed instances, if any, are listed in the ECO's round records
  (``records/``), which also give the timing before and after each round and
  its equivalence proof against the base netlist.

On the current base the ECO's round found no endpoint under its margins at
145.6 MHz, so it changed no instance (run record *eco-1*). The ECO revision's
GDS, netlist, SPEF and abstract are then those of the base, and only its
constraints and timing models differ. The chip team uses each revision's
views with that revision's own SDC, and must deliver ``core_clk`` at the
revision's period.

The base revision is signed off (runs signoff-7 and release-1). The ECO
revision passes every sign-off check at 145.6 MHz but the frozen check,
which the sign-off command cannot run on a layout that equals its start;
the project's checksum comparison and SRAM and grid check stand in for it
(run record *signoff-7*).

Changes in release 1.7
----------------------

Release 1.7 mends the register port's hang on a ``DEBUG_ADDR`` write under a
steady context stream, a fault of the RTL that every cell shares, so every
cell is laid out again, on release 1.6's outlines: A0, A1 as the same metal
change on the new A0, the ECO revision on the new A0, the derivative and the
160 MHz grade. Register map, ``REVISION`` codes, pins and their order are
unchanged.

* Hop table: a debug read that the table refuses now holds ``ctx_ready`` low
  until it is granted, so its wait has a bound under any traffic. In release
  1.6 a stream that kept the scheduler's reads and the parser's rows coming
  in every cycle kept the read, and the register port with it, waiting for
  as long as the stream lasted. Upstream
  logic must therefore expect ``ctx_ready`` to fall for a few cycles after a
  ``DEBUG_ADDR`` write, also away from hops and publications (*Yapok-FHT
  interface*, sections Streams and Order of requests on one resource).
* Layout: the layout's repairs now give slack beyond their 0.35 ns aim back
  for area and power, which brought the base back into the utilization band
  and the grade under its power goal after the mend moved their placement.
* Size, timing and power at the workload (sign-off run *signoff-18*): the
  base and A1 33,738 placed cells with the spares, 53.35% utilization, setup
  +0.567 ns at the slow corner, hold +0.064 ns in the functional mode and
  +0.043 ns in the shift mode at the fast corner, 39.3 mW; the ECO revision
  +0.292 ns at 145.6 MHz and 40.9 mW; the derivative 60,430 cells, 52.84%,
  +0.482 ns, +0.048 ns and 72.3 mW; the grade 34,675 cells, 52.69%, +0.447
  ns, +0.064 ns and 46.5 mW at 160 MHz. The clock reaches the base's
  registers at 1.92 ns on average at the slow corner (release 1.6: 1.80 ns),
  and the timing models carry it.

Changes in release 1.6
----------------------

Release 1.6 mends three faults of the RTL that every cell shares, so every
cell is laid out again: A0 and the derivative on their outlines, A1 as the
same metal change on the new A0, the ECO revision on the new A0, and the
160 MHz grade on an outline of its own that is a little larger than release
1.5's. Register map, ``REVISION`` codes, pins and their order are unchanged.

* Register port: after ``reg_rst_n`` the port takes the next request only
  once the core has finished an aborted access that it had started, such as
  a ``DEBUG_ADDR`` write whose row read was still waiting. In release 1.5
  the next access could run first, and a ``DEBUG_DATA_*`` read after the
  reset could return a mix of two rows. An access in the first cycle after
  the reset may now wait for that row read (*Yapok-FHT interface*, section
  Resets).
* Gain request: each estimate takes ``GAIN_HIGH`` once, with ``MIN_POWER``.
  A write during an estimate could give a request that neither value gives.
  Each gain change on its way to the ADC keeps the ``FE_LATENCY`` of its
  hop, and none waits behind a later one, so a write of ``FE_LATENCY`` no
  longer shifts or holds a change already made (section Order of requests on
  one resource).
* ``STARVED_COUNT`` counts a late hop whose dwell had ended also when a trim
  moves the epoch back on the pair after the hop.
* The grade's die is 1,749.60 x 1,107.54 um (release 1.5: 1,744.80 x
  1,099.98 um), with the same ring margins and every pin on the same edge in
  the same order, so its east-edge pins stand 4.80 um further east, and its
  north-edge pins and the packet pins above the hop table 7.56 um higher,
  than in release 1.5.
* Size, timing and power at the workload (sign-off run *signoff-16*): the
  base and A1 33,808 placed cells with the spares, 53.46% utilization, setup
  +0.691 ns at the slow corner, hold +0.064 ns in the functional mode and
  +0.014 ns in the shift mode at the fast corner, 39.6 mW; the ECO revision
  +0.416 ns at 145.6 MHz and 41.2 mW; the derivative 60,579 cells, 53.11%,
  +0.751 ns, +0.064 ns and 73.5 mW. The clock reaches the base's registers at
  1.80 ns on average at the slow corner, and the timing models carry it.
* The interface now states the register port's and the table's behaviour in
  the cases that it left open (section Order of requests on one resource).

Changes in release 1.5
----------------------

Release 1.5 adds a third cell, the 160 MHz grade ``yapok_fht_fast`` (section
*160 MHz grade*), for a digitizer whose ADC runs at 320 MS/s. A0, the ECO
revision, A1 and the derivative are release 1.4's layouts unchanged: their
synthesized netlists, layout netlists and routed DEFs equal release 1.4's
byte for byte (``make released-check``, run signoff-15), so their views are
release 1.4's. The constraints and scripts that all cells share now take the
grade from the level, and give the other cells their own values.

* The grade is stepping A1's function with ``core_clk`` at 6.25 ns and
  ``REVISION`` 0xA1. Its only RTL change is a register in the detector's
  power path that shortens one path, with the function unchanged cycle for
  cycle.
* It has an outline of its own, 19.7 um wider and 7.6 um taller than the
  released block's, with every pin on the same edge in the same order.
* Its views are written by ``make handoff-fast`` into
  ``build/handoff/yapok_fht_fast``, under file names that start with the
  level's name. The cell inside is ``yapok_fht``, so a chip takes one grade
  or the other, not both.

Changes in release 1.4
----------------------

Release 1.4 cuts the power at the workload by gating the clocks of register
groups that load on a condition. Release 1.3 was not taped out, so release
1.4 replaces it: its base is stepping A0 (0xA0), A1 is the same metal change
on release 1.4's base (0xA1), and the ECO revision is built on release 1.4's
base. The function, the register map, the outline, the pins and their order
and the power grid are release 1.3's, and ``make handoff`` again finds each
abstract of ``yapok_fht`` equal to release 1.0's pin table.

* 20 load gates in the released block and 30 in the derivative, each a
  ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper (``u_GROUP_gate``),
  as listed in *Yapok-FHT design plan*, section Power at the workload. They
  are in the netlist, the GDS and the SPEF like any cell, and the timing
  models include their clock paths.
* Test mode: every load gate takes ``test_mode`` on its test enable, so with
  ``test_mode`` at 1 every gate passes the clock, in shift and in capture, as
  the channel and bank gates already did. Scan patterns and the chain order
  do not change, and no scan pattern observes a gate's enable.
* Power at the workload, 140 MHz, typical corner: 39.7 mW in the base and
  A1 (release 1.3: 52.7 mW), 41.2 mW in the ECO revision at 145.6 MHz (54.8
  mW) and 72.7 mW in the derivative (94.2 mW), from sign-off run
  *signoff-14*. The clock network takes 7.7 mW of the base's, against 10.7
  mW before.
* Size and timing at 140 MHz (signoff-14): 33,715 placed cells with the
  spares (release 1.3: 34,336), 53.38% utilization, setup +0.663 ns at the
  slow corner and hold +0.071 ns at the fast one; the derivative 60,903
  cells, 52.86%, +0.522 ns and +0.067 ns. The clock tree's mean insertion
  delay at the slow corner rose from 1.69 to 1.83 ns in the base and from
  2.13 to 2.33 ns in the derivative (run record *route-22*), and the timing
  models carry it.
* The tied SRAM pins share tie cells, up to eight neighbouring pins a tie,
  where each had its own before. This changes no function and no pin.

Changes in release 1.3
----------------------

Release 1.3 prepares the released block for late changes in metal alone and
makes the first one. The outline, the pins and their order, the power grid
and the register map's existing registers are release 1.2's, and ``make
handoff`` again finds each abstract of ``yapok_fht`` equal to release 1.0's
pin table.

* ``REVISION`` (0x0034, read-only) gives the stepping code in bits 7:0: 0xA0
  for the base and the ECO revision, 0xA1 for stepping A1 and for the
  derivative. Software that must know whether ``FE_LATENCY`` is clamped reads
  it. A read of 0x0034 returned 0 before.
* Stepping A1 clamps ``FE_LATENCY``: a write above 59 (27 in the derivative)
  stores the limit, and a read returns it. The base stores any value, as
  before. The limit itself is unchanged, and the front end's real latency must
  stay within it in every stepping (*Yapok-FHT design plan*, section Gain
  step).
* The base carries 16 groups of 22 spare cells on a 4 x 4 grid, and a tie
  cell of the other polarity beside each of the revision code's eight, 360
  cells and 3,919 um² in all. They hold no state and drive nothing, and they
  are in the GDS, the netlist and the SPEF like any other cell.
* A1 is the base with different metal: it changes Metal1 to Metal5 and Via1
  to Via4, and no other mask. Its record lists the 15 spare cells and 38
  nets that the change uses.
* The hop table stands 120 um off the east edge (80 um further west than in
  release 1.2), so the strip east of it holds the framer's cells and no
  signal channel runs between a macro and the core edge. The pins do not
  move. In the derivative it stands 210 um off the edge.
* Size and timing at 140 MHz (sign-off, run signoff-13): 34,336 placed cells
  with the spares, 53.35% utilization, setup +0.821 ns at the slow corner
  and hold +0.068 ns at the fast one. Power at the workload's activity is
  52.7 mW (release 1.2: 53.1 mW).

Changes in release 1.2
----------------------

Release 1.2 brings both cells back to the plan's utilization on their frozen
outlines. Release 1.1's detector had made them 55.3% and 55.7% full. The
outline, pins and their order, SRAM places, power grid and register map are
release 1.1's, and ``make handoff`` again finds each abstract of ``yapok_fht``
equal to release 1.0's pin table.

* Function: the detector rounds each sample to 10 bits and each normalized
  product to 12, where release 1.1 used all 12 bits and 19-bit products
  (*Yapok-FHT design plan*, section Detector NCO and mixer). Its estimates
  are as accurate as before (the model's sweep gives the same counts, run
  sweep-2), and the estimate, trim and gain request keep their timing. One
  effect can be seen at the registers. A carrier that the ADC sees at only
  about 10 LSB, such as a weak carrier under the attenuation that a strong one
  sets, gets a reference (``MIN_POWER`` and gain request) up to 25% above its
  true level, against up to 10% in release 1.1. The power with no carrier
  also rises a little, to a mean of about 33 for the cases' noise, far under
  any threshold. The NCO's sine table gives the same values as before.
* Size: 34,023 placed standard cells (release 1.1: 36,483), 53.20%
  utilization; the derivative 60,763 cells (67,154) and 52.90%. Each unit's
  area is in the plan's section Size and channel count.
* Timing at 140 MHz: setup slack +0.489 ns at the slow corner and hold
  +0.061 ns at the fast corner (sign-off, run signoff-12). The base meets
  145.6 MHz without a change, so the ECO revision again changes no instance.
* Power at the workload's activity: 53.1 mW (release 1.1: 57.2 mW).

Changes in release 1.1
----------------------

Release 1.1 replaces the channel's hop-epoch detector, which in release 1.0
estimated offsets well only on the frequency plan of its test cases (*Yapok-FHT
design review*, finding F-1). The block's outline, pins and their order, SRAM
places and power grid are those of release 1.0: ``make handoff`` compares each
revision's abstract with release 1.0's pin table and finds no difference.

* Function: the detector mixes the IF with its own NCO, which keeps the old
  frequency for 32 pairs after each hop, and finds where a 31-tap triangle's
  power falls to a quarter of the dwell's level (*Yapok-FHT design plan*,
  section Energy detector and dwell timing). The trim still takes effect 48
  pairs after the hop, and the sample rate, hop latency and gain rules are
  unchanged. The gain request is taken from the dwell that an edge closes,
  where release 1.0 took it from the first 64 samples after the edge.
* Registers: ``LAST_ESTIMATE`` (channel offset 0x38) is new. ``MIN_POWER``
  and ``GAIN_HIGH`` keep their scale to within 3% (*Yapok-FHT interface*).
* Size: 36,473 placed standard cells (33,178), utilization 55.3% on the
  frozen outline, over the plan's 53% ± 0.5 (listed as open in the README).
* Timing at 140 MHz: setup slack at the slow corner +0.605 ns in the flow's
  reading (release 1.0: +0.669 ns at sign-off); the base meets 145.6 MHz
  without a change, so the ECO revision again changes no instance (run
  record *eco-2*).
* Power and the sign-off figures of both revisions are in the README's table
  and run record *signoff-10*.

Two-carrier derivative
----------------------

``yapok_fht_dual`` is the same design with two channels and seven SRAMs, for a
digitizer that must follow two hopped carriers. It is signed off at 140 MHz
only. Its views have the same kinds and names as the released block's, under
its own cell name, and are built by ``make handoff-dual`` into
``build/handoff/yapok_fht_dual``. Everything in the sections above holds for
it except what follows.

* The die is 2,151.36 x 1,353.24 um, with the same ring margins (20.16 um at
  the west and east edges, 18.90 um at the north and south edges). The
  routed layout holds 60,726 standard cells on the same basis as the
  released block's count, at 52.90% utilization (run record *route-20*,
  release 1.2; release 1.1 held 67,100 at 55.7%).
* The front end has a second strobe, ``fe_hop_strobe[1]``, so the west edge
  carries 31 pins. The other interfaces and their edges are unchanged.
* The hop table stands 210 um off the east edge, about 835 to 954 um from the
  die's south edge, and the stream pins are split around it as in the
  released block: ``pkt_data[63:32]`` and the packet handshake above it,
  ``pkt_data[31:0]`` and then the context stream below it.
* There are 28 VDD and 28 VSS TopMetal1 straps at the same pitch, and the
  feed rows of the IR analysis are VDD at 94.5, 396.9, 699.3, 1,001.7 and
  1,304.1 um and VSS at 245.7, 548.1, 850.5 and 1,152.9 um.
* Scan chains 0 to 6 hold 1,057 or 1,058 flops each and chain 7 the 92
  ``reg_clk`` flops.
* The register map has channel 1's block at 0x0140 and ``CONFIG`` reads 2
  channels and a list size of 64 (*Yapok-FHT interface*).

Timed at 145.6 MHz as a measurement, release 1.2 of the derivative meets
with +0.325 ns in the flow's own reading (run record *route-20*; release 1.1
missed by 0.070 ns at 9 endpoints in channel 1's detector mixer), but no
145.6 MHz revision of it is signed off or delivered. At 140 MHz it has +0.686
ns of setup and +0.035 ns of hold slack and draws 94.0 mW at the workload's
activity (run signoff-12; release 1.1: 102.9 mW).

160 MHz grade
-------------

``yapok_fht_fast`` is the released block's design with stepping A1's
function, laid out for ``core_clk`` at 160 MHz (6.25 ns). Everything in the
sections above holds for it except what follows, and the figures are those of
run signoff-18.

* The die is 1,749.60 x 1,107.54 um (1,937,752 um²), with the same ring
  margins as the released block (20.16 um at the west and east edges, 18.90 um
  at the north and south edges), so the core is 1,709.28 x 1,069.74 um. The
  routed layout holds 35,444 standard cells (582,715 um²) at 52.91%
  utilization.
* The pins are the released block's, in the same order on the same edges.
  Each keeps its place from the die's south and west edges, and the 35 packet
  pins above the hop table (``pkt_data[63:32]``, ``pkt_valid``,
  ``pkt_last``, ``pkt_ready``) keep theirs from the north edge, so they stand
  15.12 um higher than in the released block, and every north-edge pin stands
  15.12 um higher with the edge. ``yapok_fht_fast.pins`` gives every pin.
* The pre-trigger banks start 50 um further east than in the released block.
  The hop table keeps its 120 um from the east edge. Grid, straps and pitch
  are the released block's, laid over the larger outline, with 88 VDD and
  69 VSS feed points at the same rows.
* Clocks and port budgets at 160 MHz:

  ==============================  ===========  ===========
  Ports                           Outside      Inside
  ==============================  ===========  ===========
  ``fe_*`` (65%)                  4.063 ns     2.0 ns
  ``ctx_*`` and ``pkt_*`` (45%)   2.813 ns     3.25 ns
  ``reg_*`` (40% of ``reg_clk``)  10.0 ns      14.25 ns
  scan ports in shift             20.0 ns      18.8 ns
  ==============================  ===========  ===========

  Setup uncertainty on ``core_clk`` is 0.1875 ns (3% of 6.25 ns), and the
  register port's crossings and the reset inputs are bounded to 6.2 ns.
  ``reg_clk`` stays at 25 ns and scan shift at 40 ns.
* The timing models have the same three corners (``slow_1p08V_125C``,
  ``typ_1p20V_25C`` and ``fast_1p32V_m40C``). The clock reaches the
  registers at 1.85 ns on average at the slow corner (0.78 ns at the fast
  one), against 1.92 ns in the released block.
* At 160 MHz it has +0.447 ns of setup and +0.064 ns of hold slack and draws
  46.5 mW at the workload's activity, against a goal of 48.0 mW (the released
  block's 42.0 mW scaled by the clock). Static IR drop is 0.15%.
* It is not signed off. Its sign-off is OPEN and its release run fails,
  both on the testbench's ``resets`` run, which cannot end when ``reg_clk`` is
  exactly four ``core_clk`` periods (*Yapok-FHT verification*, section Faster
  speed grade), and on the coverage and mutant checks, which need that run.
  Every other check passes. In silicon the two clocks are asynchronous and
  their phases drift, and the same sequence passes at 6.2 and 6.3 ns.

