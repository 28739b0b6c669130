fast-1 to fast-4 and tree-1: the 160 MHz grade from trial to routed layout
==========================================================================

The grade ``yapok_fht_fast`` (*Yapok-FHT design plan*, section Faster speed
grade) was first taken through the flow unchanged, then fixed at the causes
that the trial showed. Each run is ``make`` of the level to the stage named,
at 8 threads. Figures are the flow's own, at the slow corner; sign-off's are
in *signoff-15*.

fast-1: release 1.4's RTL at 160 MHz
------------------------------------

Release 1.4's RTL with stepping A1's function (commit a4bbf50), synthesized
against the grade's constraints and placed on the base's floorplan, with scan,
the load gates, 5% OCV and the grade's uncertainty in, to global route.
Synthesis gave 29,613 cells and 4,462 flops (stepping A1 at 140 MHz: 29,070),
and estimated the clock met by 0.02 ns. The global route's timing, read by
``flow/timing_classes.tcl`` (every setup endpoint under a bound, by class):

.. code-block:: text

   classes: 127 endpoints with setup slack under 0.100 ns at the slow corner
   class                  endpoints     worst  worst endpoint (startpoint)
   crossing                     118    -0.616  u_reg_port.reg_rdata[29]$_DFFE_PP0P_/D (test_mode)
   detector                       9    -0.228  g_channel[0].u_channel.u_dwell_tracker.fall[26]$_DFFE_PP_/D
                                                (g_channel[0].u_channel.u_dwell_tracker.scaled[7]$_DFF_P_/Q)

No endpoint of the other classes (SRAM reads, SRAM address and data, the
mixer's products, the register file, ports, gate enables) lay under 0.1 ns.
The SRAM reads kept the tree's advance at the macros, as in the base. The
flow reported WNS −0.61 ns and TNS −50.4 ns, and 4 tracks of global-route
overflow at the hop table's corners (none at pre-trigger bank 1's north-west
corner, where route-25 had 8). Cells and macros filled 54.0% of the core.

All 118 crossing endpoints start at ``test_mode``. The flow times the test
inputs so that both sides of the test multiplexers are repaired, with a
quarter period of input delay, and ``test_mode`` reaches the register
port's flops through the reset bypass and the read multiplexer. No sign-off
mode times it, since both hold it by case analysis. Its way from the south
edge to the north-west took 13 buffers, most of them ``buf_16``:

.. code-block:: text

   test_mode (in)                          3.583  (input delay 1.562)
   rebuffer4943 .. load_slew10158 (13 x)   5.150
   _27346_/X (sg13g2_mux2_1)               5.688
   _27347_/X (sg13g2_and3_2)               5.954
   u_reg_port.reg_rdata[29]/D              6.473  max_delay 6.200, setup 0.343, slack -0.616

The detector's fall register takes P(*k* − 1) − I² − Q² in the second cycle
of a block, with Q² the square of ``scaled``: a 16 x 16 multiplier and a
three-operand subtraction, 27 cells and 5.55 ns from the clock pin to D. The
capture flop sits behind the detector's power gate and its clock arrives
0.125 ns before the launching flop's, and the scan flop's setup is 0.34 ns:

.. code-block:: text

   scaled[7]/CLK (sg13g2_sdfrbpq_2)       1.933
   scaled[7]/Q                            2.316
   rebuffer8914/Y (sg13g2_inv_1, fanout 8) 2.624
   ... 24 cells of the square and the subtraction ...
   fall[26]/D (sg13g2_sdfrbpq_1)          7.869
   clock 6.250 + 1.808, uncertainty -0.188, pessimism +0.109, setup -0.339: slack -0.228

Fixes planned, each estimated before it was made:

===========================  =====================================  ===========================
Class                        Fix at the cause                       Estimate
===========================  =====================================  ===========================
crossing (``test_mode``)     no input delay on ``test_mode`` in     +1.56 ns on these paths,
                             the grade's flow constraints           to about +0.9 ns
detector fall                ``fall_first`` = P(*k* − 1) − I² one   one adder level, about
                             cycle early, under the grade's define  0.3 ns, to about +0.1 ns
overflow at bank 1           banks 50 um further east, clear of     the register port's nets
                             the register port's pins               come down beside the bank
other classes                none: each keeps 0.1 ns or more        none
===========================  =====================================  ===========================

The tree was left as it was for fast-2: no failing class depended on it,
and the SRAM advances were in their window.

fast-2: the fixes on the base's outline
---------------------------------------

Commit 67181d3, to GDS. Synthesis gave 29,698 cells and 4,494 flops (the 32
new flops are ``fall_first``). At global route no setup endpoint was under
0.1 ns, and 17 were under 0.5 ns:

.. code-block:: text

   classes: 17 endpoints with setup slack under 0.500 ns at the slow corner
   mixer                          2     0.404  ...u_nco_mixer.low_product_c[59]/D (...sample_b[16]/Q)
   register_file                  1     0.417  u_hop_scheduler.g_channel[0].due_q/D (u_reg_file.register_trim_value[23]/Q)
   detector                      14     0.437  ...u_dwell_tracker.delta[3]/D (...reference[3]/Q)

