signoff-1 to signoff-3: whole sign-off of the routed layout
===========================================================

The whole sign-off ran on route-2, route-3 and route-4 (``route-1.rst``), 29
to 35 minutes each, of which DRC took about 30 minutes. The last one failed on
three checks::

    SIGNOFF FAIL yapok_fht (not signed off): 27 passed; failed: crossings, slack, record; not applicable: frozen, rebuilt, levels, faults

Routing, antennas, DRC, LVS, the grid, IR drop, clocks, electrical,
equivalence, the RTL match, gate simulation, coverage and mutants passed.

==============================  ===========  ===========  ===========
Figure                          signoff-1    signoff-2    signoff-3
==============================  ===========  ===========  ===========
layout                          route-2      route-3      route-4
setup slack, func, slow         +0.644 ns    +0.273 ns    +0.586 ns
setup slack, func, typical      +1.510 ns    +1.511 ns    +1.515 ns
setup slack, func, fast         +1.781 ns    +1.782 ns    +1.785 ns
hold slack, func, slow          +0.180 ns    +0.187 ns    +0.168 ns
hold slack, func, fast          +0.066 ns    +0.064 ns    +0.061 ns
setup slack, shift, slow        −36.715 ns   −36.700 ns   −36.712 ns
hold slack, shift, fast         +0.066 ns    +0.064 ns    +0.061 ns
placed cells                    32,945       32,924       33,012
utilization                     51.48%       51.44%       51.46%
router and DRC violations       0 and 0      0 and 0      0 and 0
static drop                     0.11%        0.10%        0.10%
power                           51.7 mW      51.7 mW      51.7 mW
clock slew, typical             114 ps       114 ps       114 ps
port skew                       0.404 ns     0.414 ns     0.397 ns
electrical check                fail         pass         pass
crossings, slack, record        fail         fail         fail
==============================  ===========  ===========  ===========

The hop latency measured 2 cycles and the throughput 8 cycles a sample in
every run.

Failures, with the report's lines:

* ``electrical`` (signoff-1 only), mended in route-3::

      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_context_parser.beat_data_q[5]$_DFF_P_/Q 339.6 fF (at most 300)
      fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

* ``slack``, in the shift mode only, the same in all three runs::

      fail output_setup/shift/slow_1p08V_125C: -36.712 ns (at least 0), scan_en to scan_out[7]; 8 of 112 endpoints miss, by 283.2 ns in all
      fail setup/shift/slow_1p08V_125C: -16.931 ns (at least 0), scan_en to g_channel[0].u_channel.u_dwell_tracker.high_square[9]$_DFF_P_/SCE; 4582 of 14007 endpoints miss, by 7.191e+04 ns in all

  The shift constraints give ``scan_en`` an input delay on both clocks, so
  its paths into the flops of the other clock fall under the 6.8 ns bound of
  the register port crossing, with 20 ns of input delay already spent. Apart
  from that bound, ``scan_en`` reaches each ``scan_out`` through the scan
  output gate with no register, and 50% of the period in and 50% out leaves
  nothing for the gate (``scan_out[0]``, 3.0 ns short in the flow's own
  report). Both are for the shift constraints and the scan output gating, not
  for the layout.

* ``crossings``, in the sign-off configuration, the same in all three runs::

      fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core_reset_sync.sync_q (core_clk) to u_reg_port.u_core_running_sync.sync_q (reg_clk).
      fail other/core_rst_n: core_rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken

* ``record``: ``runs/signoff.csv`` has no row yet, which a run with
  ``--record`` writes.

The signoff-2 slack of +0.273 ns at the slow corner lay under the plan's
0.3 ns floor for register paths, and led to route-4.
