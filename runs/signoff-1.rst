signoff-1: first whole sign-off of the routed layout
====================================================

The whole sign-off ran on route-2 in 35 minutes (DRC took 21 of them) and
failed on four checks::

    SIGNOFF FAIL yapok_fht (not signed off): 26 passed; failed: crossings, slack, electrical, record

Routing, antennas, DRC, LVS, the grid, IR drop, clocks, equivalence, the
RTL match and gate simulation passed. The main figures:

===========================  ==========  ==========  ==========
Figure                       slow        typical     fast
===========================  ==========  ==========  ==========
setup slack, func            +0.644 ns   +1.510 ns   +1.781 ns
hold slack, func             +0.180 ns   +0.120 ns   +0.066 ns
setup slack, shift           −36.715 ns  −35.370 ns  −34.588 ns
hold slack, shift            +0.180 ns   +0.120 ns   +0.066 ns
===========================  ==========  ==========  ==========

Router and DRC violations were 0, utilization 51.5% with 32,945 placed
cells, static drop 1.28 mV (0.11%), power 51.7 mW, clock slew 114 ps, port
skew 0.404 ns, and the measured hop latency 2 cycles.

Failures, with the report's lines:

* ``electrical``, a layout fault, mended in route-3::

      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_context_parser.beat_data_q[5]$_DFF_P_/Q 339.6 fF (at most 300)
      fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

  A run of ``--only slack,electrical,clocks`` on route-3 passed electrical
  (19 of 19) and clocks (16 of 16).

* ``slack``, in the shift mode only, and unchanged on route-3::

      fail output_setup/shift/slow_1p08V_125C: -36.715 ns (at least 0), scan_en to scan_out[7]; 8 of 112 endpoints miss, by 282.3 ns in all
      fail setup/shift/slow_1p08V_125C: -17.029 ns (at least 0), scan_en to u_hop_scheduler.capture_data_q[7]$_DFF_P_/SCE; 4582 of 14007 endpoints miss, by 7.239e+04 ns in all

  The shift constraints give ``scan_en`` an input delay on both clocks, so
  its paths into the flops of the other clock fall under the 6.8 ns bound of
  the register port crossing, with 20 ns of input delay already spent. Apart
  from that bound, ``scan_en`` reaches each ``scan_out`` through the scan
  output gate with no register, and 50% of the period in and 50% out leaves
  nothing for the gate (``scan_out[0]``, 3.0 ns short in the flow's own
  report). Both are for the shift constraints and the scan output gating, not
  for the layout.

* ``crossings``, in the sign-off configuration::

      fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core_reset_sync.sync_q (core_clk) to u_reg_port.u_core_running_sync.sync_q (reg_clk).
      fail other/core_rst_n: core_rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken

* ``record``: ``runs/signoff.csv`` has no row yet, which a run with
  ``--record`` writes.

Not run again after route-3: the whole sign-off, so DRC, LVS, power and IR
drop stand for route-2.