The fall paths moved above 0.5 ns, more than the estimate, since synthesis
also maps the shorter subtraction differently. The global route left 1 track
of overflow, at the hop table's north-west corner, and none at bank 1. But the
grade took 574,686 um² of standard cells against the base's 563,375 um²
(route-25): 6,838 um² more from synthesis at 6.25 ns (the 32 flops about
1,600 um² of it), and the rest from the flow's repair. That is 54.0% of the
base's core, over the band of 52.5 to 53.5%, so the outline was derived
again (plan, section Floorplan of the grade). The routed figures of this run
were not kept, since fast-3 rebuilt the level in the same folder.

fast-3: the grade's own outline
-------------------------------

The core is (574,686 + 384,691) um² / 0.53 = 1,810,145 um² at 1.6:1, rounded up
to 3,551 sites by 281 rows (1,704.48 x 1,062.18 um), with the base's ring
margins, so the die is 1,744.80 x 1,099.98 um. Every pin keeps the base's
order and edge (``flow/pins.tcl``). Commit 1b7e222, to GDS:

==================================  ==============  ==============
Figure                              fast-1 (GRT)    fast-3 (final)
==================================  ==============  ==============
standard-cell area (um²)            n/r             580,855
utilization (own count)             54.0% (flow)    53.33%
setup WNS, func, slow (ns)          −0.61           +0.440
hold WNS, func, slow / fast (ns)    n/r             +0.132 / +0.068
gate enables, func, slow (ns)       n/r             +0.958
setup WNS, shift, slow (ns)         n/r             +1.126
global-route overflow (tracks)      4               2
DRC after detailed routing          n/a             0
==================================  ==============  ==============

n/r: not recorded at that stage. The 2 tracks lie at the hop table's
north-west and south-east corners, where the nets that pass the table's
ends turn (as in route-21); none lies at pre-trigger bank 1. The project's
clock check passes, with every SRAM clock pin 0.634 to 0.735 ns ahead of its
flops at the slow corner. The own checks pass on it: scan shift through all 8
chains (4,494 flops), the four-state reset run, no TopMetal2, the ring margin
and the floorplan check.

The grade's review (T-8 in *Yapok-FHT design review*) then found that the
first ``fall_first`` (loaded as power − square in every cycle) holds the fall
only where the cycle before a second cycle was a first cycle, which a channel
gate that stops and restarts the clock can break. The register now takes the
difference's new value at every edge (commit 392a83b).

tree-1: clock buffers further apart
-----------------------------------

The plan had asked for a tree with fewer levels above the leaves. On fast-3's
placement, at 4 threads, the tree was built again with
``-distance_between_buffers 400`` added to the tree's options:

==================================  ==============  ==============
Figure                              fast-3          tree-1
==================================  ==============  ==============
tree buffers (builder's count)      768             836
path depth (builder's count)        8 to 10         10 to 12
latency, before repair (ps)         1,625 to 1,704  1,757 to 1,840
==================================  ==============  ==============

The tree got deeper and later, so the trial was dropped. The review (T-7)
showed why a shallower tree cannot help much here: the FIFO taps already
leave the pin, and the root chain holds the flops back behind them, so a
level less only lengthens the chain. The grade keeps the base's tree rules.

fast-4: the exact fall on the grade's outline
---------------------------------------------

Commit c78f624, to GDS, in a second work folder at 6 threads (the flow's
results differ a little with the thread count; the sign-off's layout is built
at 8 in a clean checkout):

==================================  ==============  ==============
Figure                              fast-3          fast-4
==================================  ==============  ==============
standard-cell area (um²)            580,855         574,178
utilization (flow's count)          53.3%           53.0%
setup WNS, func, slow (ns)          +0.440          +0.487
hold WNS, func, fast (ns)           +0.068          +0.063
gate enables, func, slow (ns)       +0.958          +1.754
setup WNS, shift, slow (ns)         +1.126          +1.262
global-route overflow (tracks)      2               3
DRC after detailed routing          0               0
==================================  ==============  ==============

The 3 tracks lie at the hop table's north-west and south-east corners, where
the nets that pass the table's ends turn, and none at pre-trigger bank 1. The clock
check passes.

A sign-off run on fast-4 (``signoff run signoff/yapok_fht_fast.toml``, 8
threads) passed every check but four and the record: setup +0.503 ns and
hold +0.060 ns, 46.24 mW at the workload against 48.0 mW, DRC and LVS clean,
IR drop within its limit. The bench's resets run did not end, and coverage
and the mutant draw, which need every run to pass, stopped on it, as did the
gate-level resets runs:

.. code-block:: text

   resets: register port reset 17 ns into cycle 0 of a trim write started in core_clk half 0: aborted, applied 0 times
   BENCH FAIL edge 799999: watchdog: the run did not finish in time

The run waits for a ``reg_clk`` edge in the second half of a ``core_clk``
cycle. At 6.25 ns, 25 ns is exactly four periods, so every ``reg_clk`` edge
falls 0.875 ns after a ``core_clk`` edge and the wait never ends; at 7.142857 ns the same run
ends at 214 us. The testbench is locked, so these items are listed in
``signoff/pending``, and ``make fast-resets`` runs the sequence at 6.2 and 6.3
ns on the grade's RTL and final netlist, where the two clocks drift (it
passes, and its run at 6.25 ns ends on the same watchdog). The record check
failed only because ``runs/signoff.csv`` had no row for the level yet.
