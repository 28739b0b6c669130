dual-route-5 and dual-route-6: release 1.1 of the derivative, and the parser region
===================================================================================

The derivative was taken from synthesis to GDS on the release 1.1 RTL
(commit 3ff4e0a) on its frozen outline (4,398 sites by 348 rows, 80 um
hop-table channel), eight threads, about seven minutes each.

===========================  ===============  ===============  ===============
Figure                       dual-route-4     dual-route-5     dual-route-6
                             (release 1.0)
===========================  ===============  ===============  ===============
placed standard cells        59,975           67,116           67,100
standard-cell area           981,307 um²      1,064,536 um²    1,063,554 um²
utilization                  52.8%            55.8%            55.7%
global-route overflow        80 tracks        0                1 track
router violations            0                0                0
setup WNS slow, 140 MHz      +0.843           +0.498           +0.205
hold WNS fast, func          +0.049           +0.067           +0.048
setup WNS slow, 145.6 MHz    +0.568           +0.223           −0.070 (9)
clock check                  passed           failed           passed
===========================  ===============  ===============  ===============

Parser region. Release 1.0's record (*dual-route-1*) left 80 tracks of
overflow at the hop table's ends, with the context parser spread above and
below the table, and named a region for the parser as the fix of the cause.
It was tried on release 1.0's netlist: an inclusive region below the table,
from the FIFO's low half to 10 um under the table and from the table's west
end to the core's east edge, holding the parser's 853 named cells. Global
route then overflowed by 16,031 tracks, tightest at the table's east end
(212% of what the detailed router can fill), with 1,425 nets to cross the
area north-east of the table::

    Total          2034218        626083           30.78%            23 / 20 / 16031

The region pulled the parser's logic into the corner where the stream pins
and the FIFO already crowd, so it was dropped. With release 1.1's netlist the
global route left 0 and 1 track of overflow without it. Where the parser's
registers lie in these layouts was not measured, so whether the cause went
with the new netlist or the congestion only moved is not known.

Clock. In dual-route-5 the front-end strobe group's early tap came out
0.17 ns earlier than its target on every candidate net near it (1.840 ns for
2.009), and as routed the port flops led the mean by 0.524 ns, over the 0.5
ns that port registers may keep from it. The tap search now tries each net
with one buffer more; dual-route-6 put the group at 1.962 ns and the clock
check passed.

Timing. Dual-route-6's register paths keep +0.205 ns at 140 MHz in the flow's
reading, under the plan's 0.3 ns for the later clock rise, and at 145.6 MHz 9
endpoints miss by up to 0.070 ns, all in channel 1's detector mixer
(``q_total``, the sum of normalized products into the block value). The
path runs from the products through the normalizing shift, a three-input add
and the block accumulator in one cycle. The derivative is signed off at 140
MHz only, so this is recorded, not fixed; a register after the normalization
would remove it.
