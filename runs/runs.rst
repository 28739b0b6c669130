Runs
====

One line per run that decided something. Slack figures are at the slow
corner unless the column says otherwise, with ideal clocks before the clock
tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - synth-1
     - 9079565
     - synthesis, two channels
     - 0.03 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,269,788 with macros
     - ``synth-1.rst``
   * - place-1
     - 9079565
     - detailed placement, two channels
     - +0.439
     - 0.000
     - −0.523
     - not run
     - not run
     - 1,417,596 (50.3%)
     - ``synth-1.rst``
   * - place-2
     - 3595b48 (RTL), ef26a90 (flow)
     - detailed placement, one channel
     - +0.686
     - 0.000
     - −0.517
     - not run
     - not run
     - 1,294,000 (50.7%)
     - ``place-2.rst``
   * - cts-1
     - 0421d48
     - clock tree, early taps, repair
     - +0.731
     - 0.000
     - +0.100 (fast)
     - not run
     - not run
     - see ``route-1.rst``
     - ``cts-1.rst``
   * - route-1
     - 0421d48
     - global route, stopped on overflow
     - not judged
     - not judged
     - not judged
     - 545
     - not run
     - not judged
     - ``route-1.rst``
   * - route-2
     - 0421d48
     - GDS
     - +0.731
     - 0.000
     - +0.068 (fast)
     - 5
     - 0
     - 939,342 (51.5%)
     - ``route-1.rst``
   * - signoff-1
     - 0421d48
     - whole sign-off of route-2, FAIL
     - +0.644 (func), −36.715 (shift)
     - n/a
     - +0.066 (fast)
     - n/a
     - 0 (router and KLayout)
     - 939,396 (51.5%)
     - ``signoff-1.rst``
   * - route-3
     - 0421d48
     - GDS
     - +0.778
     - 0.000
     - +0.068 (fast)
     - 7
     - 0
     - 938,720 (51.4%)
     - ``route-1.rst``
   * - signoff-2
     - 0421d48
     - whole sign-off of route-3, FAIL
     - +0.273 (func), −36.700 (shift)
     - n/a
     - +0.064 (fast)
     - n/a
     - 0 (router and KLayout)
     - 938,785 (51.4%)
     - ``signoff-1.rst``
   * - route-4
     - 0421d48
     - GDS
     - +0.737
     - 0.000
     - +0.063 (fast)
     - 11
     - 0
     - 938,934 (51.5%)
     - ``route-1.rst``
   * - signoff-3
     - 0421d48
     - whole sign-off of route-4, FAIL
     - +0.586 (func), −36.712 (shift)
     - n/a
     - +0.061 (fast)
     - n/a
     - 0 (router and KLayout)
     - 939,021 (51.5%)
     - ``signoff-1.rst``
   * - route-5
     - 7ca30b8
     - GDS, rebuilt from a clean checkout
     - +0.281 (sign-off)
     - 0.000
     - +0.062 (fast)
     - not kept
     - 0
     - 940,988 (51.6%)
     - ``signoff-4.rst``
   * - signoff-4
     - 7ca30b8
     - whole sign-off of route-5, FAIL (shift hold only)
     - +0.281 (func and shift)
     - n/a
     - −0.421 (shift), +0.062 (func)
     - n/a
     - 0 (router and KLayout)
     - 940,988 (51.6%)
     - ``signoff-4.rst``
   * - timing-1
     - 3df0c07
     - flow timing against sign-off on route-5's database
     - +0.316 (flow) against +0.281
     - n/a
     - +0.063 (fast)
     - n/a
     - n/a
     - n/a
     - ``timing-1.rst``
   * - route-6
     - working tree
     - GDS, frozen outline, table flush
     - +0.590 (flow, nominal)
     - 0.000
     - +0.070 (fast)
     - 25
     - 0
     - 984,533 (55.4%)
     - ``route-6.rst``
   * - route-7
     - working tree
     - GDS, 40 um table channel, reg_clk root chain
     - +0.553 (flow, nominal)
     - 0.000
     - +0.080 (fast)
     - 7
     - 0
     - 936,778 (52.7%)
     - ``route-6.rst``
   * - route-8
     - working tree
     - GDS, soft blockage west of the table
     - +0.602 (flow, nominal)
     - 0.000
     - +0.049 (fast)
     - 1
     - 0
     - 938,595 (52.8%)
     - ``route-6.rst``
   * - route-9
     - working tree
     - GDS, wire values fitted to sign-off
     - +0.517 (flow)
     - 0.000
     - +0.073 (fast)
     - 1
     - 0
     - 943,054 (53.1%)
     - ``route-6.rst``
   * - route-10
     - working tree
     - GDS, clock check FAIL (0.851)
     - not run
     - n/a
     - not run
     - 0
     - 0
     - 943,054 (53.1%)
     - ``route-6.rst``
   * - route-11
     - working tree
     - GDS, clock check FAIL (0.853)
     - not run
     - n/a
     - not run
     - 0
     - 0
     - not kept
     - ``route-6.rst``
   * - route-12
     - working tree
     - GDS, SRAM taps aimed at 0.6 ns
     - +0.715 (flow)
     - 0.000
     - +0.069 (fast)
     - 1
     - 0
     - 943,118 (53.1%)
     - ``route-6.rst``
   * - route-13
     - working tree
     - GDS
     - +0.692 (flow)
     - 0.000
     - +0.067 (fast)
     - 0
     - 0
     - 942,514 (53.0%)
     - ``route-6.rst``
   * - signoff-5
     - working tree
     - whole sign-off of route-13, FAIL (record only)
     - +0.775 (func), +1.026 (shift)
     - n/a
     - +0.065 (fast), +0.160 (shift, slow)
     - n/a
     - 0 (router and KLayout)
     - 942,590 (53.1%)
     - ``signoff-5.rst``
   * - route-14
     - 310bfe1
     - GDS, ring margin closed
     - +0.682 (flow)
     - 0.000
     - +0.061 (fast)
     - 0
     - 0
     - 943,069 (53.1%)
     - ``route-6.rst``
   * - signoff-6
     - 53fc3ea
     - whole sign-off of route-14 from a clean checkout, FAIL (clock slew 152 ps)
     - +0.767 (func), +1.206 (shift)
     - n/a
     - +0.059 (fast), +0.140 (shift, slow)
     - n/a
     - 0 (router and KLayout)
     - 943,183 (53.1%)
     - ``signoff-6.rst``
   * - route-15
     - working tree
     - GDS, clock check FAIL (hop table 0.547)
     - not run
     - n/a
     - not run
     - 0
     - 0
     - not kept
     - ``signoff-6.rst``
   * - route-16
     - d43cd54
     - GDS
     - +0.669 (sign-off, partial)
     - 0.000
     - +0.049 (fast)
     - 0
     - 0
     - 941,236 (53.0%)
     - ``signoff-6.rst``
   * - signoff-7
     - d43cd54
     - whole sign-off of route-16 from a clean checkout, base PASS
     - +0.669 (func), +1.254 (shift)
     - n/a
     - +0.049 (fast), +0.128 (shift, slow)
     - n/a
     - 0 (router and KLayout)
     - 941,362 (52.98%)
     - ``signoff-7.rst``
   * - eco-1
     - d43cd54
     - ECO round on route-16 at 145.6 MHz, no change
     - +0.313 (round)
     - 0.000
     - +0.052 (fast)
     - n/a
     - 0
     - 941,362 (52.98%)
     - ``eco-1.rst``
   * - signoff-7 ECO
     - d43cd54
     - whole sign-off of the ECO revision, FAIL (frozen, tool)
     - +0.394 (func at 6.868 ns)
     - n/a
     - +0.049 (fast)
     - n/a
     - 0 (router and KLayout)
     - 941,362 (52.98%)
     - ``signoff-7.rst``
   * - release-1
     - 75d968e
     - release run of the base, PASS
     - +0.669 (func)
     - n/a
     - +0.049 (fast)
     - n/a
     - 0 (router and KLayout)
     - 941,362 (52.98%)
     - ``signoff-7.rst``
   * - dual-synth-1
     - 7da6c5c, d40cd73
     - synthesis, two channels, by unit
     - 0.01 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,275,646 with macros
     - ``dual-synth-1.rst``
   * - dual-route-1
     - 7da6c5c
     - derivative to GDS, estimated outline
     - +0.939
     - 0.000
     - +0.059 (fast)
     - not read
     - 0 (router)
     - 975,623 cells (52.7%)
     - ``dual-route-1.rst``
   * - dual-route-2
     - d40cd73
     - derivative to GDS, estimated outline
     - +0.779
     - 0.000
     - +0.039 (fast, shift)
     - not read
     - 0 (router)
     - 988,084 cells (53.1%)
     - ``dual-route-1.rst``
   * - dual-route-3
     - d40cd73
     - derivative to GDS, frozen outline
     - +0.514
     - 0.000
     - +0.069 (fast)
     - 1,042 tracks
     - 0 (router)
     - 982,189 cells (52.8%)
     - ``dual-route-1.rst``
   * - dual-route-4
     - 3870cc0
     - derivative to GDS, table channel 80 um
     - +0.843
     - 0.000
     - +0.049 (fast)
     - 80 tracks
     - 0 (router)
     - 981,307 cells (52.8%)
     - ``dual-route-1.rst``
   * - dual-signoff-1
     - 3870cc0
     - whole sign-off of the derivative, FAIL (mutants, record)
     - +0.889 (func)
     - n/a
     - +0.046 (fast)
     - 80 tracks
     - 0 (router and KLayout)
     - 981,492 (52.76%)
     - ``dual-signoff-1.rst``
   * - signoff-9
     - 7f19cac
     - whole sign-off of the base from a clean checkout, PASS
     - +0.669 (func)
     - n/a
     - +0.049 (fast)
     - n/a
     - 0 (router and KLayout)
     - 941,362 (52.98%)
     - ``signoff-9.rst``
   * - signoff-9 ECO
     - 7f19cac
     - whole sign-off of the ECO revision, OPEN (frozen, tool)
     - +0.394 (func at 6.868 ns)
     - n/a
     - +0.049 (fast)
     - n/a
     - 0 (router and KLayout)
     - 941,362 (52.98%)
     - ``signoff-9.rst``
   * - signoff-9 dual
     - 7f19cac
     - whole sign-off of the derivative, PASS
     - +0.889 (func)
     - n/a
     - +0.046 (fast)
     - 80 tracks
     - 0 (router and KLayout)
     - 981,492 (52.76%)
     - ``signoff-9.rst``
   * - sweep-1
     - b786acb
     - model sweep of the detector, 10,000 edges; release 1.0's method
       fails it, the new one misses 2 (worst 12 samples)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``sweep-1.rst``
   * - dual-fence
     - 93aa55a (release 1.0 netlist)
     - global route of the derivative with the context parser in a region
       below the hop table, dropped
     - n/a
     - n/a
     - n/a
     - 16,031 tracks
     - n/a
     - n/a
     - ``dual-route-5.rst``
   * - route-17
     - 3ff4e0a
     - GDS, release 1.1 on the frozen outline; one slew fail at the hop
       table in sign-off
     - +0.581
     - 0.000
     - +0.057 (fast)
     - 89 tracks
     - 0 (router)
     - 982,071 (55.3%)
     - ``route-17.rst``
   * - route-18
     - 1dea5d6
     - GDS, design repair behind timing repair
     - +0.605
     - 0.000
     - +0.063 (fast, shift)
     - 94 tracks
     - 0 (router)
     - 982,011 (55.3%)
     - ``route-17.rst``
   * - eco-2
     - 1dea5d6
     - ECO round on route-18 at 145.6 MHz, no change
     - +0.330 (round)
     - 0.000
     - +0.072 (fast)
     - n/a
     - 0
     - 982,011 (55.3%)
     - ``route-17.rst``
   * - dual-route-5
     - 3ff4e0a
     - GDS, derivative; clock check failed (front-end lead 0.524 ns)
     - +0.498
     - 0.000
     - +0.067 (fast)
     - 0
     - 0 (router)
     - 1,548,204 (55.8%)
     - ``dual-route-5.rst``
   * - dual-route-6
     - 1dea5d6
     - GDS, derivative, taps with one buffer more
     - +0.205 (−0.070 at 145.6 MHz)
     - 0.000
     - +0.048 (fast)
     - 1 track
     - 0 (router)
     - 1,547,222 (55.7%)
     - ``dual-route-5.rst``
   * - signoff-11 base
     - 825d434
     - whole sign-off from a clean checkout, PASS (recorded in a run of its
       own on that checkout's layout)
     - +0.596 (func)
     - n/a
     - +0.063 (fast)
     - 94 tracks
     - 0 (router and KLayout)
     - 982,061 (55.27%)
     - ``signoff-11.rst``
   * - signoff-11 ECO
     - 825d434
     - whole sign-off of the ECO revision, OPEN (frozen, tool), 0 changed
     - +0.321 (func at 6.868 ns)
     - n/a
     - +0.063 (fast)
     - 94 tracks
     - 0 (router and KLayout)
     - 982,061 (55.27%)
     - ``signoff-11.rst``
   * - signoff-11 dual
     - 825d434
     - whole sign-off of the derivative, PASS (recorded in a second clean
       checkout on the same layout)
     - +0.286 (func)
     - n/a
     - +0.045 (fast)
     - 1 track
     - 0 (router and KLayout)
     - 1,547,222 (55.73%)
     - ``signoff-11.rst``
   * - release-2 base
     - d11f7a3
     - release run of the base on signoff-11's layout, PASS (30 passed)
     - +0.596 (func)
     - n/a
     - +0.063 (fast)
     - 94 tracks
     - 0 (router and KLayout)
     - 982,061 (55.27%)
     - ``signoff-11.rst``
   * - release-2 dual
     - 75ba0fb
     - release run of the derivative on signoff-11's layout, PASS (30 passed)
     - +0.286 (func)
     - n/a
     - +0.045 (fast)
     - 1 track
     - 0 (router and KLayout)
     - 1,547,222 (55.73%)
     - ``signoff-11.rst``
   * - route-19
     - 4df0fa2 (release 1.1 netlist)
     - GDS, four layouts of release 1.1's netlist with area settings of the
       flow (slack spent on area, shared SRAM ties, synthesis buffers
       removed, clock tree without its 4x buffer); none kept
     - +0.53 (best, flow)
     - 0.000
     - n/a
     - n/a
     - 0 (router)
     - 978,874 (best)
     - ``route-19.rst``
   * - sweep-2
     - 1c0c3e8
     - model sweep of release 1.2's arithmetic on sweep-1's plans: the same
       2 of 10,000 over 8 samples (worst 12), 99.55% within 8 at 15 dB
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``sweep-2.rst``
   * - route-20 spent
     - 9f85b85
     - GDS, release 1.2 with the slack beyond 0.3 ns spent on area; dropped
     - +0.339 (+0.065 at 145.6 MHz)
     - 0.000
     - +0.066 (fast)
     - 149 tracks
     - 0 (router)
     - 943,392 (53.09%)
     - ``route-20.rst``
   * - dual-route-7 spent
     - 9f85b85
     - GDS, derivative, the same; 52.495%, under the band
     - +0.340
     - 0.000
     - +0.066 (fast)
     - n/a
     - 0 (router)
     - 1,457,767 (52.50%)
     - ``route-20.rst``
   * - route-20
     - 9f85b85
     - GDS, release 1.2 on the frozen outline
     - +0.488 (+0.348 at 145.6 MHz)
     - 0.000
     - +0.081 (fast)
     - 330 tracks
     - 0 (router)
     - 945,310 (53.20%)
     - ``route-20.rst``
   * - dual-route-7
     - 9f85b85
     - GDS, derivative, release 1.2
     - +0.599 (+0.325 at 145.6 MHz)
     - 0.000
     - +0.037 (fast)
     - 3 tracks
     - 0 (router)
     - 1,468,945 (52.90%)
     - ``route-20.rst``
   * - eco-3
     - 9f85b85
     - ECO round on route-20 at 145.6 MHz, no endpoint under the margins,
       no change, proved equal to the base
     - +0.348 (round)
     - 0.000
     - +0.081 (fast)
     - n/a
     - 0
     - 945,310 (53.20%)
     - ``signoff-12.rst``
   * - signoff-12 base
     - 9f85b85
     - whole sign-off from a clean checkout, PASS (28 passed), recorded
     - +0.489 (func)
     - n/a
     - +0.061 (fast)
     - 330 tracks
     - 0 (router and KLayout)
     - 945,310 (53.20%)
     - ``signoff-12.rst``
   * - signoff-12 ECO
     - 9f85b85
     - whole sign-off of the ECO revision, OPEN (frozen, tool), 0 changed
     - +0.393 (func at 6.868 ns)
     - n/a
     - +0.061 (fast)
     - 330 tracks
     - 0 (router and KLayout)
     - 945,310 (53.20%)
     - ``signoff-12.rst``
   * - signoff-12 dual
     - 9f85b85
     - whole sign-off of the derivative, PASS (28 passed), recorded in a
       second clean checkout
     - +0.686 (func)
     - n/a
     - +0.035 (fast)
     - 3 tracks
     - 0 (router and KLayout)
     - 1,468,945 (52.90%)
     - ``signoff-12.rst``
   * - release-3 base
     - b45e5c0
     - release run of the base on signoff-12's layout, PASS (30 passed)
     - +0.489 (func)
     - n/a
     - +0.061 (fast)
     - 330 tracks
     - 0 (router and KLayout)
     - 945,310 (53.20%)
     - ``signoff-12.rst``
   * - release-3 dual
     - b45e5c0
     - release run of the derivative on signoff-12's layout, PASS (30 passed)
     - +0.686 (func)
     - n/a
     - +0.035 (fast)
     - 3 tracks
     - 0 (router and KLayout)
     - 1,468,945 (52.90%)
     - ``signoff-12.rst``
   * - route-21
     - 9053331
     - GDS, release 1.3 RTL with spares, hop table 120 um off the east edge
     - +0.737 (flow)
     - 0.000
     - +0.067 (fast)
     - 2 tracks
     - 0 (router)
     - 563,014 (53.35%)
     - ``route-21.rst``
   * - dual-route-8
     - 8b06630
     - GDS, derivative with spares, hop table 210 um off the east edge
     - +0.685 (flow)
     - 0.000
     - +0.049 (fast)
     - 4 tracks
     - 0 (router)
     - 991,149 (53.12%)
     - ``route-21.rst``
   * - a1-1
     - 8b06630
     - A1's metal-only stage on route-21's base, proved equal to the A1 RTL
     - +0.737 (flow)
     - 0.000
     - +0.067 (fast)
     - n/a (incremental)
     - 0 (router)
     - 563,014 (53.35%)
     - ``a1-1.rst``
   * - eco-4
     - 8b06630
     - ECO round at 145.6 MHz on route-21's base, 0 changes
     - +0.462 (flow)
     - 0.000
     - +0.083 (fast)
     - n/a
     - n/a
     - unchanged
     - ``signoff-13.rst``
   * - signoff-13 base
     - 8b06630
     - sign-off of A0, SIGNOFF PASS (29 passed), clean checkout
     - +0.821
     - 0.000
     - +0.068 (fast)
     - 2 tracks
     - 0 (router and KLayout)
     - 563,286 (53.35%)
     - ``signoff-13.rst``
   * - signoff-13 ECO
     - 8b06630
     - sign-off at 145.6 MHz, SIGNOFF OPEN on the frozen 'tool:' row
     - +0.547
     - 0.000
     - +0.068 (fast)
     - 2 tracks
     - 0 (router and KLayout)
     - 563,286 (53.35%)
     - ``signoff-13.rst``
   * - signoff-13 A1
     - 290ce6e
     - sign-off of A1, SIGNOFF PASS (31 passed, frozen and faults included)
     - +0.822
     - 0.000
     - +0.068 (fast)
     - n/a
     - 0 (router and KLayout)
     - 563,286 (53.35%)
     - ``signoff-13.rst``
   * - signoff-13 dual
     - 8b06630
     - sign-off of the derivative, SIGNOFF PASS (29 passed)
     - +0.765
     - 0.000
     - +0.044 (fast)
     - 4 tracks
     - 0 (router and KLayout)
     - 991,350 (53.12%)
     - ``signoff-13.rst``
   * - release-4 base
     - 35132fe
     - release run of A0 on signoff-13's layout, PASS (30 passed)
     - +0.821
     - 0.000
     - +0.068 (fast)
     - 2 tracks
     - 0 (router and KLayout)
     - 563,286 (53.35%)
     - ``signoff-13.rst``
   * - release-4 A1
     - 35132fe
     - release run of A1 on signoff-13's layout, PASS (32 passed)
     - +0.822
     - 0.000
     - +0.068 (fast)
     - n/a
     - 0 (router and KLayout)
     - 563,286 (53.35%)
     - ``signoff-13.rst``
   * - release-4 dual
     - 35132fe
     - release run of the derivative on signoff-13's layout, PASS (30 passed)
     - +0.765
     - 0.000
     - +0.044 (fast)
     - 4 tracks
     - 0 (router and KLayout)
     - 991,350 (53.12%)
     - ``signoff-13.rst``
   * - route-22
     - 7da3529
     - routed, release 1.4's RTL with load gates, base
     - +0.535
     - 0.000
     - +0.060 (fast)
     - not recorded
     - 0 (router)
     - 570,852 (53.8%, over the band)
     - ``route-22.rst``
   * - route-24
     - b8cdf9f
     - routed, SRAM ties shared and held, base; A1 on it misses by 0.092 ns
     - +0.620
     - 0.000
     - +0.069 (fast)
     - not recorded
     - 0 (router)
     - 565,797 (53.49%)
     - ``route-22.rst``
   * - route-25
     - 364197e
     - routed, FE_LATENCY write path held to 5.3 ns in the flow, base
     - +0.582
     - 0.000
     - +0.072 (fast)
     - 8 tracks
     - 0 (router)
     - 563,375 (53.36%)
     - ``route-22.rst``
   * - dual-route-10
     - b8cdf9f
     - routed, load gates and shared SRAM ties, derivative
     - +0.424
     - 0.000
     - +0.070 (fast)
     - 1 track
     - 0 (router)
     - 984,042 (52.85%)
     - ``route-22.rst``
   * - a1-2
     - 364197e
     - A1's metal change on route-25, 15 spares, 38 nets
     - +0.585
     - 0.000
     - +0.072 (fast)
     - n/a
     - 0 (router)
     - 563,375
     - ``a1-2.rst``
   * - signoff-14 base
     - 364197e
     - make signoff-revisions in a clean checkout, SIGNOFF PASS (29 passed), 39.7 mW
     - +0.663
     - 0.000
     - +0.071 (fast)
     - 8 tracks
     - 0 (router and KLayout)
     - 563,701 (53.38%)
     - ``signoff-14.rst``
   * - eco-5
     - 364197e
     - ECO round at 145.6 MHz on signoff-14's base, 0 instances changed, proved equal
     - +0.307 (flow)
     - 0.000
     - +0.072 (fast)
     - n/a
     - 0 (router)
     - 563,701
     - ``signoff-14.rst``
   * - signoff-14 ECO
     - fc600f8
     - ECO revision sign-off with its power goal, SIGNOFF OPEN (frozen, tool), 41.2 mW
     - +0.388
     - 0.000
     - +0.071 (fast)
     - 8 tracks
     - 0 (router and KLayout)
     - 563,701 (53.38%)
     - ``signoff-14.rst``
   * - signoff-14 A1
     - 364197e
     - make signoff-a1 in a clean checkout, SIGNOFF PASS (31 passed), 39.7 mW
     - +0.667
     - 0.000
     - +0.071 (fast)
     - n/a
     - 0 (router and KLayout)
     - 563,701 (53.38%)
     - ``signoff-14.rst``
   * - signoff-14 dual
     - 364197e
     - make signoff-derivative in a clean checkout, SIGNOFF PASS (29 passed), 72.7 mW
     - +0.522
     - 0.000
     - +0.067 (fast)
     - 1 track
     - 0 (router and KLayout)
     - 984,227 (52.86%)
     - ``signoff-14.rst``
   * - release-5
     - fc600f8
     - release runs of A0, A1 and the derivative on signoff-14's layouts, PASS (30, 32, 30 passed)
     - +0.663, +0.667, +0.522
     - 0.000
     - +0.071, +0.071, +0.067 (fast)
     - as signoff-14
     - 0 (router and KLayout)
     - as signoff-14
     - ``signoff-14.rst``
   * - fast-1
     - a4bbf50
     - the grade's trial: release 1.4's RTL (A1) at 160 MHz on the base's floorplan, to global route
     - −0.61 (global route; −0.228 on register paths)
     - −50.43
     - n/r
     - 4 tracks
     - n/a
     - 54.0% (flow)
     - ``fast-1.rst``
   * - fast-2
     - 67181d3
     - fall_first, test_mode from the clock edge, banks 50 um east; routed on the base's outline, over the band
     - +0.404 (global route)
     - 0.000
     - n/r
     - 1 track
     - n/r
     - 574,686 (54.0%)
     - ``fast-1.rst``
   * - fast-3
     - 1b7e222
     - the grade's own outline at 53%, to GDS
     - +0.440
     - 0.000
     - +0.068 (fast)
     - 2 tracks
     - 0 (router)
     - 580,855 (53.33%)
     - ``fast-1.rst``
   * - tree-1
     - 1b7e222
     - clock buffers up to 400 um apart on fast-3's placement, dropped (deeper tree)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/a
     - n/r
     - ``fast-1.rst``
   * - fast-4
     - c78f624
     - exact fall_first, to GDS at 6 threads, and a sign-off run (all else passed; resets run open)
     - +0.503 (sign-off)
     - 0.000
     - +0.060 (fast, sign-off)
     - 3 tracks
     - 0 (router and KLayout)
     - 574,379 (52.97%)
     - ``fast-1.rst``
   * - signoff-15 base
     - 1fb5d37
     - make sweep signoff-revisions in a clean checkout, SIGNOFF PASS (29 passed), layout release 1.4's byte for byte
     - +0.663
     - 0.000
     - +0.071 (fast)
     - 8 tracks
     - 0 (router and KLayout)
     - 563,701 (53.38%)
     - ``signoff-15.rst``
   * - signoff-15 ECO
     - 1fb5d37
     - ECO revision sign-off, SIGNOFF OPEN (frozen, tool), 41.2 mW
     - +0.388
     - 0.000
     - +0.071 (fast)
     - 8 tracks
     - 0 (router and KLayout)
     - 563,701 (53.38%)
     - ``signoff-15.rst``
   * - signoff-15 A1
     - 1fb5d37
     - make signoff-a1 in a clean checkout, SIGNOFF PASS (31 passed), 39.7 mW
     - +0.667
     - 0.000
     - +0.071 (fast)
     - n/a
     - 0 (router and KLayout)
     - 563,701 (53.38%)
     - ``signoff-15.rst``
   * - signoff-15 dual
     - 1fb5d37
     - make signoff-derivative in a clean checkout, SIGNOFF PASS (29 passed), 72.7 mW, layout release 1.4's byte for byte
     - +0.522
     - 0.000
     - +0.066 (fast)
     - 1 track
     - 0 (router and KLayout)
     - 984,227 (52.86%)
     - ``signoff-15.rst``
   * - signoff-15 fast
     - 1fb5d37
     - make signoff-fast in a clean checkout, SIGNOFF OPEN (25 passed; resets run at the 4:1 clock ratio), 46.2 mW
     - +0.503
     - 0.000
     - +0.060 (fast)
     - 3 tracks
     - 0 (router and KLayout)
     - 574,379 (52.97%)
     - ``signoff-15.rst``
   * - release-6
     - e8f2539
     - release runs of A0, A1, the derivative and the grade on signoff-15's layouts: PASS (30, 32, 30 passed); the grade FAIL (26 passed; the resets run, coverage, mutants, gate-level resets)
     - +0.663, +0.667, +0.522, +0.503
     - 0.000
     - +0.071, +0.071, +0.066, +0.060 (fast)
     - as signoff-15
     - 0 (router and KLayout)
     - as signoff-15
     - ``signoff-15.rst``
   * - fix-1 (first form)
     - 6ae3062
     - route, base, derivative and grade on release 1.5's outlines
     - +0.610, +0.546, +0.368
     - 0.000
     - +0.075, n/r, +0.066 (fast)
     - 1, 1, 3
     - 0
     - 564,616 (53.43%), 1,006,179 (53.65%), 584,373 (53.53%)
     - ``fix-1.rst``
   * - fix-1 (second form)
     - 776cb35
     - route, the same three
     - +0.547, +0.632, +0.459
     - 0.000
     - n/r
     - n/r
     - 0
     - 569,827 (53.72%), 1,019,052 (54.11%), 580,641 (53.32%)
     - ``fix-1.rst``
   * - fix-1 (test_mode at the edge)
     - e7cc0e4
     - route, base and derivative
     - +0.697, +0.566
     - 0.000
     - +0.069, +0.068 (fast)
     - 1, 1
     - 0
     - 563,812 (53.38%), 985,622 (52.91%)
     - ``fix-1.rst``
   * - fix-1 (grade's outline)
     - e22f869
     - route, grade on its new outline
     - +0.400
     - 0.000
     - +0.054 (fast)
     - 2
     - 0
     - 585,739 (53.07%)
     - ``fix-1.rst``
   * - fix-1 (queue's mend)
     - cc6b846
     - route, base, derivative and grade
     - +0.638, +0.683, +0.401
     - 0.000
     - +0.066, +0.069, +0.073 (fast)
     - 100, 1, 1
     - 0
     - 565,093 (53.45%), 990,875 (53.10%), 582,529 (52.90%)
     - ``fix-1.rst``
   * - signoff-16
     - 12fe4d2 (the derivative's sign-off again at c9c1597)
     - sign-off of A0, the ECO revision, A1, the derivative and the grade: PASS, OPEN (frozen), PASS, PASS, OPEN (resets run)
     - +0.691, +0.416, +0.691, +0.751, +0.465
     - 0.000
     - +0.014, +0.014, +0.015 (shift, fast), +0.064, +0.069 (fast)
     - as fix-1
     - 0 (router and KLayout)
     - 565,278 (53.46%), the same, the same, 991,114 (53.11%), 582,715 (52.91%)
     - ``signoff-16.rst``
   * - release-7
     - 9b8127b (the derivative at 2b37deb)
     - release runs of A0, A1, the derivative and the grade on signoff-16's layouts: PASS (30, 32, 30 passed); the grade FAIL (26 passed; the resets run, coverage, mutants, gate-level resets)
     - +0.691, +0.691, +0.751, +0.465
     - 0.000
     - +0.014, +0.015 (shift, fast), +0.064, +0.069 (fast)
     - as signoff-16
     - 0 (router and KLayout)
     - as signoff-16
     - ``signoff-16.rst``
   * - signoff-17
     - 6c904cc
     - sign-off of A0, A1, the derivative and the grade on the debug read's mend: PASS, PASS, PASS, FAIL (power 48.04 mW over 48.0); the base's utilization 53.51%, over the band
     - +0.590, +0.590, +0.612, +0.522
     - 0.000
     - +0.062, +0.062, +0.029, +0.082
     - n/r
     - 0 (router and KLayout)
     - 566,051 (53.51%), the same, 987,538 (52.98%), 590,014 (53.31%)
     - ``signoff-17.rst``
   * - signoff-18
     - d8a1dcb
     - sign-off of A0, the ECO revision, A1, the derivative and the grade: PASS, OPEN (frozen), PASS, PASS, OPEN (resets run)
     - +0.567, +0.292, +0.567, +0.482, +0.447
     - 0.000
     - +0.043, +0.043, +0.043 (shift, fast), +0.048, +0.064 (fast)
     - 6, 6, 6, 3, 5
     - 0 (router and KLayout)
     - 563,297 (53.35%), the same, the same, 983,806 (52.84%), 578,824 (52.69%)
     - ``signoff-18.rst``
   * - release-8
     - 957b7d1
     - release runs of A0, A1, the derivative and the grade on signoff-18's layouts: PASS (30, 32, 30 passed); the grade FAIL (26 passed; the resets run, coverage, mutants, gate-level resets)
     - +0.567, +0.567, +0.482, +0.447
     - 0.000
     - +0.043, +0.043 (shift, fast), +0.048, +0.064 (fast)
     - as signoff-18
     - 0 (router and KLayout)
     - as signoff-18
     - ``signoff-18.rst``

