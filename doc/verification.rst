Yapok-FHT verification
======================

The top-level testbench (``tb/``) drives the block through its ports only and
checks it against the reference model (``model/``). The model is written from
the *Yapok-FHT design plan* and the *Yapok-FHT interface*, and it writes the
stimulus and the expected results of each run into ``tests/cases/NAME/``. The
bench reads those files with ``$readmemh``, so it needs no DPI and writes no
files. The generator is ``tests/gen_cases.py`` and every file that it writes
says so in its first line.

Case files
----------

Time is counted in ``core_clk`` rising edges from the start of the run (edge
0 is the first rising edge). In a case run the bench holds ``core_rst_n`` low
for the first 8 edges of ``core_clk``, so edge 8 is the first to sample
``core_rst_n`` high and pair 0 is captured at edge 10. It holds ``reg_rst_n``
low for the first 4 edges of ``reg_clk``. The reset sequence (``+test=resets``)
needs no case files and starts with a core reset of the minimum 4 edges.

With ``+late_latency`` the bench plays the case ``late_latency`` after the one
that ``+test`` names. It starts at the edge after the first case's end, and
the bench holds ``core_rst_n`` low for the first 8 edges of it as at the start
of a run, so its edges, packet ranks and estimate counts carry on from there.

``samples.hex``
    One line per edge from edge 0: the 24-bit ``fe_sample`` value that the
    bench drives before that edge (6 hex digits).

``events.hex``
    One 128-bit record per line (32 hex digits), sorted by edge:
    bits 127:120 kind, bits 119:88 edge, bits 87:64 argument, bits 63:0 data.

======  ===========================  ==========================================
Kind    Meaning                      Argument and data
======  ===========================  ==========================================
0x01    context beat                 arg bit 0 = ``ctx_last``, data = beat.
                                     Beats are sent in file order, each at the
                                     first edge at or after its own edge at
                                     which ``ctx_ready`` is high.
0x02    register write               arg bits 15:0 address, data bits 31:0
                                     value. Started in ``reg_clk`` at the
                                     first ``reg_clk`` edge after the given
                                     ``core_clk`` edge, after the accesses
                                     before it in the file.
0x03    register read and compare    arg bits 15:0 address, data bits 63:32
                                     mask, bits 31:0 expected value.
0x07    register read and compare    arg bits 15:0 address, bits 19:16 the
        by stepping                  bytes compared; data bits 63:32 the
                                     value at stepping A1 and in the
                                     derivative, bits 31:0 the value at A0.
0x04    ``pkt_ready`` level          arg bit 0 = level from this edge on.
0x05    core reset                   arg = *L*, cycles low from this edge *e*,
                                     so edge *e* + *L* is the first to sample
                                     ``core_rst_n`` high and pair 0 is
                                     captured at edge *e* + *L* + 2.
0x06    register port reset          arg = ``reg_clk`` cycles low.
0x10    expected hop strobe          arg = channel, data bits 31:0 = the edge
                                     that captured the hop pair. The strobe
                                     must be high exactly in the cycle after
                                     this record's edge, and at no other time
                                     that the file does not list.
0x11    expected gain step           arg = value that ``fe_gain_step`` takes
                                     after this edge.
