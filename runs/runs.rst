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
