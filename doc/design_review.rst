Yapok-FHT design review
=======================

The plan was reviewed before design work by reviewers who had not written it
and who were given only the requirements and the plan. They worked concrete
cases through it by reading and reported only faults that they could show. A
second reading of the plan added cases R2-1 to R2-5. After the first synthesis
set the channel count to one, the revised plan was reviewed again in the same
way (R3-1 to R3-7). The floorplan revised when the outline was frozen had one
more such review (R4-1 to R4-5), on its text and on the placed database of
its first layout. The plan of the 145.6 MHz timing ECO (*Timing ECO for the second
stepping*) had one review of its own (E-1 to E-9), on the plan and the scripts
that carry it out. The two-carrier derivative's section of the plan was
reviewed once in the same way (D-1 to D-3), and its testbench's author found
one more case while writing the two-channel runs (D-4). Release 1.1 replaced
the detector after F-1, found on the released design; its new section of the
plan was reviewed once in the same way (F-2 to F-10), and its testbench's
author found F-11. Release 1.2 narrowed the detector's arithmetic for area,
and the changed section had one review of its own in the same way (G-1 to
G-6). Release 1.3's section *Steppings and spare cells* and its change to the
section *Gain step* had one review in the same way (S-1 to S-9), and release
1.4's section *Power at the workload* had one too (P-1 to P-6). Each fix below is in the specification. The last column names the testbench run (``+test=NAME``) or the
layout run that shows the fix holds, with its result at commit 07a8c9b of the
RTL, for D-1 to D-4 at commit 7621a7f, for F-1 to F-11 at commit 3ff4e0a,
for G-1 to G-6 at the commit of release 1.2, for S-1 to S-9 at the commit
of release 1.3, and for P-1 to P-6 at the commit of release 1.4. The plan of the
160 MHz grade (section *Faster speed grade*) came with five faults found
before it was written down (T-1 to T-5), and its section had one review in
the same way (T-6 to T-21), whose rows are covered at the commit of release
1.5. Release 1.7's change to the hop table's debug read, which holds
``ctx_ready`` low while a read is refused, had one review in the same way,
given the requirements, the plan, the interface and the RTL (H-1 to H-4),
whose rows are covered at the commit of release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The counter steps by 2. An equality compare misses the hop after an odd
       trim, after a trim of 2 across the hop time, or for an entry that
       arrives late, and the channel keeps its frequency until the counter
       wraps. An unsigned compare fires early at the wrap.
     - serious
     - Signed 48-bit difference d = T − E, fire when d < 2 on lane d, a late
       entry fires on lane 0 and is counted.
     - ``epoch_edges``, passes
   * - DR-2
     - An extra register on the scheduler's path or a deeper sine pipeline
       makes the hop sample meet the old word, and the entry had no start
       phase.
     - moderate
     - The sample path to the multipliers is exactly as deep as the NCO's path
       from the decision register. The entry carries a 16-bit start phase.
     - ``hop_lanes``, passes
   * - DR-3
     - A hop while the channel's gate is closed loses the NCO load and the
       flush, and a bank gate nested under the channel gate stops a bank that
       the framer still drains.
     - serious
     - Bank gates hang on the trunk. Bank state is held as levels in the
       framer. Enable changes only at hops, with the gate open ahead of the
       hop and 64 cycles after a disabling hop.
     - ``channel_enable``, passes
   * - DR-4
     - ``reg_rst_n`` clears the held address and data just before the core
       captures them, so the core performs an access that was never sent.
     - serious
     - Held address, data and direction have no reset. Only the request and
       acknowledge levels are reset.
     - ``resets``, passes
   * - DR-5
     - Scan flops in the reset synchronizers clear chains 0 to 6 during shift,
       and with ``scan_en`` held the capture at the shift clock is never
       timed.
     - moderate
     - Resets come straight from their pins in ``test_mode``. The reset pins
       are inactive in ``shift``, where ``scan_en`` is timed.
     - scan shift simulation, passes on the placed netlist; sign-off mode
       ``shift`` failed in run signoff-1, fixed in the constraints and scan
       gate since
   * - DR-6
     - A packet announces 8 entries and ends after 5 rows, overwriting a live
       slot. A core reset with the upstream resuming mid-packet does the same.
     - moderate
     - Entries are staged in free slots and published at ``ctx_last`` of a
       packet that passed every check. Others are dropped and counted.
     - ``context_errors``, passes
   * - DR-7
     - With a dwell of 128 output samples a bank holds 128 new and 128 stale
       samples, and the packet presents them all. The first edge after reset
       does the same.
     - moderate
     - Each bank counts its valid samples since it became active and the
       packet carries only those.
     - ``short_dwells``, passes
   * - DR-8
     - Pre-trigger pairs at the west ends of the edges made about 172 nets
       run 0.4 to 1.2 mm across both channel bands every cycle.
     - moderate
     - The pairs sit in the middle of the north and south edges.
     - floorplan check in CI, passes; congestion in run route-1
   * - DR-9
     - Two detectors and one gain step, with no rule for conflicting requests,
       and a gain change seen as a power step in the other channel's edge
       search.
     - moderate
     - Largest request of the active channels, changed only with a strobe.
       Detectors normalize block powers from the sample where the change
       takes effect.
     - ``gain_step``, passes (one channel, so the conflict between two
       detectors is not shown)
   * - DR-10
     - The first outline left out the factor for scan, clock tree and repair
       and landed at 59% utilization.
     - moderate
     - Core = (synthesized cell area x 1.3 + macro area) / 0.53 at 1.6:1.
     - utilization on the routed database, 51.5% in run route-3 (open)
   * - DR-11
     - SRAM read margins were quoted without the 5% derate, and the
       pre-trigger read behind its gate could fall below 0.3 ns at
       145.6 MHz.
     - moderate
     - The 0.3 ns floor covers SRAM reads, and SRAM clock pins are tapped
       about 0.7 ns early, gates included.
     - sign-off slack at 140 MHz, +0.644 ns (signoff-1); SRAM clock lead
       0.62 to 0.75 ns (clock report); 145.6 MHz not run yet
   * - DR-12
     - The macros need 0.85 to 1.4 ns of hold on address and data at the slow
       corner, and a flop clocked with the macro gives about 0.42 ns.
     - moderate
     - The early SRAM clock covers most of it and hold buffers the rest.
     - hold slack in sign-off, at least +0.066 ns (signoff-1)
   * - DR-13
     - The unit estimates already exceed the planned 32,000 placed cells
       before scan, tree and repair.
     - moderate
     - Synthesized and placed counts are kept apart, and the first synthesis
       sets ``CHANNELS``.
     - run synth-1 in ``runs/``
   * - R2-1
     - A transmitter that hops 32 samples early leaves its evidence on the
       old frequency just before the edge, which the decimator's delay and
       flush hide, so the loop corrects only late hops.
     - serious
     - The detector works on block sums of the mixer output, restarted at
       the hop sample, on both sides of the edge.
     - ``detector_offsets``, passes
   * - R2-2
     - The flush fires while older samples are still in the multipliers, so
       they reach the first outputs after the hop, and an in-flight output
       lands in the next capture.
     - serious
     - A hop mark travels with the samples. Each stage flushes when the mark
       reaches it, and lane 0 is zeroed for a lane-1 hop. The capture swaps
       at the mark.
     - ``hop_lanes``, ``short_dwells``, pass
   * - R2-3
     - The strobe's output budget of 2.19 ns at 145.6 MHz has to cover the
       strobe flop's clock arrival, which a balanced tree sets at 1.4 to
       1.6 ns.
     - moderate
     - The hop decision is registered ahead of the strobe flop, and the
       front-end flops take an early clock tap near the west pin, with their
       arrival budgeted at both frequencies.
     - port budgets in sign-off at 140 MHz pass (signoff-1); 145.6 MHz not
       run yet
   * - R2-4
     - A late first hop after an enable fires while the channel's clock is
       still stopped, so the retune and flush are lost.
     - moderate
     - A due hop of an enabling channel waits until its gate has been open
       for 4 cycles, then fires and is counted as late.
     - ``channel_enable``, passes
   * - R2-5
     - ``reg_rst_n`` after the core executed a counter clear, with the master
       still holding ``reg_req``, makes the port execute it again.
     - moderate
     - ``reg_rst_n`` aborts the access. A new request is taken only after
       ``reg_req`` has been sampled low, also during the reset.
     - ``resets``, passes
   * - R3-1
     - With one channel the hop table, centred in the core, filled the band
       between the north and south banks, so the bank nets had to run round it
       (870 to 1,280 um).
     - moderate
     - The hop table sits flush on the east edge between the FIFO halves,
       50 um from the banks, with a capture register at its pins.
     - floorplan check in CI, passes; run route-1
   * - R3-2
     - The interface still assumed two channels, so a bench written from it
       would expect the wrong ``CONFIG``, ``LIST_STATUS`` and strobe width.
     - moderate
     - The interface states one channel, ``LIST_SIZE`` 128, and that bits of
       absent channels read 0.
     - ``registers``, passes
   * - R3-3
     - No ``FE_LATENCY`` limit was given for one channel, and the register
       allows 255.
     - moderate
     - The limit is 59 samples for one channel (four pending changes), and
       what happens above it is stated.
     - ``gain_step``, passes
   * - R3-4
     - The plan had no power grid for the resized die, and a Metal5 strap
       pitch above 39 um can miss an SRAM's ``VDD!`` band.
     - moderate
     - Metal5 straps are placed from each macro's own pin shapes.
     - sign-off ``grid`` and ``ir``, pass (signoff-1, drop 0.11%)
   * - R3-5
     - The SRAM read figures came from the sharpest clock slew, the hop table
       was missing, and the hold range was understated.
     - minor
     - Figures restated at a 0.19 ns leaf slew, hop table added, hold 0.50 to
       1.05 ns.
     - sign-off slack at 140 MHz, passes (signoff-1)
   * - R3-6
     - The ECO keeps 0.214 ns of setup uncertainty where 3% of the new period
       is 0.206 ns, with no reason given.
     - minor
     - The reason is written: the limit is absolute and 0.214 ns is tighter.
     - ECO sign-off, not run yet
   * - R3-7
     - The size section did not tie one carrier and five SRAMs to the
       requirements' allowance, and its per-channel figure was rounded.
     - minor
     - Both stated.
     - this record
   * - R4-1
     - The plan said that no context or packet net passes the hop table, but
       the packet handshake drives the low half's registers below the table
       from pins above it, and 165 nets passed the table in the first
       placement of the floorplan (72 of the scheduler's, 25 scan).
     - moderate
     - The plan names the nets that pass. The table stands 40 um off the east
       edge, and soft blockages keep logic out of that channel and of 40 um
       west of the table. From release 1.3 the table stands 120 um off the
       edge and the strip holds cells (route-21).
     - global route of runs route-14 and route-21
   * - R4-2
     - Five packet output registers (``pkt_data[6]``, ``[9]``, ``[14]``,
       ``[43]``, ``[49]``) were placed on the far side of the table, 480 to
       617 um from their pins.
     - moderate
     - None in placement. The channel carries such nets, and the stream ports
       keep over 2 ns of setup slack at 140 MHz. The plan asks for a register
       at each pin, with no logic between, not for the register's place.
     - sign-off port budgets and port skew
   * - R4-3
     - The global-route reserves were restored on the strength of R4-1's
       claim, but about 63 nets would rather pass the table in the 20 um ring
       margin, which holds about 50 tracks at those reserves.
     - moderate
     - The channel beside the table, and routing obstructions in the ring
       margin on the layers that run along each edge.
     - global route of run route-14, and the ring margin check on its routed
       layout
   * - R4-4
     - The outline was derived from an old synthesis area (442,421 um²) and a
       factor of 1.255 that the quoted figures do not reproduce.
     - minor
     - The plan derives the core from signoff-4's routed cell area (556,297
       um², 1.249 times the frozen netlist's 445,485 um²). The outline is the
       same, 3,510 sites by 279 rows.
     - utilization check on the routed layout
   * - R4-5
     - Several placed figures differed from the plan's text (the free east
       edge, the table's height and y range, the north macros' gap to the
       edge, the distance of bank 0 to the table).
     - minor
     - The text quotes the figures that the macro script gives.
     - this record
   * - E-1
     - ``make signoff`` ran the ECO revision's own checks with the flow's
       results folder pointed at the ECO, which redefined the base flow's
       rules on that folder, so the checks could never run and a rebuild
       could delete the ECO revision.
     - serious
     - The checks read a results folder of their own (``CHECK_RESULTS``), and
       the sign-off target stands after every include.
     - ``make signoff`` from a clean checkout (signoff-6)
   * - E-2
     - The ECO sign-off ran its power workload at the base's 7.142857 ns
       (from the design description) while it signs off at 6.868132 ns, 4%
       apart where 1% is allowed.
     - serious
     - The ECO sign-off reads the design description with ``core_clk`` at
       6.868132 ns, made by the build from ``design.json``.
     - ECO sign-off's power check (signoff-6)
   * - E-3
     - The utilization band (53.08% against 53.5%) leaves room for about 450
       delay cells, fewer than the 1,325 changes that 4% allows, and no round
       watched it.
     - moderate
     - The plan states the headroom, and the utilization check runs on the
       ECO revision.
     - own checks on the ECO revision
   * - E-4
     - The worst hold endpoint is the same in both modes, so the shift gate
       (no shift figure worse than the base's) stops a round that must take
       hold slack from it, even with shift margin left.
     - moderate
     - None. The plan states it as a limit of the gate. No round has needed
       hold repair.
     - round records (eco-1)
   * - E-5
     - The requirements sign off each round again, but only the last round's
       database was signed off.
     - moderate
     - One round is run, so every round is signed off. More rounds would each
       need their own sign-off.
     - ECO sign-off (signoff-6)
   * - E-6
     - A round could remove cells (merged tie cells) without being stopped,
       though a round may only resize, buffer and move.
     - minor
     - A round that removes a cell stops the ECO.
     - round records (eco-1)
   * - E-7
     - The ECO's limits file is not in the locked limits, so it could drift
       from the base's.
     - minor
     - A CI check holds it to the locked base file with only the period
       changed, and fails on a copy with a loosened uncertainty.
     - CI step ``eco-limits``
   * - E-8
     - The 4% denominator and the round margins came from route-5, not from
       the current base.
     - minor
     - The denominator is taken from the current sign-off. The margins are
       still those measured on route-5, and the plan says so.
     - ``make eco-changes`` on signoff-6
   * - E-9
     - A round counted as met at slack 0, while its own timing reads some
       register port paths up to 53 ps better than sign-off.
     - minor
     - A round is met only with every endpoint above the margins.
     - round records (eco-1)
   * - D-1
     - Two channels: a hop of the other channel moves ``fe_gain_step`` so that
       the change falls inside one of this channel's reference blocks. The
       block is scaled by the attenuation of its first sample only, so with a
       drop of two steps on one sample of four it reads 10.6 times too high,
       every other pre-edge block counts as low, and the trim comes out +32
       samples where about 4 is due.
     - moderate
     - With two or more channels each block is marked when its samples did not
       all have the same attenuation, and an edge with a marked block among
       its 32 gives no estimate (plan, section Gain step). Switched off by the
       channel count, so the released block is unchanged.
     - ``gain_step`` at two channels, passes; it fails with the rule taken out
   * - D-2
     - Two channels: a channel that last tracked a strong carrier (request 5)
       is re-enabled for a weak one. At its first hop the step becomes 5 and
       stays so until its first estimate, a whole dwell or, if its power stays
       under ``MIN_POWER``, for as long as it is active, attenuating the
       other channel's carrier by 30 dB.
     - moderate
     - With two or more channels a request counts only from the channel's
       first estimate since it became active (plan, section Gain step).
     - ``gain_step`` at two channels (channel 1 re-enabled with a stale
       request of 2 while channel 0 asks for 1), passes; it fails with the
       rule taken out (step 2 after edge 10852, 1 expected)
   * - D-3
     - Two channels: the detector's record of pending gain changes sits
       behind the channel gate, so a change made by the other channel while
       the gate is closed is missed, and the first blocks after re-enabling
       are normalized 4\ :sup:`3` too high.
     - minor
     - The gain tracker runs on the ungated clock, as the RTL already had it.
       The plan now says so.
     - ``channel_enable`` at two channels (channel 0 disabled and re-enabled
       while channel 1 hops), passes
   * - D-4
     - Two channels: a detector sums 4 samples a block on the mixer's
       output, which rejects the other carrier only where the two lie about a
       quarter of the sample rate apart. The other carrier's power therefore
       enters this channel's blocks. When the two transmitters hop at
       different samples, a detector sees the other carrier enter or leave
       and can take that power step for its own hop edge, and a strong other
       carrier hides the low blocks that the estimate counts.
     - moderate
     - Release 1.1's detector (F-1) passes a carrier 35 MHz or more away at
       0.018 of its amplitude or less. The released block's IF carries the
       other carrier too, so the fix covers both cells.
     - every two-channel run with estimates, each carrier the other's
       interferer (``detector_offsets``: largest error 6 samples), and
       sweep-1
   * - F-1
     - Release 1.0's detector on a general frequency plan. With the new
       carrier 21 MHz above the old one (35 to 56 MHz) the model gives 0 for
       true offsets of −12, 0 and +12 samples, because a 4-sample sum passes
       the old carrier at 0.91 of its amplitude and no block is low. On
       random plans 43% of its estimates lie within 8 samples.
     - serious
     - The detector mixes with its own NCO, which keeps the old word for 32
       pairs after each hop, and finds where a 31-tap triangle's power falls
       to a quarter of the dwell's reference (plan, section Energy detector
       and dwell timing).
     - sweep-1: release 1.0's method fails (5,679 of 10,000 edges over 8
       samples), the new one 2 of 10,000 (F-2); ``detector_offsets`` at one
       and two channels, largest errors 3 and 6, passes
   * - F-2
     - The other carrier, 10 dB stronger, hops 6 samples after the
       transmitter (75.5 to 18.1 MHz, the other 111.1 to 115.2 MHz, offset
       0): the estimate is 11 samples off. Of edges with the other carrier
       hopping within 6 samples of the transmitter, 0.9% miss 8 samples, yet
       the plan stated the requirement as met.
     - serious
     - None in the method: a tone that starts or stops inside the filter's
       span moves the crossing by up to 4.1 samples at 35 MHz and 10 dB,
       whatever the filter. The plan states the miss, and the item is open.
     - sweep-1, 2 of 10,000 edges over 8 (worst 12); fails, listed
   * - F-3
     - The reference is on the dwell's attenuation scale, and the request was
       taken from it as if at zero attenuation. A carrier at 20 times
       ``GAIN_HIGH`` asks for 3, then at attenuation 3 for 0, and the
       attenuation swings every dwell.
     - serious
     - ``MIN_POWER`` and ``GAIN_HIGH`` take *R*\ :sub:`0` = min(*R* ·
       4\ :sup:`a`\ :sub:`ref`, 2\ :sup:`32` − 1), the scale of release 1.0.
     - ``gain_step`` at one and two channels and ``gain_jump``, pass; the
       first model version gave steps of 1, 0 instead of 1, 2, 1, 0
   * - F-4
     - Two channels: a channel's own gain change lands inside blocks
       *k*\ :sub:`h` − 13 … *k*\ :sub:`h` + 13 of its edge, which then gives
       no estimate, and the plan gave no settling bound in dwells.
     - moderate
     - The plan states the bound (the first eligible edge; two dwells at two
       channels) and the rule's reason (the attenuator's step error). The
       rule stays, as release 1.0 had it.
     - ``gain_step`` at two channels, passes (edges with a change give none)
   * - F-5
     - A true offset of −60 after a dwell of 132 samples: the transmitter has
       left before the reference blocks, and the estimate is +32, which
       moves the offset further away.
     - moderate
     - The plan states the dwell needed to trim an offset beyond the range,
       about 130 + (\|δ\| − 32) samples.
     - not covered by a run; stated only
   * - F-6
     - The section gave no area against the frozen outline, and did not say
       which releases take the change.
     - moderate
     - The plan names release 1.1 and the derivative. The detector
       synthesizes to 8,268 cells against 5,071, and the released block's
       utilization leaves the band of 52.5 to 53.5% (listed).
     - route-18 utilization, fails, listed
   * - F-7
     - Filter figures: the 4-sample sum at 44 MHz is 0.49, the triangle's
       worst response beyond 35 MHz 0.018 (0.056 for the other carrier), its
       90 to 10% fall 17.7 samples.
     - minor
     - Corrected in the plan.
     - reading
   * - F-8
     - The constant 11 of the estimate was not derived; the half-amplitude
       point gives 11.5, so estimates come out half a sample late.
     - minor
     - The plan derives it and states the bias.
     - sweep-1 (mean error +0.4 samples)
   * - F-9
     - ``LAST_ESTIMATE``'s fields were not given in the plan, and
       ``FE_LATENCY`` above its limits leaves a lost change undefined.
     - minor
     - The plan points to the interface's register table for
       ``LAST_ESTIMATE``. ``FE_LATENCY`` is as in release 1.0.
     - ``registers``, passes
   * - F-10
     - One channel: the request follows only the tracked carrier, so with an
       untracked carrier 10 dB stronger the ADC clips unless ``GAIN_HIGH`` is
       bounded.
     - minor
     - The plan gives the bound, about 1.5 · 10\ :sup:`7`.
     - not covered by a run; stated only
   * - F-11
     - A request raised during a register port reset: the interface did not
       say whether it may be acknowledged, and a design whose register side's
       reset synchronizer has no reset on its first stage acknowledges it.
     - minor
     - The interface states that such a request is never acknowledged, and
       the bench fails any acknowledge of one.
     - ``resets``, passes; fails on that design
   * - G-1
     - The plan gave no utilization for release 1.2. From release 1.1's
       routed area less the detector's saving times 1.249, both cells would
       still land near 54%, over the band.
     - moderate
     - The Size section gives release 1.2's counts and areas from its runs,
       and a miss stays listed with its figure.
     - signoff-12 utilization
   * - G-2
     - Each value was floored and 128 added to *Y* to make up for it, which
       holds only when the floored remainders are spread evenly. With noise
       alone every product of a sample of 0 to 3 is exactly 0, so *y* sat at
       +8 and the quiet power rose from about 17 to 80 to 118.
     - minor
     - Each value is rounded to nearest, and *y* = (*Y* + 8) >>> 4.
     - ``make model-test`` (quiet input), sweep-2
   * - G-3
     - ⌊*x* / 4⌋ shifts the sample by −1.5 LSB on average, a DC term that the
       detector mixes to a tone at the carrier's offset and the triangle passes
       at 0.3 near 10 MHz, up to 0.03 of a carrier at ``MIN_POWER``.
     - minor
     - The sample is rounded, *x*′ = min(⌊(*x* + 2) / 4⌋, 511).
     - ``make model-test``, sweep-2
   * - G-4
     - The data path section still said that the detector taps the mixer
       output.
     - minor
     - Corrected: it takes the input pair and the NCO's phases and word.
     - reading
   * - G-5
     - The estimate's bias was quoted from sweep-1, a run of release 1.1's
       arithmetic.
     - minor
     - The plan quotes sweep-2 and names the run of every figure.
     - sweep-2 (mean signed error +0.35 samples)
   * - G-6
     - The RTL freeze section named only release 1.0's freeze, while release
       1.2 changes the detector's RTL after it.
     - minor
     - The section gives the reason for each later RTL change, and the ECO
       revision takes the netlist of its release's base.
     - reading
   * - S-1
     - The requirements say that every cell serves the function, and A0's
       spares and the revision code's partner ties serve none of A0's.
     - serious
     - Not changed. The spares are what makes a late fix a metal-only
       stepping, which release 1.3 asks for, and A1 uses 15 of them and a
       partner tie. The plan states their purpose, number and area, and the
       utilization counts them.
     - signoff-13 A1 (base layers held, 15 spares used), passes
   * - S-2
     - The plan did not say which stepping each delivered layout is, nor what
       the 145.6 MHz revision reads in ``REVISION``.
     - serious
     - The plan names the three layouts of release 1.3: A0 and A1 at 140 MHz,
       and the timing ECO at 145.6 MHz on A0's layout with A0's netlist, which
       reads 0xA0.
     - reading; signoff-13 ECO proves it equal to A0's netlist
   * - S-3
     - With a real front-end latency of 100 samples and one channel, A1 stores
       59 and normalizes the samples from 59 to 99 after each gain increase
       with the wrong step, so the next reference is about 4 times high. A0
       loses a change only on dwells of about 13 pairs or fewer.
     - moderate
     - The limit stays a requirement on the front end in both steppings, and
       the plan says what A1's detectors do above it. The clamp only makes a
       wrong setting visible on a read.
     - reading; ``late_latency``, passes on A1, fails on A0
   * - S-4
     - The distance bound was straight-line, a fix adds two legs, and the
       0.3 ns claim did not follow.
     - moderate
     - The plan gives the Manhattan bound (342 um), and a fix is timed on its
       own layout.
     - a1-1 (timing before and after), signoff-13 A1 slack +0.822 ns
   * - S-5
     - One tie cell held 32 spare inputs, over the library's fanout limit of 8.
     - moderate
     - Five holding tie cells a group, at most 8 inputs each.
     - signoff-13 electrical (fanout), passes
   * - S-6
     - The spare flop was not a scan flop, and the plan did not say how a fix
       would clock it.
     - moderate
     - The spare flop is a scan flop; the plan says that a fix connects its
       clock to a leaf within the fanout limit and its scan pins into a chain.
       Until used it is the one flop outside the chains.
     - floorplan check of route-21, passes; scan shift check counts them apart
   * - S-7
     - Nothing checked that A1 is metal-only, and a rebuilt A0 matches the
       taped-out one only if the flow repeats exactly.
     - moderate
     - A1 is a script on A0's routed layout, and its sign-off holds the base
       layers, ports, pins, outline and clock tree to A0's routed DEF.
     - signoff-13 A1 frozen, passes; ``make a1-compare-test`` fails as it must
   * - S-8
     - One group covers a fix of a one- or two-bit field only.
     - minor
     - The plan states the coverage by field width.
     - reading
   * - S-9
     - ``FE_LATENCY`` resets to 16, above the three-channel limit of 11.
     - minor
     - The reset value is 16, or the limit where that is lower.
     - reading; no three-channel build is made
   * - P-1
     - The proof holds every load gate open, so it seems to leave the enables
       unchecked: an enable tied to 0 would pass it.
     - serious (as read)
     - No fault in the method, but the text did not say it: only the RTL
       copy has its enables tied to 1, each unit's netlist keeps its gates
       and enables, and the proof reads each gate as its flops' enable from a
       reset on, with the unit's inputs free. The plan now says so and names
       the fault check.
     - ``make load-gate-proof`` passes for every unit at both cells'
       parameters; ``make load-gate-fault`` (odd-line gate closing a cycle
       early) ends in a difference
   * - P-2
     - The hop gate opens on the registered due-and-compare term, taken to be
       high only from the cycle after the hop decision, so the hop epoch and
       the dwell end would miss their load.
     - serious (as read)
     - No fault: the fire term is the due flag AND an eligibility term that
       contains the compare-valid flag, so the AND of the two is high in the
       very cycle of every hop. The plan now states it.
     - ``make load-gate-proof``; every hop of every bench run, whose epoch
       reaches the packets' timestamps
   * - P-3
     - The parser's buffer gate opens only on a push; if the buffer's
       pointers or count sat behind it, a row granted in a cycle without a
       beat would never leave, and the stream would stall at four rows.
     - moderate
     - No fault in the RTL: only the row data and addresses are gated, and
       the pointers and count stay on the free-running clock. The plan now
       says which registers the gate covers.
     - ``make load-gate-proof``; ``+test=context_errors``,
       ``+test=workload``
   * - P-4
     - The derivative's estimate (24 mW saved, about 70 mW) does not follow
       from the table: the second channel's gates add 6.04 mW, so 21.7 mW
       and 72.5 mW, 2.5 mW under the goal.
     - moderate
     - Figures restated, with the note that a gate stops only the tree below
       it. The measured power decides.
     - the derivative's sign-off power at the workload
   * - P-5
     - Release 1.4 changes the base layers but keeps the codes 0xA0 and
       0xA1, so it is unclear which base A1 and the timing ECO are built on.
     - moderate
     - Release 1.3 was not taped out: release 1.4's base replaces it as A0,
       and A1 and the ECO are built on it. Stated in the plan.
     - A1's sign-off with its frozen compare against release 1.4's A0
   * - P-6
     - With every gate open in ``test_mode``, no scan pattern observes a load
       gate's enable, so a stuck enable passes scan test.
     - minor
     - Kept: the specification requires every gate to pass the clock in
       ``test_mode``. Listed as a weakness of the test plan.
     - none; listed
   * - T-1
     - A retimed detector register in the shared RTL resynthesizes A0, so
       the ECO's count is taken against another base and A1's spares no
       longer sit on A0's masks, while both still read 0xA0 and 0xA1.
     - serious
     - The released levels keep release 1.4's netlists and routed DEFs byte
       for byte, and the grade's RTL change sits under its own define.
     - ``make released-check`` in ``make signoff`` (signoff-15);
       ``make released-check-fault``. Release 1.6 mends the RTL of every
       level and builds the ECO revision and A1 again on its new A0, so the
       check passes at release 1.5's commit (e8f2539) and is no longer part
       of the sign-off.
   * - T-2
     - The SRAM read margins at 160 MHz were quoted without the flop's
       setup: the FIFO read keeps 0.16 ns before the clock advance, so a
       shallower tree that trims the advance fails it.
     - moderate
     - 0.16 to 0.29 ns before the advance, 0.86 to 0.99 ns with it, and the
       tree keeps the full advance.
     - sign-off setup at the slow corner on every SRAM read, and the clock
       check's advance of each macro (signoff-15)
   * - T-3
     - Larger leaf clusters break the kit's fanout limit of 8, which holds
       on clocks too.
     - moderate
     - Leaf clusters stay at most eight sinks.
     - sign-off's electrical check, and the tree's figures in signoff-15
   * - T-4
     - The grade is a new layout but reads 0xA1, so ``REVISION`` cannot tell
       it from the 140 MHz A1.
     - moderate
     - Kept with its reason: the code names the function's stepping; the
       chip identifies the grade.
     - ``+test=registers`` and ``+test=resets`` read 0xA1 at the grade
   * - T-5
     - The limits file's header said every other target was the base's, but
       the outline's goal is not in it.
     - minor
     - The header says the outline joins at the level's first routed area.
     - ``signoff validate`` on the file
   * - T-6
     - No requirement or limits carry the grade, and its RTL change goes into
       the sources of the released levels.
     - moderate (as read)
     - No fault: the grade's targets are its locked limits, which the plan
       now names, and the define with the checksum check (T-1) keeps the
       released levels.
     - ``make released-check`` (signoff-15)
   * - T-7
     - A shallower tree cannot keep the SRAM advance (the FIFO taps already
       leave the pin) and returns only 0.015 to 0.03 ns a level through the
       derate; the plan also said four levels where eight-sink clusters need
       five.
     - moderate
     - The tree keeps the base's rules, with the reason in the plan. A trial
       with buffers further apart gave a deeper tree and was dropped.
     - run tree-1 (record fast-1); the tree's figures in signoff-15
   * - T-8
     - ``fall_first`` loaded as P − square held the fall only where the cycle
       before a second cycle was a first cycle. A channel gate that stops
       after a second cycle and restarts on one breaks that (200 − M against
       800 − M in the review's case); nothing reads that fall, but the plan's
       claim was false. Its power was not given.
     - moderate
     - ``fall_first`` now takes the difference's new value at every edge
       (the old ``square_first`` in a second cycle), so it equals power −
       ``square_first`` after every edge. Cost stated, about 0.3 mW.
     - ``make fall-proof`` and its failing controls; the bench at the grade
   * - T-9
     - Release 1.4 leaves almost no room under 53.5% on the base's outline,
       so the grade will miss the band, and a new outline contradicts "either
       grade in the same place".
     - moderate
     - The grade's outline is derived again from its first routed area, and
       the plan says the chip reserves the grade's larger footprint.
     - fast-2 (54.0% on the base's core); fast-3 and signoff-15 (53.3%)
   * - T-10
     - The ``FE_LATENCY`` write path keeps only 0.9 ns under 6.2 ns for a
       metal change, where A1's clamp took 1.2 ns.
     - moderate (as read)
     - Not adopted: that bound was kept for A1's clamp in spares, which the
       grade has in its RTL; the grade keeps the 6.2 ns bound alone.
     - reading
   * - T-11
     - ``test_mode`` misses the 6.2 ns bound in the flow and the plan gives no
       fix.
     - moderate
     - The grade's flow gives ``test_mode`` no input delay (it is held in
       every mode); the 118 flow-only misses went.
     - fast-2 (no endpoint under 0.1 ns at global route)
   * - T-12
     - The SRAMs' minimum period and pulse width are not given.
     - moderate (as read)
     - No fault: the Liberty gives only a pulse width of 0.4 ns, against
       3.125 ns a half period; stated in the plan.
     - sign-off's clock checks at the grade
   * - T-13
     - Static IR drop at 160 MHz is not shown, and the bank straps move with
       the banks.
     - moderate
     - The grid is laid by the same script over the grade's outline, with
       its own feed points; the plan says so.
     - sign-off's IR-drop check at the grade's workload (signoff-15)
   * - T-14
     - Detector accuracy at 320 MS/s is not covered if the carrier plan
       stays in MHz.
     - moderate (as read)
     - The detector works in samples; the plan states the grade's frequency
       plan as fractions of the sample rate, for which the sweep's figures
       hold. F-2 stays open.
     - ``make sweep`` (in samples); the locked cases at the grade
   * - T-15
     - The ECO keeps 0.214 ns of setup uncertainty, the grade uses 0.1875 ns.
     - minor
     - Each level carries its limits' value; the plan says which.
     - the limits files
   * - T-16
     - The SRAM read margins use the Liberty's first slew column and the
       middle of the advance window.
     - minor
     - Restated at the bottom of the window with the clock derate: 0.56 to
       0.69 ns.
     - sign-off setup on every SRAM read (signoff-15)
   * - T-17
     - Fast-corner figures for the SRAM advance and hold are missing.
     - minor
     - The clock check prints each macro's advance at both corners, and
       sign-off checks hold at the fast corner.
     - the clock check and sign-off hold at the fast corner (signoff-15)
   * - T-18
     - The retimed path has no timing figure.
     - minor
     - Given in the run record.
     - fast-2 (fall paths over 0.5 ns at global route); signoff-15
   * - T-19
     - Moving the banks puts 50 um more of bank 1 over the hop table, next to
       the table's north-west corner.
     - minor
     - Overflow at that corner is reported with the rest.
     - fast-3 (2 tracks, at the table's north-west and south-east corners)
   * - T-20
     - The interface and power text do not name the grade, and a metal
       change's code on it is unclear.
     - minor
     - The interface names the grade's clock and code, and the plan says a
       functional change on the grade is a new stepping with its own code.
     - reading
   * - T-21
     - A core reset that falls just before a ``reg_clk`` edge can let that
       edge raise ``reg_ack``, with read data that the reset is clearing.
     - minor (every level)
     - Kept: the released levels cannot change. The interface now says that
       a core reset asserted within a setup time of a ``reg_clk`` edge may
       let that edge complete the acknowledge, with undefined data.
     - reading; listed as a weakness
   * - H-1
     - A ``DEBUG_ADDR`` write that the core executes during a long packet,
       with a row written every cycle and no hop, publication or reset within
       24 cycles, is refused for 3 cycles while the parser's rows drain, and
       ``ctx_ready`` is low for 3 cycles with a beat waiting. The locked testbench's ready check allows that
       only around hops, publications and resets, so it would fail such a
       case.
     - moderate
     - Kept: the interface gives the new low cycles and their number. None
       of the locked cases places a ``DEBUG_ADDR`` write among context beats,
       so no top-level run checks these cycles; their number per write is
       bounded by the proof. Listed as a weakness.
     - ``make debug-read-proof``; listed as a weakness
   * - H-2
     - "``ctx_ready`` is high whenever no debug read waits" is false in the
       cycle of the grant, because ready is a register and follows a refusal
       one cycle later.
     - minor
     - The interface says that ready is high when no debug read was refused
       in the cycle before, and that it is low from the cycle after the first
       refusal through the cycle of the grant.
     - reading
   * - H-3
     - The figure of 9 core cycles (15) more for a ``DEBUG_ADDR`` write holds
       where the core completes the access, not at ``reg_ack``, whose
       ``reg_clk`` sampling can make the difference 3 ``reg_clk`` cycles (5).
     - minor
     - The interface gives both figures.
     - reading
   * - H-4
     - The bounds were written down before the two-channel proof had ended,
       and release 1.6's integration notes still said that the wait had no
       bound.
     - minor
     - The documents give the bounds with the proof's result, and the notes
       of release 1.6 no longer say so.
     - ``make debug-read-proof`` (signoff-17)