0x12    edge to be estimated         at the hop's edge + 48: arg bits 3:0
                                     channel, bit 4 set when the edge is
                                     eligible for an estimate; data bits
                                     63:32 the edge that captured the hop
                                     pair, bits 31:0 the true offset (the
                                     transmitter's hop sample minus the
                                     block's, signed). The next read of
                                     ``LAST_ESTIMATE`` after it must show the
                                     count advanced by the eligible edges,
                                     and its estimate gives the run's
                                     ``FIGURE offset_error_samples``, the
                                     largest distance from the true offset.
0x20    expected packet word         data bits 31:0 = word, arg bit 0 = last
                                     word of its packet. Compared in order of
                                     arrival.
0xFF    end of run                   the run ends at this edge.
======  ===========================  ==========================================

Frequency plans
---------------

Every run that makes estimates draws its carriers from the plan's frequency
plan (*Yapok-FHT design plan*, section Frequency plan): carriers from 10 to
130 MHz, hops of 17.5 MHz or more, and the other carrier 35 MHz or more from
the channel's old and new frequency, up to 10 dB stronger. With one channel
the other carrier is a transmitter that the block does not track, 300 to 940
LSB against the tracked 300 to 450, hopping at samples of its own; it keeps
128 samples clear of every edge that can be estimated except in
``detector_offsets``, where it hops 3 samples after the channel once. With two
channels both plans are drawn together, so that each carrier is the other
one's interferer. No run keeps the quarter-band plan of release 1.0; the
``resets`` sequence has no carrier and makes no estimate. ``detector_offsets``
ends, after a core reset, with a segment that breaks the plan's noise and
interferer rules on purpose: a noise-free 70 MHz tone whose level halves for
exactly the 35 samples under two blocks, so that their power sits exactly at
a quarter of the reference, and a dwell whose word makes every lane-1
detector phase a carry case, with ``MIN_POWER`` set to that edge's own
reference. Its frequencies keep to the plan's band and spacing, and its
errors (0 to 2 samples) do not set the figure. The generator
refuses a case in which the ADC clips, an estimate has no transmitter hop, or
a true offset lies outside −32 … +32.

Each case has a kind 0x12 record for every edge of an active channel, and
the generator schedules a read of ``LAST_ESTIMATE`` after each estimate. The
bench fails a run in which an eligible edge gives no estimate, and prints
``FIGURE offset_error_samples`` from the estimates that it reads from the
block (not from the model).

====================  =============  =============  ======================================
Run                   Estimates and  Estimates and  Plan and what changed from release 1.0
                      largest error  largest error
                      (one channel)  (two)
====================  =============  =============  ======================================
``workload``          10, 4          20, 4          trimming off, so the dwells stay 4,096
                                                    samples and the channels stay in step;
                                                    offsets ±4
``hop_lanes``         13, 2          25, 3          at two channels trimming off, and the
                                                    same-cycle hops first
``epoch_edges``       5, 2           10, 2          trimming off until the jump edge; the
                                                    late entry's transmitter hops 5 samples
                                                    after the late hop; at two channels both
                                                    channels jump
``channel_enable``    6, 2           17, 4          general plan
``context_errors``    7, 3           14, 4          each segment with its own other carrier
``short_dwells``      7, 2           14, 4          at two channels trimming off, so the hops
                                                    stay in the same cycles
``gain_step``         10, 5          21, 6          tones of 200, 400 and 800 LSB,
                                                    ``GAIN_HIGH`` 0x0040_0000; at two
                                                    channels three more dwells put one
                                                    channel's gain change 37 samples
                                                    before the other's hop
``gain_jump``         (two only)     6, 6           160 to 1,750 LSB with channel 1's
                                                    carrier at 290, ``GAIN_HIGH``
                                                    0x0028_0000
``overrun``           7, 3           17, 3          general plan
``detector_offsets``  27, 3          52, 6          dwells of 1,024 samples, true offsets
                                                    −32 … +32 on lane-0 and lane-1 hops with
                                                    trimming off, 6 edges with trimming on,
                                                    the other carrier at 3.16 times in some
                                                    edges and once hopping 3 samples after
                                                    the channel, then the exact segment
                                                    above
``registers``         3, 1           6, 3           reads ``LAST_ESTIMATE`` and writes it to
                                                    check that it is read-only
``late_latency``      8, 2           12, 4          tones of 200 and 800 LSB,
                                                    ``GAIN_HIGH`` 0x0040_0000,
                                                    ``FE_LATENCY`` written as 200; stepping
                                                    A1 and the derivative only
====================  =============  =============  ======================================

The largest errors are the model's, and the bench found the same in the
block (``bench_max_offset_error_samples`` 5 at one channel, from
``gain_step``, and 6 at two; sign-off run signoff-12). An edge that must give
no estimate is checked only at the next ``LAST_ESTIMATE`` read of its channel,
so the last edge of a segment is checked only where a run adds a read after
it (``gain_step`` at two channels does).

Steppings
---------

The bench is built for one stepping. With ``YAPOK_STEPPING_A1`` or
``YAPOK_FHT_DUAL`` defined it expects A1's function, where ``REVISION`` reads
0xA1 and a ``FE_LATENCY`` write above the limit (59 with one channel, 27 with
two) stores the limit. Without them it expects A0's, where ``REVISION`` reads
0xA0 and bits 7:0 are stored as written. Note that the define reaches the RTL
as well, since the bench and the design are built together.

Both steppings of the released block play the same case files. The generator
runs the model at A0 and at A1, and the samples and every record must agree
except register reads. A read that differs becomes a kind 0x07 record with
both values. Only ``registers`` has such reads. At its end it reads
``REVISION``, writes 0xFFFF_FF5A to it and reads it again, then writes
``FE_LATENCY`` with the limit, the limit + 1, 0xFF and 0x1_FF00 + the limit
and reads each back (the earlier write of 0xA5 now reads 0xA5 or 59). At two
channels the same writes use 27. The reset sequence takes the value that a
``FE_LATENCY`` write leaves from the same rule, so at two channels its 42
reads 27, and at A1 the writes of 0x80 and up that a core reset cuts read 59
when they are done.

The case ``late_latency`` is A1's own. It writes ``FE_LATENCY`` with 200,
reads 59 (27 in the derivative), and steps the attenuation from 0 to 2 and
back to 0 with tones of 200 and 800 LSB. The bench's stimulus, which stands
for the front end, applies each change at 2\ *p* + 59. That is after the
search of the change's own edge (which ends 48 to 51 samples after the hop)
and before the reference blocks of the next dwell (which start 96 samples
after it). The stepping A1 runs it as a run of its own, so ``design_a1.json``
has A0's 11 runs and this one. The derivative plays it after ``gain_step``
in the run ``+test=gain_step +late_latency`` and keeps its 12 runs.

In A0 the register keeps 200, so its detector takes the old attenuation for
the 141 samples after the front end has changed it. After the step from 2 to
0 it scales the first reference blocks of the next dwell 16 times too high,
every block of the next search is then low, and that edge gives an estimate
of −32 instead of +1. The trim of +32 (A1 trims −1) brings the next hop 17
pairs early, and the request of 2 sets the attenuation there. The generator
runs the model at A0 with the front end held at 59, and it refuses the case
if the two do not differ at the ports. We ran the stepping A1 bench on A0's
RTL (a copy of the repository with the top's ``STEPPING`` held at 0), and the
run failed with 1,623 failed checks and ``FIGURE offset_error_samples 33``:

.. code-block:: text

   BENCH FAIL edge 243: read of 0010 (record at edge 200) gave 000000c8, expected 0000003b under mask 000000ff
   BENCH FAIL edge 8042: read of 011c (record at edge 7998) gave 00000002, expected 00000000 under mask ffffffff
   BENCH FAIL edge 8101: read of 0138 (record at edge 8058) gave 0007ffe0, expected 00070001 under mask ffffffff
   BENCH FAIL edge 8788: fe_hop_strobe[0] is 1 after edge 8787, no strobe listed there (nearest listed: after edge 8804)
   BENCH FAIL edge 8788: fe_gain_step is 2 after edge 8787, expected 0

In the same copy ``registers`` failed on both ``REVISION`` reads and on the
reads after 0xA5, 60 and 0xFF, and ``resets`` on the first cut write of 0x80.
A derivative built with ``STEPPING`` 0 passed the ``gain_step`` part of its
run and failed in ``late_latency``: its detectors placed the changes 200
samples after the hop, so both channels gave estimates at the two hops that
change the attenuation, and a strobe of channel 1 came one edge late.

The sign-off of stepping A1 plants the same change as a fault
(``tests/faults/a1_built_as_a0.patch``, the top's ``STEPPING`` held at 0
under the A1 define) and requires the bench to fail on it. In signoff-13 the
fault's report named the ``registers`` run's first failure (``FE_LATENCY``
read 0xA5 where 59 was due) and no result of ``late_latency``, so the fault
is held to the bench as a whole; the ``late_latency`` failure above is the
manual run's.

The failure in A0 comes from the 141 samples in which the detector and the
front end disagree. A front end that followed A0's own register would apply
the changes at 2\ *p* + 200, and then A0 gives the same estimates as A1: the
model says so, and A0's RTL passed the case generated that way. The detector
loses a change only when a fifth change comes while four are pending. With
one channel a change comes only at a hop after an estimate has changed the
request (estimates are at least about 65 pairs apart) or after a ``CONTROL``
write (about 40 cycles each), so even at 255 we found no pattern with five
changes pending, and no run tries to lose a change.

Load gates
----------

Release 1.4 puts the register groups behind load gates (*Yapok-FHT design
plan*, section Power at the workload), and the function does not change, so
the bench and its cases are release 1.3's. Every run passes on the RTL at A0,
at A1 and in the derivative (``signoff run ... --only lock,design,bench`` on
commit 7da3529's RTL: offset error 4 samples, hop latency 2 cycles, 8 cycles a
sample at all three).

Each gate is checked by a proof, not by the bench. ``make load-gate-proof``
synthesizes every unit that has load gates on its own and proves the netlist
equal to the unit's RTL with each load gate's enable tied to 1, from a reset,
with every input free and the gates read as enables of their flops. It
passes for the register file, the scheduler, the context parser, the framer,
the decimator and the detector, at one channel and at two (3.5 minutes a
level). ``make load-gate-fault`` plants a decimator gate that closes after
output phase 6, one cycle before the odd halfband line's last load at phase
7, and the proof ends in a difference, as it must:

.. code-block:: text

   gate proof: decimator  exit 1: Verdict: NOT-EQUIVALENT
   load-gate-fault: the gate that closes a cycle early is found

The same fault is hard to find from the top: a proof of the whole block from
its pins against the opened RTL searched for 13 minutes without an answer
and was stopped, since a channel becomes active only after a context packet
and a hop. The unit proofs' free inputs reach the line in a few cycles. The
whole-block proof of the unfaulted netlist did pass (4 minutes).

The earlier unit proofs (``make offset-proof``, ``make gate-proof``, ``make
loaded-proof``) read ``tb/clock_gate_open.sv``, a gate that passes the clock,
in place of the wrapper, since the proof above shows that a load gate never
stops a load. Their results and step counts are as in release 1.3, and the
controls fail as before. ``make counters-bench`` (which reads the real gate
wrapper and the kit's cell), ``make mutant-proofs`` and ``make
reset-rule-proof`` also pass on release 1.4's RTL, with their controls
failing.

A unit whose gated registers have an asynchronous reset holds its gates open
until the first clock after the reset. Without that, the first RTL of the
scheduler, register file, parser and framer failed every bench run: the
bench holds ``core_rst_n`` low from time 0, a simulator sees no falling edge
there, and registers behind a closed gate kept random values. Silicon clears
them without a clock, so this hold-open matters to simulation only, and the
sign-off's mutant check proves a mutant that removes it equal to the RTL
(mutant 103 below).

Register writes during a gain request
-------------------------------------

A ``GAIN_HIGH`` write can land while a detector walks its gain request, and
a ``FE_LATENCY`` write while a gain change waits in the gain tracker. The
locked bench cannot place a write inside either window to the cycle, so two
unit checks cover them (*Yapok-FHT design plan*, section Gain step). Both
fail on the RTL of release 1.5.

``make request-proof`` binds ``tb/dwell_tracker_request_check.sv`` into
``dwell_tracker``, with every input free after a reset, at one and at two
channels. In each cycle of the walk (counts 38 to 31) the checker works out
the plan's request for *R*\ :sub:`0` and the ``GAIN_HIGH`` value of that
cycle, and at count 30 it asserts that ``request`` is one of those requests.
With ``GAIN_HIGH`` constant that is exactly the plan's request, and with any
number of writes during the walk it is the request for one of the values
written. A walk that overlaps a delivery is skipped by the RTL and is not
checked. The square of the power stage is cut free, so the reference can take
any value and the mixer and filter drop out of the proof. Both proofs pass by
k-induction at depth 20 on z3 (under a minute for the target), and the cover
reaches a write that changes the request during a walk at step 18. On a copy with
``tests/faults/gain_high_per_step.patch``, which reads ``GAIN_HIGH`` afresh at
each step, the proof fails at step 18.

``make gain-tracker-bench`` runs ``tb/gain_tracker_latency_tb.sv`` on
``gain_tracker`` alone in the simulator. Its model places each change by the
``FE_LATENCY`` value *L* of its push cycle: lane 1 takes the change
floor(*L* / 2) + 2 cycles after the push, and lane 0 in the same cycle for an
even *L* or one cycle later for an odd one. Both lanes are checked in every
cycle. The bench first writes the other parity in each cycle from a change's
push to its pop, then runs 100,000 cycles of random strobes and writes under
the one-channel rules (strobes at least 8 cycles apart, ``FE_LATENCY`` up to
59) and 100,000 under the two-channel rules (two such strobe streams, up to
27). It passes in about a second, with about 6,500 writes landing while a
change waits. On a copy with ``tests/faults/fe_latency_bit0_at_pop.patch``,
which reads bit 0 at the pop, it fails at the first write of the other parity.

The bench also gives changes that fall due at or before the one queued ahead
of them, from writes that lower ``FE_LATENCY`` by 15 or more between strobes 8
cycles apart at one and at two channels and from the random part (about 840 in
all), and each must reach lane 1 in the cycle after the change ahead of it. On
a copy with ``tests/faults/pop_on_due_pair.patch``, which takes the queue's
head only on its exact due pair, it fails at the first of them.

Mutants
-------

The sign-off mutant check runs every bench run on each mutant that it draws.
Release 1.7's draws (signoff-18, on commit d8a1dcb) catch as many as release
1.6's, and their survivors are release 1.6's at A0 and at two channels, with
the covers below. A1's survivors are A0's: the check proved its control
mutant 92 equivalent this time, and 114 survived, as in A0. Two mutants of
the hop table's read enable (main 26 and control 104) were set aside by the
check, as it sets aside main 18, the FIFO's read enable held high, in the
same draw.

Release 1.6's draws (signoff-16, on commit 12fe4d2) moved with the lines of
the mended units, and every survivor but one is a mutant of an earlier draw
on the same line:

==========  =====================  =====================================================
Level       Caught                 Survivors and what covers them
==========  =====================  =====================================================
A0          main 27 of 30,         4 (``make counters-bench``), 15 (``make
            control 18 of 20       reset-rule-proof``), 25 (``make mutant-proofs``);
                                   control 102 (``freq_loaded_q``, ``make
                                   loaded-proof``) and 114 (the gate count without
                                   reset, release 1.5's 113, ``make gate-proof``)
A1          main 27 of 30,         as A0; control 92 (``hop_lane``, below) and 102
            control 18 of 20
two         main 28 of 30,         4 (a bank's ``A_REN`` stuck at 1, set aside by kind
channels    control 16 of 20       in earlier draws) and 6 (``make minimum-proof``);
                                   control 97 (release 1.4's 96, ``make
                                   edge-gate-proof``), 100 (below), 101 (the 4-cycle
                                   gate wait dropped, release 1.5's 97, ``make
                                   gate-proof``) and 112 (``hop_lane``, as A1's 92)
==========  =====================  =====================================================

The new survivor is the derivative's control mutant 100: the gain tracker
shifts its queue when the head is not taken instead of when it is. The
tracker only tells the detectors where a gain change takes effect, and no
bench run shows the difference. ``make gain-tracker-bench`` checks both lanes in every cycle
and fails on it in its 20th cycle; we applied the change by hand to a copy of
``gain_tracker.sv`` and ran the bench on it.

Release 1.4's draws (signoff-14, on commit 364197e) reached the new gate
logic: at one channel mutants 24 and 31 (the detector's reference and edge
enables) and 97 (the scheduler's list enable) were caught by ``hop_lanes``,
103 (the scheduler's hold-open in reset stuck at 0) was proved equal to the
RTL by the check itself, and 11 (a load gate's test pin) was set aside as a
scan-mode change.

==========  =====================  =====================================================
Level       Caught                 Survivors
==========  =====================  =====================================================
A0          main 27 of 30,         4, 15, 25; control 102
            control 19 of 20
A1          main 27 of 30,         4, 15, 25; control 92 and 102
            control 18 of 20
two         main 28 of 30,         4 and 6; control 96, 99 and 103
channels    control 17 of 20
==========  =====================  =====================================================

At one channel every survivor is a mutant of an earlier draw on the same
line, with the cover that the tables below give: 4 is the accepted-packet
counter's bit 29 (release 1.3's 3, ``make counters-bench``), 15 the register
side's core reset synchronizer (``make reset-rule-proof``), 25 the mixer's
low product bit (``make mutant-proofs``), 102 ``freq_loaded_q`` (``make
loaded-proof``), and A1's 92 ``hop_lane`` loaded in every cycle (reasoning,
as in release 1.3).

A0 and A1 draw the same mutants, and their control figures differ only by
mutant 92. The check takes a survivor out of the count when its own proof
shows that the mutant changes no output, or changes only reads that no output
uses. Each such proof runs under a limit of processor time that the command
sets itself (12 s for the read analysis and 20 s for the equivalence proof in
these runs). On A0 the read analysis of 92 finishes inside it (7.1 s in
signoff-14), so 92 is set aside and A0 counts 19 of 20. A1 differs from A0
only by its latency clamp and revision code, but its search takes another
course from the first step and has not finished in any A1 run that we read.
In signoff-14's A1 run the search stopped at the limit after 3.2 s of its own
time, the equivalence proof ended without a result, and 92 survived. A rerun
of the A1 draw at commit a4bbf50 (``--only mutants``, four threads, on a
lightly loaded machine) got to 8.5 s of the same search before the limit and
gave 18 of 20 again. The machine's load changes only how far the search gets,
and A1's control figure of 18 of 20 has repeated in signoff-13, signoff-14 and
the rerun. On A0 a stricter second proof decides whether 92 counts as set
aside or as proved equivalent. It finished in signoff-13 but not in
signoff-14, and either way 92 leaves A0's count.

At two channels 4 is release 1.0's bank ``A_REN`` survivor, and 99 is the
old 97 (``tests/cases/mutants/m97_hop_scheduler.patch`` applies 60 lines
lower and gives the same file), which ``make gate-proof`` fails at step 19.
The other three are new. Each is written as a patch under ``tests/faults/``,
and the locked bench passes on each, also from all-ones and random start
states. Only 103 is hidden by a load gate.

=======  ================================  ===========================  ==========================================
Mutant   Change                            Outcome                      Shown by
=======  ================================  ===========================  ==========================================
6        ``minimum_ok`` inverted at its    equal to the RTL where it    ``make minimum-proof``: proved at one and
         register's output, so its hold    is read: it is read only at  two channels; a shadow that keeps its value
         path turns it over on every       delivery count 1, an odd     fails at step 95, and the covers reach
         gated edge                        35 edges after its load      reads of both values
96       ``delivery_count`` without        power only at two channels:  ``make edge-gate-proof``: the edge gate's
         reset                             a count left from before a   enable stays low from a reset until the
                                           reset holds the edge gate    first hop or mark, proved on the RTL; the
                                           open for up to 15 cycles     patched copy fails at step 2
                                           and blocks no estimate, as
                                           ``mixed_ok`` resets to 0
103      the dwell end loaded when         a real change: with two      ``make starved-proof``: the dwell end is
         ``hop_fire_q`` is low; behind     entries due close together,  that of the entry that started the dwell,
         the hop gate it reloads while     ``STARVED_COUNT`` counts a   proved at one and two channels; the
         the next entry is due but not     starved dwell that the RTL   patched copy fails at step 25 (bounded
         yet eligible                      does not                     run)
=======  ================================  ===========================  ==========================================

With the hop gate held open, mutant 103 fails ``short_dwells``
(``STARVED_COUNT`` reads 0 where 1 is due), so the gate is what hides it; the
locked cases have no pair of entries due within the 8-pair spacing of each
other inside a dwell. Weaknesses of these checks: ``make minimum-proof``
models mutant 6 inside its check rather than reading the patch, and
``make starved-proof`` checks channel 0 only, reads internal signals
(eligibility, the head registers, ``armed_q``) and largely mirrors the RTL's
own starved logic, and it finds the mutant in a bounded run only. At one
channel mutant 96's change does alter function (the equivalence check finds
it, and the bench fails from an all-ones start), and at two channels its
equal function rests on the reasoning above, since the equivalence check did
not finish.

The starved rule of ``make starved-proof`` starts at the hop pair
(*Yapok-FHT design plan*, section Dwell length). The check takes the dwell's
end from the entry that fires and compares it with the epoch of the hop pair,
of the next pair and of every later pair, while both trims stay free on every
pair. A register or detector trim can then move the epoch back on the pair
right after a late hop, or on the pair after a dwell's first end. A dwell that
has ended at one of its first three pairs must count in the cycle after the
third. The proof runs on ``hop_scheduler`` alone at one and two channels
(abc pdr, under 10 s each, and about 5 minutes for the covers). Its covers
reach a late hop whose ended dwell counts although ``EPOCH_TRIM``
0x8000_0000, or a detector trim, lands on the next pair, and a dwell that
ends on the pair after its hop with a trim back on the pair after that.
``tests/faults/starved_second_pair.patch`` puts back the scheduler that first
compared the dwell end at the second pair after the hop, and the bounded runs
on it fail at step 21 at one and two channels, as the proof itself does.
The check takes the head registers to hold the fired entry in the cycle of
the hop strobe, and it makes no claim for the rest of a dwell in which the
next entry loses its eligibility without a hop. The proof's free publications
can overfill a list and do that, but the parser publishes only into free slots.

Release 1.3 adds ``REVISION``, the latency clamp and the new cases, and the
draw at commit 7ed2cc2 (``signoff run ... --only mutants``, each level in its
own folder) left the survivors below. Every one is a mutant of an earlier
draw on the same line, and its cover is the one given in the release 1.2
table after this one: the number of the one-channel ``freq_loaded_q`` mutant
moved from 100 to 101 with the new lines of ``reg_file.sv``.

==========  =====================  =====================================================
Level       Caught                 Survivors
==========  =====================  =====================================================
A0          main 26 of 30,         3, 15, 19, 25; control 101 (``make loaded-proof``)
            control 18 of 20       and 113 (``make gate-proof``)
A1          main 26 of 30,         3, 15, 19, 25; control 92 (``hop_lane`` loaded in
            control 18 of 20       every cycle, as 108 at two channels below) and 101
two         main 28 of 30,         3 and 16, as in release 1.0; control 97
channels    control 19 of 20       (``make gate-proof``)
==========  =====================  =====================================================

The draw put no mutant into the clamp's compare or into ``REVISION``. Its
mutant 98 at one channel inverts the address match of the new
``FE_LATENCY`` write enable, and ``registers`` catches it in A0 and A1. The
clamp itself is checked by ``registers`` and ``late_latency``, which fail on a
build without it (section Steppings). The release 1.2 draw follows
(mutant runs at the release 1.2 RTL), since its covers still hold:

==========  =====================  =====================================================
Level       Caught                 Survivors and what covers them
==========  =====================  =====================================================
one         main 26 of 30 (bar     3 (an accepted-packet counter's bit 29: the unit bench
channel     85%), control 18 of    ``make counters-bench``), 15 (the register side's core
            20 (bar 70%)           reset synchronizer's first stage without reset:
                                   ``make reset-rule-proof``), 19 (below), 25 (bit 3 of
                                   lane 0's Q low product in ``nco_mixer``'s sum:
                                   ``make mutant-proofs``); control 100 (``make
                                   loaded-proof``) and 113 (the scheduler's gate count
                                   without reset: ``make gate-proof``)
two         main 28 of 30,         3 (a bank's ``A_REN`` stuck at 1) and 16 (a bank clock
channels    control 16 of 20,      gate's test pin inverted), as in release 1.0; control
            18 of 20 with the      91 (the ``overrun`` run), 97 (``make gate-proof``),
            two new runs           107 (the ``context_errors`` run) and 108 (``hop_lane``
            (release-3)            loaded every cycle, below)
==========  =====================  =====================================================

Outside the detector and the sine table the RTL is that of release 1.1, and
every survivor is a change that release 1.1's draw also left, on the same line
(lines 330 and 332 of ``dwell_tracker.sv`` are now 326 and 328). Mutants 91,
97, 107 and 113 had not been analysed. We ran the covers of the others again
on the release 1.2 RTL. ``make counters-bench`` passes, and with the mutant
in a copy of ``reg_file.sv`` (``COUNTERS_RTL``) it reads 0x0000_0003 where
0x2000_0003 is due. ``make reset-rule-proof`` passes, and without its rule of
at most 4 ``core_clk`` edges between two ``reg_clk`` edges it fails at step
59. Mutant 25 is the change of ``tests/cases/mutants/m23_nco_mixer.patch``,
which ``make mutant-proofs`` still proves equal to the RTL, and its control
still differs. ``make loaded-proof`` passes, and with
``m102_hop_scheduler.patch`` (mutant 100) it fails at step 14.

Mutant 19 inverts ``hop_offset[1]`` at its register's output. In the netlist
the register holds its value through a feedback multiplexer, so the inverted
bit flips every cycle, and the estimate reads it only an even number of
cycles after it was loaded, where it equals the loaded value. No legal run
shows it. ``make offset-proof`` binds a shadow of the mutant's register into
``dwell_tracker`` and proves (abc pdr) that it equals ``hop_offset`` wherever
the estimate reads it, given a block phase that turns over every cycle. Its
covers show the shadow differing from ``hop_offset`` in the other cycle of a
block (step 9) and read by the estimate (step 10). Without the phase rule the
proof fails at step 9, and with a shadow that holds its value it fails at
step 10.

Two additions to the two-channel cases kill mutants 91 and 107. Mutant 91
sends the framer from its second header state back to idle when the FIFO has
no free place, instead of waiting there. That can only happen when the first
header beat of a packet takes the last of the 256 places. The ``overrun``
run now ends with ``pkt_ready`` low again while channel 0 sends captures of
256 and 246 samples (130 and 125 beats), so the header beat of its next
capture fills the FIFO. On the mutant that packet stops after its first beat.
Mutant 107 loads the size field in every cycle rather than from the header
beat, which matters only when the count beat does not follow the header
directly. In ``context_errors`` one good packet now has ``ctx_valid`` low for
an edge between the two, and the mutant drops it (``CTX_DROP_COUNT`` reads
12, not 11). We applied each change by hand to a copy of the repository, and
the bench check fails there on that run and passes on the unchanged RTL. The
sign-off's mutant check with the new cases counts both as caught, 19 of 20 in
the control draw.

Mutants 97 and 113 concern the 4 cycles that a channel gate must be open
before an inactive channel may hop (*Yapok-FHT design plan*, section Channel
enable). Mutant 97 drops that wait. It shows only where the ``CONTROL`` write
that enables a channel reaches the core within 4 cycles of a due entry, and
the cycle in which a write reaches the core is not fixed at the ports, so the
model keeps every enable write well away from the channel's hops. Mutant 113
leaves the gate count out of the reset. The gate is open during a reset, so
that count runs on through it and differs from the RTL's for at most 7 cycles
after the reset, while the emptied list has no eligible entry until 16 cycles
after the reset at the earliest. ``make gate-proof`` proves two rules on
``hop_scheduler`` alone, at one and at two channels (abc pdr): a hop of an
inactive channel comes only after 4 open cycles, and a shadow of channel 0's
count without reset equals ``gate_open_q`` whenever the channel has a ready
entry, the only case in which ``eligible`` reads it. Its covers reach a hop
of an inactive channel (step 19) and a shadow that differs from the count
(step 2). The target then checks that the first rule fails at step 19 on a
copy with ``tests/cases/mutants/m97_hop_scheduler.patch``, and that the shadow
claim without the ready condition fails at step 2.

Mutant 108 loads ``hop_lane`` in every cycle instead of only with the mark.
Its source ``stage_lane`` is the scheduler's hop lane one cycle later, which
changes only with a hop strobe, so it changes only in the cycle that carries
the mark, and from the first mark after a reset both give the same value.
``hop_lane`` is read only at counts 40 and 39 after a mark. The sign-off's own
proof of this mutant gave no result in the draw above, but it proved it
equivalent in the run with the new cases, as it did for the same line at one
channel (control mutant 92).

The sign-off check runs only the bench, so its report still lists 3, 15, 19,
25, 100 and 113 at one channel and 3, 16 and 97 at two as survivors, and 108
wherever its own proof gives no result. The exact segment of
``detector_offsets`` and the longer two-channel ``gain_step`` were added for
release 1.1's detector survivors and stay in the cases. The derivative's
mutant 10 of release 1.0 (the register side's reset synchronizer's first stage
without reset) is caught by the ``resets`` run's check that no acknowledge
rises for a request held high during a register port reset.

The rest of this section is release 1.0's draw, whose numbers are those of
that draw. Six mutants of the frozen RTL survived its first full run. We applied each of
them by hand to a copy of the RTL and either killed it with a new test or
compared it with the original. The numbers are those of the sign-off draw.

======  ======================================  ===========  =============================================
Mutant  Change                                  Outcome      Shown by
======  ======================================  ===========  =============================================
2       ``reg_file.sv:216``, bit 29 of the      killed       ``make counters-bench``, outside the
        ``CTX_ACCEPT_COUNT`` increment stuck                 sign-off runs. After 2\ :sup:`29` + 3 events
        at 0                                                 the counter reads 0x0000_0003, not
                                                             0x2000_0003.
13      ``reset_sync.sv:12``, first stage of    equal under  The equivalence check finds a difference on
        ``u_reg_port.u_core_running_sync``      the reset    ``reg_ack`` with a core reset that no
        never reset                             rule         ``reg_clk`` edge sees. Under the plan's reset
                                                             rule ``tb/reg_port_reset_rule.sby`` proves
                                                             the two equal.
22      ``context_parser.sv:204``,              killed       ``+test=resets``: ``fe_hop_strobe[0]`` rises
        ``buffer_count_q`` never reset                       after edge 255, where no strobe is listed.
23      ``nco_mixer.sv:154``, bit 3 of the low  proved       Equivalence check of ``nco_mixer``, from any
        product of lane 0, Q, stuck at 0 in     equal        start state.
        ``product_sum``
99      ``dwell_tracker.sv:165``, enable of     proved       Equivalence check of ``dwell_tracker``, from
        ``meta_gain`` inverted                  equal        a reset.
102     ``hop_scheduler.sv:339``,               killed       ``make loaded-proof``, a property proof of
        ``freq_loaded_q`` set by the time row                ``hop_scheduler``. On the mutant
                                                             ``next_loaded`` is high at step 14 with only
                                                             the time row held.
======  ======================================  ===========  =============================================

Mutant 2 needs 2\ :sup:`29` accepted packets, and a write clears a counter, so
no top-level run can bring one near bit 29. The unit bench
``tb/reg_file_counters_tb.sv`` pulses every event counter of ``reg_file`` in
each cycle for 2\ :sup:`29` + 3 cycles and reads them all through the access
port. It takes about 25 s in the simulator, too long for a bench run, so the
sign-off check still counts the mutant as a survivor.

Mutant 22 leaves the parser's row count out of the reset. From a start of all
ones the count (7) drains by only five rows during a core reset of the minimum
length. The row buffer then reads two slots ahead of where it writes, and the
rows of the next packet never reach the hop table. The reset sequence now starts
with a core reset of 4 edges and sends a single-entry packet first, whose hop
must come on time. A start of zeros hides the mutant, but the sign-off mutant
runs start from all ones.

Mutants 23 and 99 were proved unit by unit (``make mutant-proofs``, which
applies the changes in ``tests/cases/mutants/`` to a copy of the RTL). The
mutant's copy is synthesized,
and the equivalence checker proves that netlist equal to the copy and then to
the unchanged RTL. In mutant 23 the low 8 bits of the sum come from the low
product alone, so clearing bit 3 never carries into bits 26:9, which are the
ones kept. In mutant 99 blocks are emitted at most every second cycle, so
``meta_gain`` takes the same gain a cycle earlier and still holds it when
``power_gain`` loads it. That proof starts from a reset, because from an
arbitrary state two blocks could be emitted back to back. Each proof has a
control, a near change of the same line (bit 9 of the product, a wrong
source for ``meta_gain``), which the checker must find different, and does.

Mutant 13 lets ``core_running`` rise one ``reg_clk`` edge earlier after a core
reset. ``acknowledge_taken`` reads it only while ``acknowledge_seen`` is high,
and in that cycle ``acknowledge_seen`` still shows the level from before the
reset only if no ``reg_clk`` edge fell inside the reset. The minimum core reset
of 4 cycles (28.6 ns, or 27.5 ns after the clock rise), with the two stages of
its synchronizer, always spans a ``reg_clk`` period of 25 ns, so no legal run
shows the mutant. The equivalence checker takes resets of any length and
cannot be given this rule. ``make reset-rule-proof`` binds a shadow
of the mutant's synchronizer into ``reg_port`` and proves that it gives the
same ``acknowledge_taken`` at every ``reg_clk`` edge, with both resets at their
minimum lengths and at most 4 ``core_clk`` edges between two ``reg_clk`` edges.
Without that last rule the proof fails. Its covers show that the shadow and
``core_running`` do differ and that requests are acknowledged.

Mutant 102 lets ``STATUS`` bit 8 (next entry loaded) rise in the cycle between
the time row and the frequency row, one cycle early. Hops are unchanged,
because an entry becomes eligible only a cycle later, from the compare stage.
The register port crosses into an asynchronous clock, so the model runs
register reads at a nominal cycle with a margin of 100 edges, and no top-level
run can time the bit to the cycle. The plan now states when ``next_loaded`` is
high (*Yapok-FHT design plan*, section Unit boundaries), and
``make loaded-proof`` proves that rule on ``hop_scheduler`` alone.

The checker ``tb/hop_scheduler_loaded_check.sv`` is bound into the unit and
reads only its ports. It follows the table reads of the channel's next entry,
counts each row as held from the third cycle after its read, and drops the
held rows and the reads in flight in the cycle in which ``hop_fire`` is high.
It asserts the rule in both directions. The wrapper
``tb/hop_scheduler_loaded.sv`` builds the one-channel unit (``LIST_SIZE`` of
128) with every input free after a reset in step 0, so the table's read data,
the publications and the trims are all unconstrained. The engine is abc pdr,
which gives a complete proof rather than a bounded one, and it converges in a
few seconds. The covers reach a cycle in which only the time row is held (step
14) and a rise of ``next_loaded`` (step 15), also after a hop (step 23).

For the mutant run we copied ``rtl/`` and ``tb/`` to a scratch folder, applied
``tests/cases/mutants/m102_hop_scheduler.patch`` there with ``patch -p1`` and
ran the same sby file from that folder. The first assertion (``next_loaded``
only while both rows are held) fails at step 14, in the cycle after the time
row is captured. The sign-off mutant check runs only the bench, so its report
still lists the mutant as a survivor.

Register port across a reset
----------------------------

``reg_rst_n`` can cut an access that the core still executes, such as a
``DEBUG_ADDR`` write that waits for its table row, and the port must then take
no new request until that access finishes. ``make aborted-proof`` checks this
on ``reg_port``, which is the same at every level. The checker
``tb/reg_port_aborted_check.sv`` is bound into the port inside the harness of
the reset-rule proof, so both resets last at least 4 edges of their own clock
and a ``reg_clk`` period holds at most 5 ``core_clk`` edges. The checker adds
a minimum of 3 edges a period. Its model of the register file raises
``access_done`` once for each ``access_valid``, any number of cycles later,
and drops the access at a core reset. The master is free. The checker
asserts that:

* no ``access_valid`` comes while an earlier access is in flight,
* ``held_write``, ``held_address`` and ``held_wdata`` keep the values that the
  core took at ``access_valid`` until that access's ``access_done``,
* ``read_data`` does not change while the acknowledge level is high.

The last two are the reasons that the sign-off gives for the crossings of
``held_*`` and ``read_data``. The proof (abc pdr) passes in 75 to 90 s. The
task ``reach`` must end in a failed assertion, and it does (at steps 114 to
125 in our runs), on a trace in which an access cut by ``reg_rst_n`` finishes
after the reset and the next access follows it.
``tests/faults/reg_port_accept_while_executing.patch`` puts back the port of
release 1.5, which took the next request while the core still executed an
aborted one, and on that copy the proof fails. It also fails on release 1.5's
RTL itself. The engine does not always stop on the same claim, and runs on
the old port have ended on each of the three, between steps 103 and 122.

Debug read of the hop table
---------------------------

A debug read waits for a table cycle that neither the scheduler nor the
parser takes, and a refused read holds ``ctx_ready`` low until it is granted.
``make debug-read-proof`` checks the bound of that wait on the parser, the
table and the scheduler together (``tb/debug_read_bound.sv``), at one and at
two channels. They start from a reset, and the streams, the settings, the
trims and the resets after the first cycle are free. The macro's read word is
free in every cycle (``tb/hop_table_macro_free.sv``), so the scheduler may
load any entry. As in the register file, the debug read is held until its
grant and a new one starts only while none waits. In the proofs each
channel's due flag is cut free too, so a hop may come at any pair that the
scheduler's other rules allow. That only adds behaviour, and it takes the
48-bit epoch counters out of the proof, which at two channels had not ended
after 30 minutes with them. The covers run on the design as it is.

The worst case at two channels is a read that starts as both channels' loads
start, while the parser holds two rows and two more beats are on their way.
The four scheduler reads come first, then the four rows, and then the four
reads of the next loads, which start 8 cycles after the first. At one channel
the worst case found is two reads and four rows, 6 refusals.

These are the results of ``make debug-read-proof`` in a clean checkout of
commit 72f6362 (run record *signoff-18*), beside the sign-off runs:

=========  ============  ===========  ==========================
Channels   Proved bound  Cover        Time (pdr, cover)
=========  ============  ===========  ==========================
1          7 refusals    6, step 26   3 s, 29 s
2          12 refusals   12, step 36  7 min 11 s, 5 min 46 s
=========  ============  ===========  ==========================

At one channel the bound of 6 is not proved. With the cut, pdr ran on it for
an hour and was stopped without an answer (29 minutes on the design without
the cut), and a k-induction run of depth 24 failed on states of the parser's
buffer and the scheduler's reads that no run from reset reaches. Bounded runs
of that claim found no counterexample up to step 47 on the design and up to
step 62 with the cut. The interface therefore gives 7.

``tests/faults/debug_read_not_held.patch`` puts back the parser of release
1.6, whose ready did not follow a refused read, and bounded runs of that copy
(``bmc_one``, ``bmc_two``) must end in a failed assertion. They do, at steps
14 and 19, on a packet whose rows come one a cycle and keep the parser's
buffer from emptying.

The locked testbench checks that ``ctx_ready`` is low with a beat waiting
only around hops, publications and the end of a core reset. A refused debug
read now holds it low away from those too, and none of the locked cases
places a ``DEBUG_ADDR`` write among context beats, so no top-level run checks
those cycles. Their number for each write is the proof's bound.

Two-carrier derivative
----------------------

The derivative ``yapok_fht_dual`` is the same RTL at ``CHANNELS`` = 2, with
``LIST_SIZE`` 64. It uses the same testbench, built with the define
``YAPOK_FHT_DUAL`` (the ``defines`` of its design file's bench section). With
the define the bench instantiates ``yapok_fht_dual``, expects two strobe
bits, and reads its cases from ``tests/cases/dual/NAME/``. Without it the
bench is the one described above, run for run and check for check.

The generator writes both sets of cases. The model takes the channel count
from the run, so the one-channel cases come out as before, and the
two-channel runs drive both lists, both transmitters and both register
blocks. At two channels the model also applies the two shared-gain rules of
the plan (section Gain step): a request counts only after the channel's first
estimate since it became active, and an edge with an attenuation change in
blocks *k*\ :sub:`h` − 13 … *k*\ :sub:`h` + 13 gives no estimate. Each
channel's carrier is the other one's interferer, drawn as the section
*Frequency plans* above says.

Packet order
~~~~~~~~~~~~

In a two-channel case the packet word records (kind 0x20) also carry the
framer's order. Argument bits 23:8 give the packet's rank, which counts the
packets in the order in which the framer takes them. Bit 5 is set when that
place and the one before it do not depend on the model's nominal cycles, and
the bench then fails the packet if the packet of the rank before it has not
arrived yet. A place counts as settled when the other channel's next capture
is offered at least 200 edges after the framer takes this one, when both
captures wait at least 200 edges before the framer is free and the pick
before is settled, or when both come from hops on the same pair and lane (so
their banks fill in the same cycle) and the framer has been idle for 200
edges. One-channel cases carry zeros there.

Runs
~~~~

=====================  ======  ==================================================================
Run                    Edges   What it checks at two channels
=====================  ======  ==================================================================
``workload``           23,001  both channels hop together every 4,096 samples, with the same
                               offsets of ±4 samples, their lists sent in alternating packets;
                               20 captures of 256 samples. Every capture pair fills in the same
                               cycle, and channel 0 goes first each time, after reset and after
                               channel 1's packet
``hop_lanes``          5,601   channel 1 joins one hop after channel 0 and then hops in the same
                               cycle, one cycle before or after, or on the other lane of the same
                               pair. The first capture pair of the same cycle comes after a
                               packet of channel 0 alone, so channel 1 must go first
``epoch_edges``        8,001   trims of −5,000 and −5,001, so channel 1 hops a sample after
                               channel 0 across 2\ :sup:`48`, odd ``EPOCH_TRIM`` writes to both,
                               the detector trim that makes a hop late on channel 0, late entries
                               on both, epochs of both channels by register reads
``channel_enable``     15,261  channel 0 is disabled, re-enabled, disabled with a capture
                               waiting behind a low ``pkt_ready`` and started late, while
                               channel 1 keeps hopping, sending and overrunning; counter aliases
                               in the global block and in the unused third block, and every
                               counter of both channels cleared
``context_errors``     9,101   the eleven bad packets spread over both Stream IDs, a Stream ID
                               of a third channel, *N* one above channel 1's free slots, a core
                               reset in a packet for channel 1, and good packets of both
                               channels before and after it, one of them with ``ctx_valid`` low
                               for an edge between its header and count beats
``short_dwells``       11,701  short dwells of both channels in the same cycles, before and after
                               a core reset; after the reset channel 0 goes first, and both
                               channels overrun behind the full captures. Channel 0 has a dwell
                               of 15 samples that ends one pair before its next entry is
                               eligible (``STARVED_COUNT``), channel 1 one of 12 samples whose
                               next entry waits for the 8 pairs after the hop
``gain_step``          case    the two tones rise and fall in turn, so ``fe_gain_step`` follows
                               the larger request (1, 2, 1, ...). Each request follows the
                               dwell before its edge, and every hop that changes the step gives
                               neither channel an estimate (``FE_LATENCY`` written as 42 and
                               stored as 27). Channel 1 is disabled while it asks for 2, and at
                               that hop the step falls to channel 0's 1. Channel 1 then returns
                               on a weak carrier with its stale request of 2, which must not
                               count until its first estimate. Three quiet dwells at the end
                               put channel 1's gain change 37 samples before channel 0's hop,
                               whose edge must give no estimate. With ``+late_latency`` the run
                               then plays ``late_latency`` (section Steppings)
``overrun``            15,401  packets for the two Stream IDs alternate until both lists hold
                               64 entries, ``pkt_ready`` is low for 7,000 edges, and both
                               channels overrun in a burst of 56 dwells of 24 samples; 65 hops
                               take each list once round. Then ``pkt_ready`` is low again while
                               channel 0 sends captures of 256 and 246 samples, which leave
                               one free FIFO place for the header of its next capture
``detector_offsets``   case    true offsets from −32 to +32 on both channels, each carrier 10 dB
                               above the other in one half, channel 1 hopping 3 samples after
                               channel 0 at one edge, ``LAST_TRIM`` and ``LAST_ESTIMATE`` of
                               both, trimming turned off on each in turn, then the exact
                               segment (section Frequency plans)
``registers``          11,409  both channel blocks, the unused third block at 0x0180, ``CONFIG``
                               of 0x0000_4002, ``CONTROL`` bits 1:0, a context Stream ID shared
                               by both channels (channel 0 takes the packets), then channel 1's
                               own, and hop table rows of both lists (rows 128 and up are
                               channel 1's); ``REVISION`` of 0xA1, and ``FE_LATENCY`` written
                               with 27, 28, 0xA5, 0xFF and 0x1_FF1B reads 27
``gain_jump``          case    channel 0 alone, ``GAIN_HIGH`` at 0x0010_0000 and the reset
                               ``FE_LATENCY`` of 16: the tone steps from 100 to 1,500 and back,
                               so ``fe_gain_step`` goes 4, 0, 4, 0, and on these lane-0 hops each
                               change lands on the first sample of a block, so every edge still
                               gives an estimate; ``GAIN_STEP``, ``GAIN_REQUEST`` and
                               ``LAST_TRIM`` are read after each hop
``resets``             bench   the reset sequence with traffic on both channels: both lists fed
                               with the same hop times, a core reset of 4 cycles alone while a
                               packet waits and a context packet is cut, and a register port
                               reset of 4 cycles alone with both channels hopping, with the
                               epochs and lists of both channels read after each. With
                               ``+held_read`` a read of ``ID`` is also held past its
                               acknowledge across a core reset
=====================  ======  ==================================================================

Results
~~~~~~~

Every run passed on the RTL at both steppings of the released block and in
the derivative. The sign-off bench check took 18 s for A0's 11 runs, 16 s for
A1's 12 and 20 s for the derivative's 12, the build included. The figures come
from the ``workload`` run.

==========================  ===========  =============================================
Figure                      Value        Run
==========================  ===========  =============================================
``hop_latency_cycles``      2            ``workload``, worst of 22 strobes, both
                                         channels hopping in the same cycle
``cycles_per_sample``       8.000        ``workload``, both Stream IDs (0x200, 0x201)
==========================  ===========  =============================================

Not covered at two channels: a detector trim that makes a hop of channel 1
late (the jump in ``epoch_edges`` is on channel 0 only), a gain change that
lands in the post-edge blocks of a channel that hops at another time, and
framer order between captures whose banks fill a few cycles apart. The
bench does not check the order there, because the model places those
captures only to a nominal cycle.

Three checks of the bench were added for the derivative's mutants and run at
both channel counts: ``reg_rdata`` must hold the value that it had when
``reg_ack`` rose while ``reg_ack`` and ``reg_req`` stay high, a read held
across a core reset must keep its data, and ``ctx_ready`` may be low with a
beat waiting only around hops, publications and the end of a core reset,
the windows that the interface document gave before release 1.7 (section
Debug read of the hop table, above, for the cycles after a refused debug
read). The released block's run logs are unchanged by them.

Mutants at two channels
~~~~~~~~~~~~~~~~~~~~~~~

This is release 1.0's draw; release 1.2's is in section Mutants. With the
twelve runs the sign-off's mutant check at two channels catches 27
of 30 in the main draw and 15 of 20 in the control draw (``--only
lock,design,bench,coverage,mutants``, 4 minutes 25 seconds), against bars of
26 and 14. ``gain_jump`` kills mutants 11 and 22, the held read kills mutant 9,
and the ``ctx_ready`` rule mutant 24. Three survive in the main draw:

========  ============================================  ==================================
Mutant    Change                                        Why no run catches it
========  ============================================  ==================================
3         a bank's ``A_REN`` stuck at 1                 the bank then passes written data
                                                        to its output, which the framer
                                                        never reads while it writes
10        the register side's reset synchronizer's      only ``reg_ack``'s cycle after a
          first stage loses its reset                   register port reset moves, which
                                                        the interface leaves free
16        a bank clock gate's test pin inverted         the bank gets a free clock while
                                                        its ``A_MEN`` is low, so nothing
                                                        at the ports changes
========  ============================================  ==================================

Mutants 3 and 16 are of the kinds that the sign-off sets aside by rule (a
RAM's idle pins, a clock gate's test pin), but its analysis did not finish on
this design. None of the three has a proof: the macros are black boxes in the
equivalence check. The released block's proof of mutant 99 covers the
detector with one channel only, so the derivative's mutants 96 and 98 (the
same line) are unproved; they are in the control draw, which passes.

Faster speed grade
------------------

The grade ``yapok_fht_fast`` is stepping A1's function at 160 MHz
(*Yapok-FHT design plan*, section Faster speed grade). Its design file builds
the RTL with ``YAPOK_STEPPING_A1`` and ``YAPOK_GRADE_FAST`` and the bench with
``YAPOK_STEPPING_A1``, so the bench plays A1's 12 runs and expects A1's
function, with ``core_clk`` at 6.25 ns (``+period_ns=6.25``) and ``reg_clk``
at 25 ns as before. The only RTL under the grade's define is the detector's
``fall_first``, which keeps power − ``square_first`` so that one subtraction
follows the square in the fall. The bench, coverage, mutant and load-gate
runs below were made on the RTL of commit 67181d3, whose ``fall_first`` took
power − square in every cycle. Commit 392a83b made it exact behind a stopped
channel gate (design review T-8), and the fall proof and the sign-off of
*signoff-15* are on that RTL.

Bench
~~~~~

The grade's bench run at commit 67181d3 (``signoff run
signoff/yapok_fht_fast.toml --only lock,design,bench``, 3 threads, 22 s for
the bench) passed the lock and design checks and 11 of the 12 runs. The
``resets`` run failed:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 22 s
           fail run/test=resets: BENCH FAIL edge 799999: watchdog: the run did not finish in time, after: resets: register port reset 17 ns into cycle 0 of a trim write started in core_clk half 0: aborted, applied 0 times
   figures: bench_offset_error_samples=4 bench_hop_latency_cycles=2 bench_cycles_per_sample=8

==========================  =====  ==============================================
Figure                      Value  Run
==========================  =====  ==============================================
``offset_error_samples``    4      ``workload`` (5 in ``gain_step``, as at A1)
``hop_latency_cycles``      2      ``workload``
``cycles_per_sample``       8.000  ``workload``
==========================  =====  ==============================================

The failure comes from the testbench's clocks, not from the RTL. The bench's
``reg_clk`` rises at 16.5 ns and then every 25 ns, which is exactly four
periods of ``core_clk`` at 6.25 ns, so every ``reg_clk`` edge comes 0.875 ns
after a ``core_clk`` edge. The part of ``resets`` that cuts a trim write
started in either half of a ``core_clk`` cycle waits for a ``reg_clk`` edge in
the second half (``reg_edge_in_core_half``). That edge never comes, and the
run stops at the 5 ms watchdog. At 7.143 ns the two clocks slide half a
period against each other at every ``reg_clk`` edge. With the same build and
``+period_ns=6.26`` the ``resets`` run passed. With 6.2501 it still hung,
because the bench's 1 ps time step rounds the half period back to 3.125 ns.
The testbench is locked, so the run stays failed at the grade until the bench
moves ``reg_clk`` against ``core_clk`` when the periods are in a ratio of 4.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Both checks start with every bench run, so both stopped at ``resets`` (the
grade's coverage and mutant runs at commit 67181d3, 3 threads, 23 s and
26 s). Neither gave a figure, and the mutant check drew no mutant:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 22 s
           error run: run test=resets of yapok_fht_tb does not pass: BENCH FAIL edge 799999: watchdog: the run did not finish in time, ...
   ERROR mutants      0 of 1 items passed, 25 s
           error run: with no mutant on, run test=resets of yapok_fht_tb does not pass on the RTL as Yosys reads it: BENCH FAIL edge 799999: ...

To see what the draw holds, we ran both checks on a copy of the repository
whose design file gives ``core_clk`` 6.26 ns, the only change. These are not
the grade's figures, and they are named "the 6.26 ns copy" here.

====================  ==========================================  ===============
Check                 Result on the 6.26 ns copy                  Bar
====================  ==========================================  ===============
lines                 99.5% (1,652 of 1,660)                      90%
branches              97.5% (850 of 872)                          90%
mutants, main draw    26 of 30 caught, 1 proved equal, 3 set      85%
                      aside (86.7%), 4 min 16 s
mutants, control      19 of 20 caught, 4 proved equal, 1 set      70%
                      aside (95%)
====================  ==========================================  ===============

No mutant of that draw lies in the grade's own lines (``fall_first`` and the
fall's load). The detector's lines that it reached (the triangle's rounding,
the low-block test, the reference and edge enables) were caught, and control
92, ``hop_lane`` loaded in every cycle, was proved equal by the check itself.
Five mutants survived:

========  ==========================================  ===========================================
Mutant    Change                                      Cover
========  ==========================================  ===========================================
4         ``CTX_ACCEPT_COUNT`` increment, bit 29      ``make counters-bench``, as for A1's 4, not
          stuck at 0 (``reg_file.sv:323``)            run to the end (see below)
8         ``held_wdata`` loaded in every ``reg_clk``  new, ``make held-proof`` (below)
          cycle (``reg_port.sv:105``)
15        first stage of                              ``make reset-rule-proof``, which passes,
          ``u_reg_port.u_core_running_sync`` never    also at the grade's clocks
          reset
25        bit 3 of lane 0's Q low product in          ``make mutant-proofs``, as for A1's 25, not
          ``nco_mixer``'s sum                         run
102       ``freq_loaded_q`` set by the time row       ``make loaded-proof``, which passes
          (control)
========  ==========================================  ===========================================

``make loaded-proof`` passed in 34 s (the proof in 5 s, the covers at steps
14, 15 and 23). The scheduler and the mixer are the same RTL at every level
and take no define, so ``make mutant-proofs`` still stands from release 1.4.
We did not run it here, because its synthesis and proof take 4 threads.
``make counters-bench`` ran for 30 minutes without output and was stopped, so
it gives no result for this RTL. It is the same ``reg_file`` as at A1.

Mutant 15's proof assumes at most 4 ``core_clk`` edges between two
``reg_clk`` edges, which holds at 140 MHz. At 160 MHz exactly four periods fit
in 25 ns, so a ``core_clk`` a little fast of its nominal gives 5. The task
``prove_fast`` of ``tb/reg_port_reset_rule.sby`` allows 5 and passes (1 s).
With 6 or more the proof fails, as it does without the rule.

Mutant 8 is new, and it is a real change. The master holds ``reg_wdata``
until ``reg_ack`` and may drive new data once ``reg_rst_n`` is low. The core
takes a write's data at the fourth ``core_clk`` edge after the accept, and a
register port reset after the first of those edges does not stop the write
(*Yapok-FHT interface*, section Resets). On the mutant ``held_wdata`` takes
the master's new data at the next ``reg_clk`` edge, and the write carries it
whenever that edge comes before the core's fourth. At 140 MHz that is the case
for about half the phases, and the ``resets`` run finds it. We applied the
change to a copy, and stepping A1's bench check (``signoff run
signoff/yapok_fht_a1.toml --only bench``) failed there:

.. code-block:: text

   BENCH FAIL edge 6456: trim write cut by a register port reset in cycle 3 applied 1048575 times

At 6.25 ns the fourth edge never comes later than 25 ns after the accept, and
on the 6.26 ns copy it comes later only for phases within 0.04 ns of a
coincidence, which the run did not reach, so every grade run passed on the
same change. A ``core_clk`` a little slow of
160 MHz, or a first synchronizer stage that resolves late, still shows it in
silicon. Stepping A1's draw, which ``signoff/pending`` names in place of the
grade's, therefore does not stand in for this line.

``make held-proof`` covers it. The checker ``tb/reg_port_held_check.sv`` is
bound into ``reg_port`` inside the harness of the reset-rule proof, at the
grade's clock rule of at most 5 ``core_clk`` edges in a ``reg_clk`` period.
It adds the master's rule (``reg_req``, ``reg_we``, ``reg_addr`` and
``reg_wdata`` held until ``reg_ack`` unless ``reg_rst_n`` is low) and at least
3 ``core_clk`` edges in a ``reg_clk`` period, and asserts that every write the
core executes carries the data that was on ``reg_wdata`` at its accept. The
proof (abc pdr) passes in 16 s, and the cover reaches a write executed while
``reg_rst_n`` is low at step 43. The cover takes yices, since z3 had not
reached step 40 after 13 minutes and the design holds no wide sum. On a copy
with ``tests/faults/held_wdata_every_cycle.patch`` the proof fails at step
91, as it must. The shadow is loaded like ``held_wdata`` itself, so the proof
mostly shows the master and clock rules under which the mutant is seen.

Retimed fall
~~~~~~~~~~~~

``make fall-proof`` proves the grade's fall equal to the difference that the
other levels compute. The checker ``tb/dwell_tracker_fall_check.sv`` is bound
into ``dwell_tracker`` and keeps a shadow loaded like ``fall``, in a second
cycle, with ``power - square_first - square``. From its first load on it
asserts that the shadow equals ``fall`` in every cycle, through later resets
too, since neither register has a reset. The harness
``tb/dwell_tracker_phase.sv`` either leaves ``pair_odd`` free, so that the
block phase may repeat as it does to the detector's registers when the
channel gate stops and restarts the clock, or drives it as the top does, from
bit 0 of a copy of the scheduler's ``output_phase_q`` (a 3-bit counter that
the core reset sets to 6 and that counts in every cycle). Every other input
is free after a reset in step 0 (``tb/dwell_tracker_free.sv`` with
``SHARED_GAIN`` 0, as at the grade), and the detector is read with
``YAPOK_GRADE_FAST``.

The fall is a 32-bit difference, so the proofs run on z3. abc pdr (with
aigsmt z3) had not converged after 9 minutes and was stopped. smtbmc z3 proves
the fall by k-induction at depth 6, since the fall depends only on the two
cycles before its load. The whole target took 50 s (sby at 2 threads, at
commit 599e58e):

==============================================  ========  ===========================
Task                                            Result    Run
==============================================  ========  ===========================
``prove``, ``pair_odd`` free                    pass      k-induction at depth 6
``paired``, ``pair_odd`` from the counter       pass      k-induction at depth 6
``cover``                                       reached   both covers
``prove`` on a copy with                        fail      failed assertion
``tests/faults/fall_first_every_cycle.patch``
``prove`` on a copy with                        fail      failed assertion
``tests/faults/fall_first_held.patch``
==============================================  ========  ===========================

The first copy is the grade's first version, which loaded power − square in
every cycle: it holds the fall only where a first cycle comes before each
second cycle, and with ``pair_odd`` free two second cycles can follow each
other. The second copy holds ``fall_first`` in second cycles and fails for the
same reason. Both controls end in a failed assertion (exit status 2).

Load gates at the grade
~~~~~~~~~~~~~~~~~~~~~~~

Before commit 9103134 the unit load-gate proofs were synthesized and read
without the level's defines, so at the grade ``make load-gate-proof`` proved
A1's detector, without ``fall_first``. The proof script (see ``tools/``) now
takes the level's defines from its design file, for the unit's synthesis and
for its reference with the gates held open, and the grade's detector netlist
and reference both hold ``fall_first``. ``make load-gate-proof LEVEL=yapok_fht_fast
UNIT_THREADS=3`` proved all six units equal in 4 min 29 s:

==================  ===================================  ========
Unit                Parameters                           Result
==================  ===================================  ========
``reg_file``        CHANNELS 1, LIST_SIZE 128,           equal
                    STEPPING 1
``dwell_tracker``   SHARED_GAIN 0                        equal
``context_parser``  CHANNELS 1, LIST_SIZE 128            equal
``hop_scheduler``   CHANNELS 1, LIST_SIZE 128            equal
``packet_framer``   CHANNELS 1                           equal
``decimator``                                            equal
==================  ===================================  ========

A0 and the derivative have no defines, so their proofs are unchanged. A1's
only define reaches only the top, which no unit proof reads, and A1's proof
passed again after the change (all six units equal, 5 min 6 s).
``make load-gate-fault`` still ends in a difference.

Runs on the exact ``fall_first``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the bench, coverage and mutant checks, the load-gate proof and the
register port's proofs again at commit acaca54, on the RTL of commit 392a83b,
and ``make fall-proof`` with them (42 s). Every result is the one given above,
with the same figures, except for those in this table. On the 6.26 ns copy
the draw held the same 30 and 20 mutants with the same outcomes, and the
copy's coverage and mutant checks also fail their pending rows, since nothing
fails under them there. With ``held_wdata`` loaded in every ``reg_clk``
cycle, stepping A1's bench check still failed on the same line, and all 12
grade runs passed on the 6.26 ns copy.

==============================  =========================  ==============================
Run                             Commit 67181d3             Commit acaca54
==============================  =========================  ==============================
bench, ``resets`` stopped       FAIL, 22 s                 OPEN under its pending row,
                                                           33 s
coverage and mutants            ERROR, 23 s and 26 s       OPEN under their pending rows,
                                                           37 s and 45 s
branches, 6.26 ns copy          850 of 872                 852 of 874, both arms of
                                                           ``fall_first``'s multiplexer
                                                           covered
mutant draw, 6.26 ns copy       4 min 16 s                 5 min 12 s
load-gate proof at the grade    4 min 29 s                 5 min 16 s
``make held-proof``             proof 16 s, fault fails    proof 31 s, fault fails at
                                at step 91                 step 55
``make fall-proof``             (first version)            50 s at 599e58e, 42 s here,
                                                           each control at step 5
==============================  =========================  ==============================

Resets at periods near the grade's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench's ``resets`` run, its coverage and its mutant draw are listed
in ``signoff/pending`` at the grade. ``make fast-resets`` stands in for the
run: it plays the bench's ``resets`` run with the simulator on the grade's RTL
and on its final layout netlist at 6.2 and 6.3 ns, where the two clocks drift,
and holds a run at 6.25 ns to the known stop on the watchdog. The kit's cell
models set a 10 ps time step, which rounds the half period and lets the
clocks drift even at 6.25 ns, so the check puts a 1 ps time step after them,
as the sign-off's bench has. On the layout of fast-4 at commit c78f624:

.. code-block:: text

   resets on rtl at 6.2 ns: pass in 1 s, 8 phases, 104 core resets, 8 hop strobes, 5 packets, 90 context beats, 579 acknowledges
   resets on rtl at 6.3 ns: pass in 1 s, 8 phases, 104 core resets, ...
   resets on rtl at 6.25 ns: FAIL on the watchdog in 16 s, last step: register port reset 17 ns into cycle 0 of a trim write started in core_clk half 0
   resets on netlist at 6.2 ns: pass in 2 s, ...
   resets on netlist at 6.3 ns: pass in 2 s, ...
   resets on netlist at 6.25 ns: FAIL on the watchdog in 23 s, last step: ...
   fast-resets: pass, RTL and netlist pass at 6.2 and 6.3 ns and hang at 6.25 ns

``make fast-resets-fault`` applies ``tests/faults/reg_port_ack_in_core_reset.patch``
(``acknowledge_taken`` without ``core_running``) and must fail on ``reg_ack``
rising during a core reset, which it does (15 failed checks). The runs start
from unknown values in the simulator, not from the sign-off's three random
starts and all ones, and the fault runs on the RTL only.

Not run at the grade
~~~~~~~~~~~~~~~~~~~~

The grade's coverage and mutant checks gave no figure, and its bench fails
in ``resets``, as above. The 6.26 ns copy's figures stand in for none of
them. ``make mutant-proofs`` was not run, and ``make counters-bench`` was
stopped without a result. Gate-level runs, equivalence and every layout
check of the grade are outside this section.
