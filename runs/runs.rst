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
