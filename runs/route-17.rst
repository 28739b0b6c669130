route-17 and route-18: release 1.1 of yapok_fht on the frozen outline
=====================================================================

Both layouts were taken from synthesis to GDS with ``make`` on the release
1.1 RTL (commit 3ff4e0a), eight threads, about four minutes each. Outline,
core, macro places, grid and flow settings are those of release 1.0, and the
placement stage now puts every signal pin where release 1.0 had it
(``flow/pins_release_1_0.txt``). On the old netlist that stage reproduced all
267 pin places exactly.

===========================  ===============  ===============  ===============
Figure                       route-16         route-17         route-18
                             (release 1.0)
===========================  ===============  ===============  ===============
synthesized cells            28,205           31,394           31,389
placed standard cells        33,178           36,754           36,473
standard-cell area           556,297 um²      597,380 um²      597,320 um²
utilization                  52.98%           55.3%            55.3%
global-route overflow        0                89 tracks        94 tracks
router violations            0                0                0
setup WNS slow, 140 MHz      +0.669 (sign-    +0.581           +0.605
                             off)
hold WNS fast, func / shift  +0.049           +0.057 / +0.057  +0.072 / +0.063
setup WNS slow, 145.6 MHz    +0.313           +0.306           +0.330
clock check                  passed           passed           passed
===========================  ===============  ===============  ===============

Slack is the flow's own reading (``6_final_timing_*``, ``6_final_timing_145``).

Size. The detector of release 1.1 synthesizes to 8,268 cells against the old
5,071, with its own NCO and mixer (3,360 cells: four 12 x 8 products, four
normalizers, the weighted block sums) and a 31-tap triangle, a squarer and
the crossing logic. By unit the placed netlist of route-18 has the detector
at 8,800 cells, the rest as in release 1.0 within 50 cells. On the frozen
outline that gives 55.3%, over the band of 52.5 to 53.5%; the item is listed
in ``signoff/pending`` and the README. Nothing was taken out to reach the
band.

Route-17 failed sign-off's electrical check at one pin: a buffer that
repair_timing placed behind global route, north of the hop table, drove
``A_DIN[61]`` on the table's south edge round the table's end, at 1.03 ns at
the slow corner against the pin's limit of 0.60 ns::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_hop_table.u_macro/A_DIN[61] 1.025 ns (at most 0.5952)

The flow's design repair ran before timing repair only. ``global_reroute.tcl``
now repairs the design once more on the global route's wires, with the same
margins, before the whole reroute (route-18, 10 buffers in 10 nets, 3
resized). The early-tap search now also tries each net with one more buffer
(see *dual-route-5*); on the released block it moved every tap nearer its
target, the front-end strobe group from 1.798 to 1.718 ns against 1.711.

The global route leaves 94 tracks of overflow, tightest at x 806 to 835 um, y
734 to 763 um (96% of what the detailed router can fill), in the middle band
beside the channel's detector; the detailed router left no violation, so no
change was made for it.

ECO (eco-2). The ECO round on route-18 at 145.6 MHz found no endpoint under
its margins (setup +0.330 ns at the slow corner, hold +0.072 ns at the fast)
and changed no instance; its equivalence proof against the base netlist
passed. As in release 1.0, the ECO revision's layout is the base's.
