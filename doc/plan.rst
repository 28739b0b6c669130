Yapok-FHT design plan
=====================

Yapok-FHT tracks frequency-hopped telemetry carriers in the real IF stream of a
ground-station digitizer. The ADC runs at 280 MS/s, and the block receives two
12-bit samples in every cycle of its 140 MHz core clock. Each tracked channel
mixes its carrier to baseband with a two-lane NCO, decimates by 16 to 17.5 MS/s,
follows the transmitter's hop timing from the power step at each hop edge, and
keeps the 256 output samples before every hop edge. A framer sends these
captures out as VITA 49 signal data packets. Hop schedules arrive as VITA 49.2
extension context packets, and a 40 MHz register port configures the block and
reads its status.

The block is one flat level, ``yapok_fht``, in IHP SG13G2. Because it is flat,
the sign-off's timing is already flat timing, and no separate flat run is
needed. This document is the specification. The port and register behaviour is
in the interface document (*Yapok-FHT interface*), and the bit-exact reference
model in ``model/`` follows this text.

Parameters and number formats
-----------------------------

=====================  ========================================================
Item                   Value
=====================  ========================================================
``CHANNELS``           1, set from the first synthesis (1 to 3 allowed)
IF sample              12-bit two's complement, ``fe_sample[11:0]`` is lane 0
                       (the earlier sample), ``fe_sample[23:12]`` lane 1
Epoch counter          48 bits per channel, counts ADC samples
NCO                    32-bit phase and frequency word, 16-bit sine and cosine
Mixer output           18-bit I and Q per lane
Output sample          16-bit I and Q, one 32-bit word ``{I, Q}``
Hop list               ``LIST_SIZE`` entries per channel: 128 for one channel,
                       64 for two, 32 for three
=====================  ========================================================

Sample numbering
~~~~~~~~~~~~~~~~

The core reset is released through a two-stage synchronizer. If rising edge
*r* of ``core_clk`` is the first to sample ``core_rst_n`` high, the logic
leaves reset at edge *r* + 2, and the ``fe_sample`` value captured at that edge
is pair 0. Pair *p* is the value captured *p* edges later. Its lane 0 is sample
*n* = 2\ *p* and its lane 1 is sample *n* = 2\ *p* + 1. Every rule below that
names a pair or a sample uses this numbering, which restarts at every core
reset.

Data path
---------

Each channel's path is the input register at the west pins, a copy register
beside the channel's mixer, the NCO and mixer, the decimator, and then the
pre-trigger write. The detector takes the same input pair and the NCO's
phases and word, and mixes them itself. A channel produces
exactly one output sample every 8 cycles and the input is never stalled.

Input stage
~~~~~~~~~~~~

``fe_input`` captures ``fe_sample`` in flops at the west pins and copies the
pair into one register per channel, which is placed beside that channel's
mixer. Synthesis must keep the copies apart (they are one logical value). The
hop strobe and gain-step output flops also sit in ``fe_input``.

NCO
~~~

Each channel holds a frequency word *f* and a phase accumulator. Sample *n* is
mixed with phase φ(*n*), and φ(*n* + 1) = φ(*n*) + *f* (mod 2\ :sup:`32`). The
two lanes of a pair use φ and φ + *f*, and the accumulator advances by 2\ *f*
each cycle. This add with its hop load is a one-cycle loop.

A hop at sample *h* with word *f'* and start phase *s* (the entry's 16-bit
phase in bits 31:16, zeros below) sets φ(*h*) = *s* and uses *f'* from sample
*h* on. For a hop on lane 0 the pair uses *s* and *s* + *f'*. For a hop on
lane 1 the pair uses the old φ and *s*. Before its first hop after reset a
channel is inactive and produces nothing, so its initial phase is never seen.

Sine and cosine come from a quarter-wave table of 256 entries:

    S(*k*) = round(32767 · sin(2π (*k* + 0.5) / 1024)),  *k* = 0 … 255

with round-half-away-from-zero (all values are positive, so this is
round-half-up). Let *a* = φ[31:22], *q* = *a*\ [9:8] and *i* = *a*\ [7:0]. Then

=======  ====================
*q*      sin φ
=======  ====================
0        S(*i*)
1        S(255 − *i*)
2        −S(*i*)
3        −S(255 − *i*)
=======  ====================

and cos φ is sin(φ + 2\ :sup:`30`), that is the same rule with *q* + 1
(mod 4). Both lie in −32767 … 32767. The half-step offset keeps the table
symmetric, so no entry needs a special case at the quadrant edges.

Mixer
~~~~~

The mixer shifts the carrier down, so it multiplies by e\ :sup:`−jφ`:

    I(*n*) = (*x*\ (*n*) · cos φ(*n*) + 256) >>> 9

    Q(*n*) = (−(*x*\ (*n*) · sin φ(*n*)) + 256) >>> 9

where >>> is an arithmetic shift (floor). The products fit 27 bits, and the
results fit 18 bits (at most 131,069 in magnitude), so no saturation is
needed. Four 12 x 16 multipliers per channel (two lanes, I and Q) run in two
pipeline stages.

Decimator
~~~~~~~~~

The decimator is an order-4 CIC filter decimating by 8, followed by an 11-tap
halfband filter decimating by 2. The CIC's impulse response *g* is the
four-fold convolution of eight ones (29 taps, sum 4096). The halfband taps are

    *b* = [3, 0, −25, 0, 150, 256, 150, 0, −25, 0, 3] / 512

Output sample *k* (*k* = 0, 1, 2, …) ends at input sample *n*\ :sub:`k` =
16\ *k* + 15. Its inputs are masked to the current dwell: with *h* the last hop
sample of the channel at or before *n*\ :sub:`k`, the masked input *m'*\ (*n*)
is the mixer output for *h* ≤ *n* ≤ *n*\ :sub:`k` and zero otherwise. Then

    *c*\ (*j*) = (Σ\ :sub:`i=0..28` *g*\ (*i*) · *m'*\ (8\ *j* + 7 − *i*) + 2048) >>> 12

and

    *y*\ (*k*) = sat16((Σ\ :sub:`i=0..10` *B*\ (*i*) · *c*\ (2\ *k* + 1 − *i*) + 1024) >>> 11)

with *B* = [3, 0, −25, 0, 150, 256, 150, 0, −25, 0, 3], applied to I and Q
separately. ``sat16`` clamps to −32768 … 32767. Each *c*\ (*j*) is computed
from the same masked input (so *c*\ (*j*) = 0 when 8\ *j* + 7 < *h*), and it
fits 18 bits. The output gain is 1/4 of the mixer's, so a full-scale 12-bit
tone gives about 16,384 at the output.

The mask is the flush. In hardware it is carried as a hop mark that travels
with the samples: each filter stage clears its history when the marked sample
reaches it, and for a hop on lane 1 the lane-0 sample of the hop pair is
zeroed. The 8-cycle output phase never stops, so output *k* always ends at
16\ *k* + 15 and no sample before the hop sample reaches an output after it.
The output phase is counted from pair 0 on the ungated clock, so it stays
right across a closed channel gate. Outputs are passed on only while the
channel is active (see *Channel enable*).

Energy detector and dwell timing
--------------------------------

The detector finds where the transmitter left the old carrier. It mixes the
IF down with a coarse copy of the channel's NCO that keeps the old frequency
word for 32 pairs after each of our hops, filters that copy with a 31-tap
triangle, and looks for the sample where the filtered power falls to a
quarter of its level in the dwell before. Since our hop does not touch the
copy, the old carrier stays continuous across our edge and only the
transmitter's own hop shapes the fall.

Frequency plan
~~~~~~~~~~~~~~

The estimate is specified for this plan, which the cases and the model's
sweep draw from:

* carrier centres anywhere from 10 to 130 MHz, hop steps of 17.5 MHz or more,
  up or down;
* the transmitter's new carrier at the amplitude of its old one;
* the other carrier at least 35 MHz from this channel's old and new
  frequency, up to 10 dB stronger, hopping at samples of its own (at one
  channel it is a carrier that the block does not track);
* noise as in the cases (uniform, ±2 LSB at the ADC), the sum of the carriers
  inside the ADC's range.

Selectivity against time resolution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three signals leak into a detector tuned to the old carrier: the
transmitter's new carrier, 17.5 MHz or more away once it has hopped; the
mixer's image of a real tone at −2\ *f* (20 MHz or more from 0 after
aliasing); and the other carrier, 35 MHz or more away and up to 3.16 times the
amplitude. The fall from the old level is judged at half the amplitude, so
every leak must stay well under 0.5 of the old amplitude in a filtered
sample, and the filter must still resolve the edge to a few samples.

=====================  ===========  ==========  ==========  ==========
Filter (taps)          17.5 MHz     26 MHz      44 MHz      Fall, 90 to
                                                            10% (samples)
=====================  ===========  ==========  ==========  ==========
4-sample sum           0.91         0.80        0.49        2.6
16-sample sum          0            0.22        0.13        12.8
16 ⊛ 16 triangle (31)  0            0.047       0.017       17.7
=====================  ===========  ==========  ==========  ==========

The table gives the filter's amplitude response at each offset and the width
of the fall. The 4-sample sum of release 1.0 passes the new carrier almost
whole, so a late transmitter leaves no low block. The 16-sample sum nulls
17.5 MHz exactly, but the other carrier at 10 dB comes through at up to 0.41,
so the level before the edge swings by ±41% and a threshold at half the
amplitude trips on it. The triangle keeps the leaks of the plan to about 0.05
of the old amplitude in a whole window (at most 0.018 × 3.16 = 0.056 for the
other carrier, at 43 MHz), and its fall is linear through the middle, where the slope is 1/16 of the
amplitude per sample. The crossing at half the amplitude therefore sits 15
samples after the transmitter's hop whatever the carriers, and the
interpolation between two filtered samples brings it to one sample.

Evaluating the triangle only every 4 samples is free of aliasing only if the
4-sample blocks are triangular too. With plain 4-sample block sums and a
triangle of 7 blocks, everything near 70 MHz from the old carrier folds to 0,
and the image of the other carrier, 67 MHz away in one drawn plan, reached
0.14 × 3.16 of the old amplitude. With each block weighted 1, 2, 3, 4, 3, 2,
1 over 7 samples the block stage is a second 4-tap sum and the whole is the
exact 31-tap triangle.

What a filter cannot remove is a tone that starts or stops inside its span.
Such a transient moves the crossing by up to *r* / (2 sin(π Δ\ *f* / 280 MHz))
samples, for a tone of relative amplitude *r* at offset Δ\ *f*, whatever the
filter: 2.6 samples for the transmitter's own new carrier at 17.5 MHz, and
4.1 samples for each start or stop of the other carrier at 35 MHz and 10 dB.
An edge at which the other carrier hops within a few samples of the
transmitter can therefore come out up to 12 samples off (see *Accuracy*).

Detector NCO and mixer
~~~~~~~~~~~~~~~~~~~~~~

The detector's phase is 16 bits per lane. While it follows the channel's
NCO it takes the upper 16 bits of that NCO's two lane phases and word. From
the pair of each hop on, for 32 pairs, it keeps the word it had and advances
its own phase: lane 0 by twice the word each pair, lane 1 as lane 0 plus the
word. From the 33rd pair it follows again. The upper 6 bits of a lane's phase
address a 64-entry table, *W*\ (*k*) = ⌊127 sin(2π(*k* + ½)/64) + ½⌋, and
the mixer takes each sample rounded to 10 bits, *x*′ = min(⌊(*x* + 2) / 4⌋,
511). The products are *x*′ · *W*\ (*k* + 16) for I and −\ *x*′ · *W*\ (*k*)
for Q (17 bits). The 6-bit phase puts the spurs 36 dB below the carrier, so the other
carrier's spurs come in at up to 0.05, about as much as its leak through the
filter.

Each product *p* is normalized to a reference attenuation *a*\ :sub:`ref`
and rounded to 12 bits, *u* = ⌊*p* · 2\ :sup:`a − a`\ :sub:`ref`\ :sup:`− 5` +
½⌋ saturated to −2,048 … 2,047, where *a* is the front-end attenuation of
that sample (see *Gain step*). The shift is left by at most 2 places, or right
(arithmetic) by up to 12, with the half added in front of a right shift.
*a*\ :sub:`ref` is taken from lane 0 of the first pair after each own-phase
window, so it is the attenuation of the dwell that the next edge closes, and
the fall is measured on one scale even when the gain changes inside the
window.

These widths are those of release 1.2. Release 1.1 multiplied all 12 bits of
the sample and kept 19-bit products after normalization, so its sums and the
stored block sums were 7 bits wider, while the 11 bits under *y* were dropped
at the end. Rounding early costs little. The 31 triangle weights sum to 256
and their squares to 2,736, so the rounding of each *u* leaves a spread of
√(2,736/12) = 15 units of *u* in *Y*, under one unit of *y*, and no offset,
since every step rounds to nearest. A carrier at the default ``MIN_POWER`` has
\|\ *y*\ \| ≈ 256, so its power moves by under 1%. Rounding the sample to 10
bits adds an error of 1.2 LSB rms at the ADC, against the cases' noise of 1.2
LSB rms, with an offset of +0.5 LSB since ties round up (flooring gave −1.5
LSB). With two pipeline stages fewer, the detector's synthesized area
falls by 19% (see *Size and channel count*), and the sweep gives the same
figures (see *Accuracy*).

Filter and power
~~~~~~~~~~~~~~~~

With *u* the normalized products, the 4-sample sum is *M*\ (*n*) = *u*\ (*n*)
+ … + *u*\ (*n* − 3). Blocks lie on a fixed grid counted from pair 0: block *k*
is samples 4\ *k* … 4\ *k* + 3, and its value is *V*\ (*k*) = *M*\ (4\ *k*) +
… + *M*\ (4\ *k* + 3). Two block-rate 4-tap sums follow, *S*\ (*k*) = *V*\ (*k*)
+ … + *V*\ (*k* − 3) and *Y*\ (*k*) = *S*\ (*k*) + … + *S*\ (*k* − 3), so *Y*\ (*k*)
is the 31-tap triangle at sample 4\ *k* + 3 (20 bits). The power is *P*\ (*k*)
= *y*\ :sub:`I`\ :sup:`2` + *y*\ :sub:`Q`\ :sup:`2` with *y* = (*Y* + 8) >>> 4,
*Y* rounded to 16 bits, which always fits since −256 · 2,048 ≤ *Y* ≤ 256 ·
2,047. A carrier of
amplitude *A* at the ADC gives *P* ≈ 62 *A*\ :sup:`2` at zero attenuation,
within 3% of the scale of release 1.0, so ``MIN_POWER`` and ``GAIN_HIGH`` keep
their meaning. One multiplier per
channel computes both squares, since a block takes two cycles.

Reference and crossing
~~~~~~~~~~~~~~~~~~~~~~

The reference *R* is the largest *P* of the blocks from the first block that
starts 32 samples or more after the detector follows again (the triangle has
then forgotten the window) up to the last block before our hop sample *h*.
From the block that holds *h* on, *R* is held. *R* is on the scale of
*a*\ :sub:`ref`, the attenuation of that dwell. ``MIN_POWER`` and the gain
request take it at zero attenuation, *R*\ :sub:`0` = min(*R* ·
4\ :sup:`a`\ :sub:`ref`, 2\ :sup:`32` − 1), as release 1.0 took its
normalized powers, so that the request does not swing with the attenuation
that it sets. A block is low when 4\ *P* <
*R*, judged with *R* as it stands at that block (a block before *h* cannot
raise *R* and be low at once). For blocks *k* − 1 and *k*, with *D* = 4\ *P*\ (*k*
− 1) − *R* and *F* = 4\ *P*\ (*k* − 1) − 4\ *P*\ (*k*), the quarter steps to the
crossing are *q* = the number of *m* in 1, 3, 5, 7 with 8\ *D* ≥ *m* *F* (0
when *F* ≤ 0).

With *k*\ :sub:`h` = ⌊*h*/4⌋, the detector takes the first block *k* from
*k*\ :sub:`h` − 5 to *k*\ :sub:`h` + 12 that is low with block *k* + 1 low too.
The pair of lows keeps a short dip, such as the other carrier's own hop,
from ending the search. The estimate is

  δ = 4 (*k* − 1 − *k*\ :sub:`h`) + *q* − (*h* mod 4) − 11,

limited to −32 … +32. The constant comes from the filter: the triangle's
output falls to half when its window ends 14.5 samples after the
transmitter's hop, and block *k* − 1 ends at sample 4\ *k* − 1, which gives
11.5. The integer 11 puts estimates half a sample late on average (+0.35
samples in sweep-2). If the first pair starts at block *k*\ :sub:`h` − 5 and
block *k*\ :sub:`h` − 6 is low too, the old carrier had gone before the search
began and δ = −32. If no pair of lows is found, δ = +32. A positive δ means
the transmitter hopped after our edge. The trim is −δ when trimming is enabled
(``DETECT_CONTROL``), else 0, and ``LAST_ESTIMATE`` records δ with a count of
the estimates (*Yapok-FHT interface*, section Channel registers).

Eligible edges
~~~~~~~~~~~~~~

An edge gives an estimate when the channel was active over the dwell before
it, that dwell held at least 8 reference blocks (about 130 samples from the
hop before), no later hop of the channel fires on the 31 pairs after it,
*R*\ :sub:`0` ≥ ``MIN_POWER``, and, with two or more channels, the attenuation changes at no
sample of blocks *k*\ :sub:`h` − 13 … *k*\ :sub:`h` + 13. Otherwise there is
no estimate, and the counter, ``LAST_TRIM``, ``LAST_ESTIMATE`` and the gain
request stay as they were. A hop that disables the channel still gets its
estimate, because the gate stays open for 64 cycles after it.

Accuracy
~~~~~~~~

On the plan above every estimate must lie within 8 samples (half an output
sample) of the transmitter's true offset, for true offsets from −32 to +32
samples, and every eligible edge must give an estimate. From an offset of the
full range the first estimate brings the epoch within 8 samples, so the loop
settles at the first eligible edge. With one channel that is the first edge
after a dwell of 130 samples or more on a carrier above ``MIN_POWER``; with
two, an edge with a gain change in its search is skipped, and the gain changes
only when a request does, so the loop settles within two dwells. An offset
beyond the range is trimmed by 32 samples at each edge only while the dwell
before the edge is at least about 130 + (\|δ\| − 32) samples long, since the
transmitter must still be on the old carrier in the reference blocks. The
sample rate, the hop latency, the one-cycle phase loop, the trim's timing,
``MIN_POWER`` and the two shared-gain rules are those of release 1.0.

The model's sweep (``make sweep``) draws random plans as above, one edge
each. Over 10,000 edges with the cases' noise (run sweep-2, the widths of
release 1.2), every edge gave an estimate and 99.98% were within 8 samples.
The worst was 12, at one of two edges where the other carrier, 9 to 10 dB
stronger, hopped 9 samples from the transmitter's own hop (the transient
above). The method therefore misses the requirement at that corner of the
plan, and the item stays open. At a carrier-to-noise ratio of 15 dB in a 17.5
MHz band, 99.55% were within 8 samples and the worst was 19. Release 1.1's
wider arithmetic gave the same counts and worst errors (sweep-1), and the
method of release 1.0 gave 43% within 8 samples on the same plans.

Releases 1.1 and 1.2 of the released block and the derivative carry this
detector, release 1.2 with the narrower arithmetic. The ECO revision at 145.6
MHz is built on the routed base of the same release, with its RTL and netlist
function frozen.

Trim timing
~~~~~~~~~~~

For the hop on pair *p*\ :sub:`h`, the estimate is ready in time for pair
*p*\ :sub:`h` + 48, as in release 1.0: the last block of the search ends 56
samples after *k*\ :sub:`h`'s first sample, well inside the 96 samples. The
counter then steps by 2 + trim instead of 2, so E(*p*\ :sub:`h` + 48) =
E(*p*\ :sub:`h` + 47) + 2 + trim. The gain request (below) is updated at the
same point, and ``LAST_TRIM`` records the trim. A trim may be any signed
amount, including odd ones and ones that carry the counter past the next hop
time.

Hop scheduler
-------------

Epoch counters
~~~~~~~~~~~~~~

Each channel has a 48-bit counter E that gives the epoch of the lane-0 sample
of the pair in the input register: E(0) = 0 after reset, and E(*p* + 1) = E(*p*)
+ 2 + the trims that take effect at pair *p* + 1 (mod 2\ :sup:`48`). Lane 1 of
pair *p* has epoch E(*p*) + 1. The counters run on the ungated clock whether
the channel is active or not. A trim written through ``EPOCH_TRIM`` takes
effect at pair *q* + 2, where *q* is the pair in the input register in the
cycle in which the core executes the write.

Hop decision
~~~~~~~~~~~~

Each channel's list gives its next entry, with hop time *T*. In every cycle the
scheduler computes the signed 48-bit difference *d* = *T* − E(*p*) for the pair
*p* in the input register (48-bit wrap, so the horizon is ±2\ :sup:`47`
samples). The hop fires on the first eligible pair with *d* < 2:

* *d* = 0 or 1: the hop sample is lane *d* of pair *p*.
* *d* < 0: the hop is late. It fires on lane 0 of pair *p* and ``LATE_COUNT``
  counts it.

An equality compare would miss a hop after an odd trim, after a trim that
jumps the hop time, or for an entry that arrives after its time, and an
unsigned compare fires early at the wrap. The signed difference handles all of
these.

An entry becomes eligible at the later of two pairs: pair *a* + 16, where
pair *a* is captured at the edge that accepted the ``ctx_last`` beat of the
packet that published it, and pair *p* + 8, where *p* is the channel's previous
hop pair. A channel that is
inactive and enabled must also have had its clock gate open for 4 cycles (see
*Channel enable*). Eligibility is also the point at which a late entry fires,
so late hops land on a known pair.

Hop latency
~~~~~~~~~~~~

For a hop on pair *p*\ :sub:`h`, captured at edge *t*\ :sub:`0`, the scheduler
registers its decision at edge *t*\ :sub:`0` + 1. At edge *t*\ :sub:`0` + 2 the
strobe flop at the west pins rises (``fe_hop_strobe[ch]`` is high for exactly
one cycle) and the new word and phase are in both lanes of the NCO
accumulator. The latency from the counter reaching the hop time to both is
therefore 2 cycles, against the limit of 4. The hop pair itself meets the new
word because the sample path from the input register to the multipliers is as
deep as the NCO's path from the decision register.

Dwell length
~~~~~~~~~~~~

If an active channel's current dwell ends (E(*p*) + 1 ≥ *T* + dwell, by the
same signed compare, with the *T* and dwell of the entry that started the
dwell) before its next entry is eligible, ``STARVED_COUNT`` counts it once for
that dwell. A late hop whose dwell has already ended counts at once. The channel stays on its frequency until an entry arrives.

Gain step
~~~~~~~~~

There is one front end, so ``fe_gain_step`` (attenuation in 6 dB steps, 0 to
7) serves every channel. At every estimate each detector requests the smallest
attenuation *a* in 0 … 7 for which *R*\ :sub:`0` / 4\ :sup:`a` ≤
``GAIN_HIGH`` (7 if none), with *R*\ :sub:`0` the reference of the dwell that
the edge closes, at zero attenuation. With one channel the request follows
only the tracked carrier, so ``GAIN_HIGH`` must leave room at the ADC for the
untracked one: for a carrier up to 10 dB stronger, at most 62 ·
(2047 / 4.16)\ :sup:`2` ≈ 1.5 · 10\ :sup:`7`. With every hop strobe of any channel the scheduler
sets ``fe_gain_step`` to the largest request of the channels that are active
after that hop (0 when none is), and changes it at no other time. Requests of inactive channels
are ignored. The new attenuation applies at the ADC to samples *n* ≥ 2
*p*\ :sub:`s` + ``FE_LATENCY``, where *p*\ :sub:`s` is the pair of the strobe's
hop. Each detector uses that point to normalize every product, so a gain
step is not taken for a hop edge. A detector keeps up to four changes that
have not yet taken effect, in a gain tracker that runs on the ungated clock,
so that it also follows the changes that another channel makes while its own
gate is closed. Changes come only with hops, at least 8 pairs apart
per channel, so ``FE_LATENCY`` must stay at or below 59 samples with one
channel (27 with two, 11 with three) to cover every hop pattern. Stepping A0
stores any value. Above the limit its detectors take each change at the
stored point, a pattern of fast enough changes could overflow the four entries
and lose one, and nothing tells software that the setting is outside what the
gain tracker covers. (With one channel a change comes only at a hop after an
estimate or after a ``CONTROL`` write, and the testbench found no pattern that
loses one.) Stepping A1 and the derivative
of release 1.3 clamp the register instead: a write above the limit for the
channel count stores the limit, and a read returns what is stored, so software
sees the value that the detectors use (see *Steppings and spare cells*). The
front end itself is not affected.

With two or more channels two more rules hold, so that one channel's gain
changes cannot disturb the other:

* A channel's request counts only once the channel has made an estimate since
  it last became active. Until then it counts as 0, so a request left from an
  earlier carrier does not set the attenuation for the other channel. An
  estimate in the same cycle as the hop counts.
* Another channel's hop can change the attenuation at any sample. An edge
  at which the attenuation changes anywhere in blocks *k*\ :sub:`h` − 13 …
  *k*\ :sub:`h` + 13 (the span of the triangle over the search) gives no
  estimate: no trim and no new request. The normalization takes the
  attenuator's steps as exact 6 dB, and a real front end's step error would
  appear as a level step inside the search. This also removes the estimate
  at a channel's own gain change, which lands ``FE_LATENCY`` samples (27 or
  fewer) after its hop, inside the blocks above.

With one channel the request always counts and the attenuation rule does not
apply.

Channel enable
~~~~~~~~~~~~~~

Software sets ``CONTROL.enable[ch]``. A channel becomes active or inactive only
at its own hops: at each hop the channel's active state takes the value of its
enable bit. An inactive channel with its enable bit clear consumes no entries
and gives no strobes. The channel's clock gate is open during reset, so that
the channel's flops see it, while the enable bit is set, while the channel is
active, and for 64 cycles after the edge that registers the decision of a hop
that makes it inactive, so that the hop's flush reaches the decimator's output
and the last capture is handed over. A due hop of a channel whose gate has
passed fewer than 4 clock edges (when a ``CONTROL`` write opens the gate, the
first is the second edge after ``CONTROL`` takes the new value) waits, then
fires (late if *d* < 0 by then). A capture that is waiting when a channel is
disabled is still drained.

Context parser and hop table
----------------------------

The hop table is one 256 x 64 single-port SRAM. Channel *c*'s list holds
entries *c* · ``LIST_SIZE`` … (*c* + 1) · ``LIST_SIZE`` − 1 and is used as a
circular list. Entry *e* takes rows 2\ *e* ({frequency word, dwell}) and
2\ *e* + 1 ({*T*\ [47:0], start phase[15:0]}).

The parser reads extension context packets (format in the interface document).
It stages a packet's entries only in free slots of the addressed channel's
list, after checking the announced count against the free space when word 2
arrives, and publishes
them at the packet's ``ctx_last`` once every check has passed. A slot is in use
from its publication until its hop fires. A malformed, truncated or oversized
packet is dropped whole, counted in ``CTX_DROP_COUNT``, and leaves the live
list unchanged. After a core reset the lists are empty, and the first beat is
taken as a header, so a stream that resumes mid-packet is dropped by the
header checks up to its ``ctx_last``.

Table accesses are granted one per cycle, in the order scheduler read, parser
write, register debug read. The parser holds up to four rows, so a scheduler
read does not stall the stream. A debug read that is refused holds
``ctx_ready`` low until it is granted, because under a steady stream the
scheduler's reads and the parser's rows could otherwise take every cycle. The
parser's buffer then drains, and the read takes the next cycle that the
scheduler leaves free. With two channels the worst case is four scheduler
reads, four buffered rows and four more reads of the next loads. With one
channel the worst case found is two reads and four rows. The bounds that
``make debug-read-proof`` proves are given in the *Yapok-FHT interface*,
section Order of requests on one resource.

Pre-trigger capture and framing
-------------------------------

Each channel has two 256 x 32 banks. The active bank is written circularly with
the channel's output samples and counts its valid samples up to 256 since it
became active. At each hop edge of an active channel the outputs with
*n*\ :sub:`k` below the hop sample belong to the ending capture and the rest to
the next. If the capture holds at least one sample and the other bank is free,
the banks swap and the full bank is offered to the framer, with the epoch of
the hop sample as its timestamp. If the other bank is still held by the
framer, the capture is dropped whole, ``OVERRUN_COUNT`` counts it, and the
active bank restarts with a count of zero. A capture of zero samples sends
nothing. Each bank has its own clock gate, fed from the trunk, enabled for a
write or a framer read.

The framer holds the full or free state of every bank as levels. It takes full
banks in round-robin order over the channels, reads one word a cycle, oldest
first, and writes 64-bit packet words into the output FIFO (two 256 x 32
two-port SRAMs holding the high and low halves). The FIFO drives ``pkt_*``
through an output register. A bank is free again once its last word has been
read.

Register port
-------------

The register port uses a four-phase request and acknowledge handshake in
``reg_clk``. The request and acknowledge levels cross between the clocks through
two-flop synchronizers. Address, data and direction are held stable in
``reg_clk`` registers with no reset and are qualified by the synchronized
request. The read data is held in a ``core_clk`` register and qualified by the
synchronized acknowledge. The registers and counters live in ``core_clk``.

Clocks, resets and modes
------------------------

=============  ====================  ==========  =====================================
Clock          Functional period     Shift       Source
=============  ====================  ==========  =====================================
``core_clk``   7.143 ns (140 MHz),   40 ns       ADC receiver, west edge
               6.868 ns after the
               late change
``reg_clk``    25 ns, asynchronous   40 ns       register master, north edge
=============  ====================  ==========  =====================================

Setup uncertainty is 3% of the period (0.214 ns on ``core_clk``) and hold
uncertainty 50 ps. After the late change 3% would be 0.206 ns, but the
specification's limit is absolute, so the ECO keeps 0.214 ns, which is the
tighter of the two.

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. ``core_rst_n`` must be low for at least 4
``core_clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with
both clocks running. What a reset of one domain alone does is in the interface
document.

Clock gates use ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper. Each
channel gate covers that channel's NCO, mixer, decimator and detector. The
epoch counters, the scheduler's hop decision and the pre-trigger control stay
on the ungated clock. Each bank gate is fed from the trunk, not from the
channel gate. Since release 1.4 the register groups that load on a condition
sit behind load gates of their own (section *Power at the workload*).

The modes are ``func`` and ``shift``. Every flop is a scan flop, stitched by
location into eight chains after the first global placement. Chain 7 holds the
``reg_clk`` domain alone, so no chain mixes clocks. No chain ends on a
synchronizer's first stage. In ``test_mode`` every clock gate passes the clock
and each reset comes straight from its pin. In ``shift`` both clocks run at 25
MHz, ``test_mode`` is 1, the reset pins are inactive, and ``scan_en`` is timed.
In ``func`` ``scan_en`` and ``test_mode`` are 0, and each ``scan_out`` bit is
gated by ``test_mode``, so the scan outputs are constant in function. The gate
takes ``test_mode`` and not ``scan_en``, because ``scan_en`` is timed in
``shift`` and would otherwise reach ``scan_out`` with no register between two
ports that the tester gives half the period each.

Unit boundaries
---------------

The port lists of the units are in ``rtl/``. The timing rules at their
boundaries are these, with edge *t*\ :sub:`0` the one that captures the hop
pair in the input register.

* ``fe_input``: the pair captured at edge *t* is in ``channel_sample`` after
  edge *t* + 1. ``fe_hop_strobe`` and ``fe_gain_step`` are the scheduler's
  ``hop_fire`` and ``gain_step`` one edge later.
* ``hop_scheduler`` to a channel: ``hop_fire`` and everything that goes with
  it (``hop_lane``, ``hop_freq``, ``hop_phase``, ``hop_epoch``, ``hop_active``,
  ``gain_change``, the new ``gain_step``) are registers set at edge
  *t*\ :sub:`0` + 1, so they are valid in the cycle in which the hop pair is in
  the channel's copy register. ``hop_epoch`` is the epoch of the hop sample.
  ``output_phase`` is the copy register's pair number mod 8 in the same cycle.
* Channel to ``hop_scheduler``: ``estimate_valid`` is a one-cycle pulse in the
  cycle in which pair *p*\ :sub:`h` + 47 is in the input register (46 cycles
  after ``hop_fire``), so that the trim lands on pair *p*\ :sub:`h` + 48.
  ``trim_value`` is signed and is 0 when trimming is off. ``gain_request`` and
  ``last_trim`` change with it.
* Channel to ``pretrigger``: ``out_valid`` pulses once for each output sample of
  an active dwell. ``edge_valid`` pulses once per hop, after the last output
  before the hop sample and before the first one after it, with the hop's
  epoch and the channel's new active state.
* ``pretrigger`` to ``packet_framer``: ``capture_valid`` pulses once per
  capture of at least one sample. ``bank_busy`` holds a bank from that pulse
  until the framer has read its last word. A read issued in cycle *c* returns
  its word in cycle *c* + 2.
* ``context_parser`` to ``hop_scheduler``: ``publish_valid`` pulses in the cycle
  after the edge that accepts ``ctx_last`` of an accepted packet. Every row of
  the packet is in the table within 8 cycles of that pulse, and the scheduler
  reads no published row earlier.
* ``hop_table``: a scheduler read in cycle *c* returns its row in cycle *c* + 1.
  A parser write or debug read is done in the cycle in which it is granted.
  ``debug_waiting`` is high in each cycle in which a debug read is refused,
  and the parser's ready is low in the cycle after it.
* ``hop_scheduler`` to ``reg_file``: ``next_loaded`` is 1 exactly while both
  rows of the channel's next entry are held in the scheduler. A row read in
  cycle *c* is captured at the end of cycle *c* + 2, so the bit rises in cycle
  *c* + 3 of the later of the two reads. It stays 1 until the entry's hop
  fires and is 0 in the cycle in which ``hop_fire`` is high. Rows read before
  that cycle belong to the entry that fired.
* ``reg_port`` to ``reg_file``: ``access_valid`` is a one-cycle pulse with the
  access, and ``access_done`` a one-cycle pulse, at least one cycle later, with
  the read data. A write to ``DEBUG_ADDR`` is done once its row is captured.

Common cells
~~~~~~~~~~~~

* ``clock_gate`` (``clk``, ``enable``, ``test_mode``, ``gated_clk``): one
  ``sg13g2_slgcp_1`` as ``u_cell``, with ``test_mode`` on its test enable.
* ``synchronizer`` (``clk``, ``rst_n``, ``d``, ``q``): two flops, ``meta_q``
  then ``sync_q``.
* ``reset_sync`` (``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``): two
  flops, ``meta_q`` then ``sync_q``, asserted asynchronously and bypassed in
  test mode.
* ``sram_sp_256x32``, ``sram_dp_256x32`` and the hop table wrap the kit's
  macros as ``u_macro``, with the delay inputs tied to 1 and the BIST inputs
  inactive.

Size and channel count
----------------------

The first synthesis (``runs/``, run *synth-1*) gave 51,534 cells for two
channels, of which 7,654 are flops, and the first placement of that netlist
held about 50,100 cells. One channel costs 23,320 synthesized cells, so
one channel synthesizes to 28,214 cells and places at about 27,400 before the
clock tree and hold repair. That is the count nearest to the planned 32,000
placed cells, so ``CHANNELS`` is 1, with ``LIST_SIZE`` 128 and five SRAMs (the
hop table, one pre-trigger pair and the two FIFO halves). The requirements
plan two tracked carriers and seven SRAMs and accept one to three channels once
the area is known, so the block tracks one carrier. The per-channel
throughput is unchanged. The planned size stays at about 32,000 placed cells,
which the clock tree, hold buffers and timing repair are expected to reach
from the 27,400.

Three counts of cells appear in the records, and they differ by what they
include:

* Synthesized cells: every cell of the synthesized netlist, the SRAMs
  included (28,205 for the released block, 51,640 for the derivative).
* The sign-off's size count: the synthesized netlist without its buffers and
  tie cells (26,872 for the released block in run signoff-7). The sign-off
  compares it with the limits' 64,000 and prints "the design has 26872 of the
  64000 cells planned", since it reads that limit as the planned count and
  allows 1.5 times it.
* Placed cells: every standard cell of the routed layout but fill, that is
  logic, clock tree, hold and repair buffers, tie cells and antenna diodes,
  with the SRAMs left out (33,178 for the released block, the sign-off's
  placement figure in run signoff-7). The planned 32,000 is of this kind, and
  so is the derivative's figure. The flow's own area report leaves the
  antenna diodes out as well (33,155).

These are release 1.0's counts. Release 1.1's detector is 8,268 synthesized
cells a channel against 5,071, so the released block synthesizes to 31,389
cells and places at 36,483, and the derivative at 58,128 and 67,154 (run
signoff-11). On the outlines frozen for release 1.0 that is 55.3% and 55.7%
utilization, over the band of 52.5 to 53.5%.

Release 1.2 takes that area back in the RTL, and the block does what release
1.1 did (runs route-19 and route-20). The detector's arithmetic is narrower
(section Detector NCO and mixer) and it has two pipeline stages fewer, and
the NCO's sine table is written as a base and slope per 4 entries with a small
residual. The released block routes at 53.20% and the derivative at 52.90%.
The tables give each unit's area in um², synthesized and routed, for both
releases (``scripts/unit_area.py`` on the synthesized and routed netlists of
runs signoff-11 and signoff-12). A unit's routed area holds its scan flops,
the repair buffers that the walk from its registers reaches and the clock
buffers behind its gate; the rest of the tree is "clock tree and other".

The released block, ``yapok_fht``:

====================  =========  ==========  =========  ==========  =======
Unit                  1.1 synth  1.1 routed  1.2 synth  1.2 routed  Change 
====================  =========  ==========  =========  ==========  =======
detector              113,249    132,214     92,155     105,859     −26,355
decimator             100,469    118,048     101,387    118,734     +686
NCO and mixer         81,646     88,780      71,210     78,574      −10,206
scheduler             45,890     55,294      45,988     55,486      +192
register file         41,392     50,564      41,261     50,248      −316
framer                32,082     44,084      31,959     44,063      −21
parser                31,175     39,465      31,378     39,463      −2
register port         14,608     17,678      14,700     17,623      −55
pre-trigger           10,297     15,466      10,262     15,553      +87
clock tree and other  0          13,428      0          13,338      −90
gain tracker          5,302      6,398       5,200      6,258       −140
channel gates         36         6,343       36         5,690       −653
hop table             2,664      5,552       2,667      5,429       −123
input stage           2,553      3,776       2,553      4,072       +296
reset synchronizer    98         230         98         158         −72
all standard cells    481,460    597,320     450,855    560,548     −36,772
====================  =========  ==========  =========  ==========  =======

The derivative, ``yapok_fht_dual``, with both channels summed:

====================  =========  ==========  =========  ==========  =======
Unit                  1.1 synth  1.1 routed  1.2 synth  1.2 routed  Change 
====================  =========  ==========  =========  ==========  =======
detector              229,979    275,892     186,116    218,078     −57,814
decimator             203,356    238,287     202,892    238,374     +87
NCO and mixer         162,848    176,883     142,223    158,374     −18,509
scheduler             81,127     97,495      83,002     98,357      +862
register file         62,541     76,288      62,236     75,733      −555
framer                34,586     47,213      34,475     47,289      +76
parser                31,786     39,810      31,843     39,568      −242
pre-trigger           20,882     31,179      20,526     31,284      +105
register port         18,271     22,631      18,405     22,558      −73
clock tree and other  0          20,652      0          19,632      −1,020
channel gates         72         12,886      72         12,396      −490
gain tracker          10,619     12,837      10,380     12,534      −303
input stage           3,783      5,966       3,790      5,703       −263
hop table             2,743      5,293       2,767      4,975       −318
reset synchronizer    98         245         98         221         −24
all standard cells    862,693    1,063,554   798,826    985,076     −78,478
====================  =========  ==========  =========  ==========  =======

What the layout adds to the synthesized cells, in um²:

=========================  ========  ========  ==============  ==============
Added by the layout        base 1.1  base 1.2  derivative 1.1  derivative 1.2
=========================  ========  ========  ==============  ==============
scan flops (change)        68,416    64,952    115,915         109,568
repair buffers and other   30,173    26,967    53,675          45,841
removed synthesized cells  −20,862   −16,217   −42,967         −28,372
clock tree buffers         13,459    12,802    22,417          21,809
tie cells                  10,944    10,647    15,466          14,842
rebuilt logic              8,444     5,530     28,239          12,532
resized cells (change)     2,486     1,348     4,561           6,857
port buffers               1,450     1,468     1,546           1,553
hold and delay buffers     1,350     2,195     2,009           1,620
total                      115,860   109,693   200,861         186,250
=========================  ========  ========  ==============  ==============


Scan flops and the clock tree come with the flops, and the tie cells with
the flops that have no reset and the SRAMs' constant pins, one tie for each
SRAM pin. The repair buffers serve the kit's fanout limit of 8, slew and
timing.

Floorplan
---------

The outline is frozen. The core is (routed standard-cell area + macro area) /
0.53 at a width of 1.6 times the height, with a ring margin of about 20 um on
each side. The clean rebuild of the frozen RTL (run signoff-4) routed 556,297
um² of standard cells, 1.249 times the 445,485 um² that synthesis gives
(scan flops, the clock tree, hold and timing repair), beside 384,691 um² of
macros, so the core needs 1,775,449 um². Rounded up to whole sites and rows
that is 3,510 sites by 279 rows, a core of 1,684.80 x 1,054.62 um (1,776,824
um²). The ring margins are 42 sites (20.16 um) at the sides and 5 rows (18.90
um) at the ends, the nearest to 20 um that keep the core origin on the site,
row and track grids, so the die is 1,725.12 x 1,092.42 um (1,884,557 um²).
Utilization is counted as standard cells (no fill, decap or tap) plus macros
over the core area, on the routed layout, and must land within half a point
of 53%, which is 548,142 to 565,910 um² of standard cells. Tied SRAM pins
(BIST inputs, bit masks, a FIFO half's unused write port) share tie cells,
up to eight neighbouring pins of one macro a tie, since a tie for each of
them took about 7,300 um² in the base (run *route-22*).

=====================  ==========  ======================  ==========================
Macro                  Size (um)   Place                   Orientation
=====================  ==========  ======================  ==========================
pre-trigger bank 1     416.6 x     north edge, flush,      R0, pins face south
                       118.8       x about 450 to 867
pre-trigger bank 0     416.6 x     south edge, flush,      MX, pins face north
                       118.8       x about 450 to 867
FIFO high half         702.8 x     north edge, east end    R0, pins face south
                       137.0
FIFO low half          702.8 x     south edge, east end    MX, pins face north
                       137.0
hop table              784.5 x     120 um off the east     R0, pins face south
                       118.8       edge, y about 624 to
                                   742, x 780 to 1,565
=====================  ==========  ======================  ==========================

Positions are from the west and south core edges. Data flows from west to
east. The west third holds the input stage, the scheduler's hop decision and
strobe flops, and the NCO and mixer. The middle holds the decimator, the
detector and the pre-trigger control, between its two banks. The east third
holds the parser, the framer and the stream registers. The banks of the one
pair sit on opposite edges, so each is about half the core height (about 450
um) from the control between them, and the band between them is free of
macros.

The hop table sits near the east edge between the FIFO halves. Its
rows are rarely read by the scheduler, which captures them in a register at
the table's pins, and its writer is the context parser. The table's pins face
south, so the parser sits below it. The east edge is free only above and
below the table, and each stream's pins go where its logic is:

* Below the table, from the FIFO's low half upwards: the packet stream's low
  half (``pkt_data[31:0]``) beside the low FIFO half and its output register,
  then the context stream (``ctx_*``) beside the parser.
* Above the table: the packet stream's high half (``pkt_data[63:32]``) and its
  handshake (``pkt_valid``, ``pkt_last``, ``pkt_ready``) beside the FIFO's high
  half, whose word also carries the packet header that the framer's control
  decodes.

The table splits the free east edge in proportion to the pins on each side,
99 below and 35 above, which puts its south edge about 487 um above the FIFO's
low half. That takes most nets off the table's path, but not all: the FIFO
high half's write data and control, the header bits of its read data, the
packet handshake's fan-out to the low half and the scan chain still pass it,
about 65 nets by the data flow and 165 in the first placement of this
floorplan. Metal1 to Metal4 are closed over the table and Metal5 runs
across it, so these nets pass at its ends. The first layout of this floorplan
(run route-6) had the table flush with the edge and overflowed at both ends,
in the ring margin too, as route-1 had done with 545 tracks. Releases 1.0 to
1.2 then kept a 40 um channel free of cells east of the table. It held about
100 vertical tracks on Metal2 and Metal4 at the global router's reserves,
while about 105 nets crossed it, and release 1.2's global route left 330
tracks of overflow there (route-20). From release 1.3 the table stands 120 um
off the east edge, and that strip is standard-cell area, where the framer's
cells that serve both stretches sit. Below the table about 7 of the 20
upright tracks of a 7.2 um gcell column stay free between the cells, so the
strip's 16 columns carry the crossing nets beside their own wiring. The
global route then leaves 2 tracks (route-21), at the table's north-west
corner, where pre-trigger bank 1's pin nets climb round the table's west end,
and no signal channel runs between a macro and the core edge. The placer
keeps logic out of 40 um west of the table by a soft blockage, so the nets
can turn round the table's west end. Routing obstructions close the ring
margin on the layers that run along each edge, so no signal runs there, and
pins reach the core straight across it.

The free 450 um at the west end of the north edge carries the register port
pins, with the register port below them, and the same stretch of the south
edge carries the test pins. Macros abut or stand at least 40 um apart (the
banks stand 115 um from the FIFO halves, and bank 1 stands about 190 um above
the table, whose west end now lies under the bank's east end), none is rotated, so their Metal4 supply pins stay vertical. Every
macro keeps 10 um clear of cells around it for access to its pins. The macro
script snaps each macro down onto the row grid, so the north macros stand up
to 3.8 um below the core's north edge.

Timing budgets
--------------

========================  ==============  ==============  =========================
Path                      140 MHz         145.6 MHz       Note
========================  ==============  ==============  =========================
period                    7.143 ns        6.868 ns
setup uncertainty         0.214 ns        0.214 ns        kept absolute
front end, outside (65%)  4.643 ns        4.464 ns
front end, inside         2.286 ns        2.190 ns        less uncertainty
streams, inside (55%)     3.714 ns        3.563 ns
register port, inside     14.25 ns        14.25 ns        60% of 25 ns less 0.75
SRAM read, 1P banks       5.13 to 5.26    same            clock to data, slow
                          ns                              corner, from the kit's
                                                          Liberty
SRAM read, FIFO (2P)      5.25 to 5.39    same
                          ns
SRAM read, hop table      5.15 to 5.29    same
                          ns
========================  ==============  ==============  =========================

The read figures are the Liberty's first clock-slew column. At a leaf clock
slew of about 0.19 ns the FIFO read takes 5.32 to 5.46 ns, 5.73 ns with the 5%
derate, so the capture flop at the macro's pins has about 1.0 ns at 140 MHz
and 0.75 ns at 145.6 MHz before clock skew. The macros also need 0.50 to
1.05 ns of hold on address and data at the slow corner. The clock tree therefore taps every SRAM clock pin about
0.7 ns ahead of the flops around it, which adds that much to the read margin
and covers most of the hold. The address side has over 4 ns of setup slack to
pay for it. Every other register-to-register path is closed at 140 MHz with at
least 0.3 ns of setup slack, so that the 4% ECO touches few cells. The
layout's setup repairs aim at 0.35 ns, and the slack that cells have beyond
that is given back for area and power. The ECO rounds give none back, so
they change only what they repair.

Clock tree
----------

The ``core_clk`` tree is built from the west pin by the tree builder, in
leaf clusters of at most eight sinks (the kit's fanout limit). Three kinds of
sink are taken off the tree before it is built and hung on early taps after
it: every SRAM clock pin (each bank gate moves beside its bank's pin and is
tapped instead), and the 28 front-end port flops in groups of eight, which
lead the mean by 0.25 ns so that the port budget is met from a flop at the
pin. Each group is tried on the twelve tree nets whose arrival lies nearest
its target, and keeps the tap that measures nearest. The placement estimate
prices clock wires as heavy as signal wires, so a tap reads slow by about
0.075 ns a millimetre of its way (route-15), and that is taken off before
the taps are compared. The last stage of each tap is a ``sg13g2_buf_8``,
since it drives up to eight flops spread along 280 um of the west edge, where
a ``sg13g2_buf_4`` gave 152 ps of clock slew against the limit of 150 ps
(signoff-6).

The FIFO halves lie about 1.7 mm from the clock pin, and even a tap straight
from the pin reached them only about 0.4 ns ahead of their flops (route-5).
The tree's root therefore sits behind a chain of buffers, which holds every
flop back until a tap from the pin to the slowest SRAM leads it by 0.7 ns and
0.1 ns more, since routing takes some back. In route-16 that chain is four
buffers and 0.49 ns, and the flops' mean arrival is 1.89 ns at the slow
corner, with every SRAM clock pin 0.62 to 0.66 ns ahead of its flops.

The advance of an SRAM clock pin is measured against the flops that launch
into the macro and capture from it, and must lie between 0.55 and 0.85 ns at
the slow corner. The lower bound keeps the read margin and covers most of the
macros' input hold, and the upper bound keeps the address and data setup
that pays for it. The project's clock check (``flow/check_clocks.tcl``)
holds every SRAM clock pin, the port registers and the tree's skew to these
figures on the routed layout.

In shift the tester drives both clock pins and ``scan_en`` from one edge.
The ``reg_clk`` tree, which is small, sits behind a chain of buffers of its
own, built after the ``core_clk`` taps until its mean arrival matches
``core_clk``'s, so that the edge reaches both domains together. Without it
``scan_en``, which may change at ``reg_clk``'s arrival, missed hold at the
``core_clk`` flops by 0.42 ns (signoff-4), and padding its tree instead took
2,970 hold buffers once the ``core_clk`` root chain was in (route-6). In
function the two clocks are asynchronous, and the port budgets count from
each clock's own mean arrival, so the chain costs nothing there.

Power grid
----------

The grid has Metal1 rails under the rows, a ring on Metal5 and TopMetal1 in the
20 um margin, TopMetal1 straps across the core, and Metal5 straps over every
SRAM. The Metal5 straps are placed from each macro's own pin shapes, so that
they cross its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins wherever those
lie (``VDD!`` covers only the 39 um (47 um on the FIFOs) at the pin side).
``VDDARRAY!`` is joined to ``VDD``. The block's supply pins are its TopMetal1
straps, and the drop is judged with the supply fed where the chip's TopMetal2
straps will cross them. TopMetal2 stays empty. The limit is 3% of 1.08 V
(32 mV) per rail at the slow corner's supply, and a flat block takes all of
it, since the chip's own drop is budgeted above the block's pins.

RTL freeze
----------

The RTL is frozen at commit 07a8c9b. The first whole sign-off of the routed
layout (run signoff-1) called for no RTL change: its failures were in the
shift-mode constraints, the scan output gate, one missing crossing entry and
two layout repairs. From here on an RTL change needs a reason from a report, a
review or a failing test. The outline was frozen after the sizing
formula's factor of 1.3 landed at 51.6% utilization on the routed layout (run
signoff-4, a clean rebuild), because the routed standard cells came to 1.249
times the synthesized area. The frozen outline is sized from that routed
area, as the Floorplan section derives.

Later RTL changes each had such a reason. Release 1.1 replaced the detector
after design review finding F-1. Release 1.2 narrowed the detector's
arithmetic, removed two of its pipeline stages and wrote the NCO's sine table
in a smaller form, because release 1.1 routed over the utilization band on the
frozen outlines (run signoff-11). The ECO revision is built on the routed base
of each release, and its frozen netlist is that release's.

Steppings and spare cells
-------------------------

The all-layer base of the released block is stepping A0. A change of
function after tapeout is made as a metal-only stepping on A0's frozen routed
layout: the change is mapped onto the spare cells that A0 carries and onto the
tie cells of the revision code, and only metal and via shapes change. Every
cell keeps its master and place, so the base layers of A0 serve every later
metal stepping. The first is A1. Release 1.3 delivers three layouts of the
released block: A0 at 140 MHz (``yapok_fht``), A1 at 140 MHz on A0's base
layers (``yapok_fht_a1``), and the timing ECO at 145.6 MHz
(``yapok_fht_eco``), which is built on A0's routed layout with A0's netlist
frozen, so it reads 0xA0 and has no clamp. A timing ECO cannot change
``REVISION``. The RTL builds either stepping from one source:
the top's parameter ``STEPPING`` (0 for A0, 1 for A1) selects it, and it
defaults to 1 when ``YAPOK_STEPPING_A1`` is defined. Both steppings are built
and checked from every commit.

=========  ==========  =========================================================
Stepping   REVISION    Change
=========  ==========  =========================================================
A0         0xA0        all-layer base of release 1.3, ``FE_LATENCY`` as release 1.2
A1         0xA1        metal-only on A0: ``FE_LATENCY`` clamped on write
=========  ==========  =========================================================

``REVISION`` (global, 0x0034, read-only) returns the stepping code in bits
7:0. Each bit is the output of a tie cell of its own (``u_revision``), which
synthesis and layout keep as a cell and do not fold into the read
multiplexer. Beside each of them the layout places a tie cell of the other
polarity with its output open, so that a metal change can flip any bit by
moving one connection. A1 changes bit 0. The derivative is an all-layer design
of its own that carries A1's function, so it reads 0xA1, and ``CONFIG``
tells it apart by its channel count.

A1's change is the ``FE_LATENCY`` clamp of the section *Gain step*. The limit
stays a requirement on the front end in both steppings: its real latency must
be at or below 59 samples with one channel (27 with two, 11 with three). The
clamp does not make a longer front end work. With a real latency above the
limit, A1's detectors take each change at the limit, so the blocks between
the limit and the real latency after every gain change are normalized with
the wrong attenuation, and the next reference can be off by the step (a
factor of 4 in power). What A1 adds is that software sees the stored limit on
a read, where A0 stores any value without a trace. The
reset value is 16, or the limit where that is lower (three channels).

On a write, the 8-bit value *w* is compared with the limit *L* (59 with one
channel) and *L* is stored when *w* > *L*. With one channel that is
*w* ≥ 60, which is ``w[7] | w[6] | (w[5] & w[4] & w[3] & w[2])``. In gates, on
the register's existing input: *c* is the write enable (``fe_latency_write``,
a net that synthesis keeps by name) AND that compare, and each register bit
takes its old input OR *c* where *L* has a one, and its old input AND NOT *c*
where *L* has a zero. Bit 4 is held inverted in the flop (its reset value is
1), so its input takes the AND. As a netlist:

=============  ============================  ==================================
Net            Gate                          Meaning
=============  ============================  ==================================
*a*, *b*       NAND2(w5, w4), NAND2(w3, w2)
*nx*           OR2(*a*, *b*)                 not (w5 & w4 & w3 & w2)
*y*            NOR2(w7, w6)
*gt*           NAND2(*y*, *nx*)              *w* ≥ 60
*c*, *nc*      AND2(en, *gt*), NAND2(en,     clamp now, and its complement
               *gt*)
bits 0, 1,     OR2(old input, *c*)           ones of 59
3, 5
bits 2, 6, 7,  AND2(old input, *nc*)         zeros of 59, and bit 4 inverted
4
=============  ============================  ==================================

That is four NAND2, one NOR2, five OR2 and five AND2 cells, and the flip of
revision bit 0. A1 is built only as a script on A0's routed layout. Its
netlist is proved equal to the RTL with ``STEPPING`` = 1, and its sign-off
holds every cell of A0 (masters, places and fill) and A0's ports, pins,
outline and clock tree unchanged.

Spare cells
~~~~~~~~~~~

A late fix of this block is almost always one of these: a compare of a
register field with a constant, a multiplexer or a forced value on a
register's input, an inverted condition, a gated enable, an equality of two
fields, one more state bit, or a new constant. The spare group below covers
one such fix on a field of one or two bits. A wider field takes more groups:
an 8-bit forced value needs 8 AND2 or OR2 (4 a group), an 8-bit equality 8
XOR2 (1 a group), and the clamp above, which is a compare and a forced value
on 8 bits, takes the cells of three groups.

=============  =====  ==========  ==============================================
Cell           Count  Area (um²)  Serves
=============  =====  ==========  ==============================================
``inv_1``      2      10.89       inverted condition
``nand2_1``    2      14.52       compare with a constant, gated enable
``nor2_1``     2      14.52       compare with a constant
``and2_1``     2      18.14       gated enable, forced 0
``or2_1``      2      18.14       forced 1
``mux2_1``     1      18.14       multiplexer on a register's input
``xor2_1``     1      14.52       equality of two fields
``a21oi_1``    1      9.07        enable and condition in one cell
``o21ai_1``    1      9.07        enable and condition in one cell
``sdfrbpq_1``  1      63.50       one more state bit, a scan flop
``tiehi``      1      7.26        new constant 1
``tielo``      1      7.26        new constant 0
``tielo``      5      36.29       hold the group's 34 spare inputs, at most 8
                                  each (the library's fanout limit)
=============  =====  ==========  ==============================================

A group is 22 cells and 241.33 um². The released block carries 16 groups, one
at each point of a 4 x 4 grid over the core (the centres of sixteen equal
tiles), each moved to the nearest place in rows free of macros and their
keep-out. With tiles of 421 x 264 um, no point of a tile lies more than 342
um (Manhattan, 249 um straight) from its grid point, which bounds the distance
from any point of the standard-cell area to the nearest spare of each type. A
group moved off a macro adds the distance it moved. On the routed base the
largest distance from any row point to the nearest spare of a type is 342
(OR2) to 364 um (XOR2) Manhattan, 248 to 266 um straight (run route-21). A gate put into a path adds two such legs, up to
about 0.3 ns of wire, so a fix is timed on its own layout: A1's sign-off
times the rewired layout. The path it changes, the ``FE_LATENCY`` write from
the register port's held data, is a crossing under the 6.8 ns bound, and on
release 1.4's first layout A1's OR2 spare with its wires took 1.2 ns of it
and missed by 0.092 ns (run *route-22*). The flow therefore holds that path
to 5.3 ns, which leaves 1.5 ns for gates and wire of a metal change; the
sign-off modes keep the 6.8 ns bound. The 16
groups take 3,861 um², and the 8 tie cells beside the revision code 58 um²,
0.22% of the core. Release 1.2's base routed at 53.20%, so the spares would
land it at about 53.42%, inside the band of 52.5 to 53.5%; with the hop
table's new place it routes at 53.35% (route-21). The derivative carries the
same group on a 5 x 4 grid of its larger core (tiles of 422 x 329 um, at most
376 um Manhattan from a grid point), 20 groups and 4,827 um², 0.17% of its
core.

Every spare input is tied to one of its group's holding ``tielo`` cells, and
every spare output is left open. The spares are created after the first
global placement, once the scan chains are stitched, so the spare flop is on
no chain, and its clock pin is tied, so it is not in the clock tree. A fix
that uses it connects its clock to a leaf of the tree and its scan pins into
a chain in metal, and must keep the leaf's fanout within 8. Until then it is
the one flop of the block outside the scan chains, and it holds no state.
Every spare except the flop is marked so that repair does not remove or
resize it (the tree builder stops on a marked flop), and the timing ECO at
145.6 MHz may not touch a spare either. The spares are named ``spare_G_TYPE_N`` (group
*G*, cell type, index), and the revision code's partners
``spare_revision_B`` (bit *B*).

Power at the workload
---------------------

Power is judged at the workload run of the testbench (``+test=workload``), at
140 MHz and the typical corner, with the activity of the final netlist.
Release 1.3 took 52.7 mW in the released block and 94.2 mW in the derivative
(run *signoff-13*). The specification's goals are 42.0 mW and 75.0 mW, at
least 20% less, with the function, the testbench and its cases unchanged.
``scripts/unit_power.py`` splits a sign-off's power by unit and by group from
its instance report. Registers count their internal power, the clock network
its buffers and gates, and the SRAMs their own. For the released block:

======================  =====  =========  =============  =======  ====  =========
Unit                    Flops  Registers  Combinational  Clock    SRAM  Total
                               (mW)       (mW)           network        (mW)
======================  =====  =========  =============  =======  ====  =========
decimator               1,097  8.99       2.68                          11.67
detector                665    5.66       3.50                          9.15
NCO and mixer           396    3.91       3.89                          7.80
register file           558    3.30       0.00                          3.30
scheduler               488    2.80       0.04                          2.83
context parser          434    2.50       0.00                          2.50
framer                  419    2.20       0.09                    0.10  2.38
pre-trigger             152    0.83       0.03           0.01     0.13  1.00
input stage             52     0.57       0.07                          0.63
gain tracker            65     0.40       0.02                          0.42
register port           130    0.35       0.00                          0.35
clock tree                                               10.67          10.67
other                   18     0.01                                     0.02
total                   4,474  31.52      10.31          10.69    0.22  52.74
======================  =====  =========  =============  =======  ====  =========

The 18 other flops are the reset synchronizer and the 16 spare flops. The
derivative, by the same script on its signoff-13 run:

======================  =====  =========  =============  =======  ====  =========
Unit                    Flops  Registers  Combinational  Clock    SRAM  Total
                               (mW)       (mW)           network        (mW)
======================  =====  =========  =============  =======  ====  =========
decimators (2)          2,194  17.48      5.26                          22.73
detectors (2)           1,350  11.23      7.38                          18.62
NCOs and mixers (2)     792    7.56       7.42                          14.99
register file           838    4.97       0.00                          4.97
scheduler               815    4.67       0.09                          4.76
framer                  428    2.32       0.18                    0.29  2.80
context parser          433    2.51       0.00                          2.51
pre-trigger (2)         304    1.64       0.08           0.02     0.26  1.97
input stage             77     0.81       0.07                          0.88
gain trackers (2)       130    0.81       0.04                          0.85
register port           130    0.35       0.00                          0.35
clock tree                                               18.71          18.71
other                   22     0.01                      0.02           0.03
total                   7,513  54.37      20.53          18.74    0.55  94.18
======================  =====  =========  =============  =======  ====  =========

In both cells two thirds of the power is the registers' clock pins and the
tree that drives them. A register that holds its value still takes about 5.9 µW of
internal power at 140 MHz (the register file's 3.30 mW over 558 flops, whose
data seldom change), and its share of the tree about 2.4 µW more (10.67 mW
over 4,373 clock pins). Until release 1.3 only the channel gate and the bank
gates stopped any of it.

Load gates
~~~~~~~~~~

Release 1.4 puts a clock gate in front of each group of registers that loads
on a stated condition and holds otherwise. Each gate is a ``clock_gate``
wrapper named ``u_GROUP_gate`` and enabled by a signal ``GROUP_load``, the OR
of every condition on which a register of the group is assigned. The
registers keep their own conditions as written, so a gate that is open too
often costs power and never function, and a gate that is closed on a cycle
when a register must load is a fault. ``make load-gate-proof`` synthesizes
each unit that has load gates on its own, with the level's parameters, and
proves that netlist, with its gates and their enables, equal to a copy of the
unit's RTL in which every load gate's enable is tied to 1. Both start from a
reset, and every input of the unit is free, so the proof covers more than the
block can do. It reads each gate as the enable of its flops, so a gate that
is closed on a cycle when one of its registers would load makes the two
differ. The fault check ``make load-gate-fault`` shows it: the decimator's
odd-line gate made to close after phase 6, one cycle before the line's last
load, ends the proof in a difference. The channel gate and the bank gates
switch function, not power, and are not held open in that proof.

The open share is the share of workload cycles with the enable high, counted
in a simulation of the workload. The estimate of each saving is the gated
flops times (1 − open share) times 8.3 µW, the register's and its tree's
share above. It leaves out the data and combinational power that stays, and
the gate's own.

==================  =====================  ========================================  ======  ======  =========
Unit                Gate                   Opens on                                  Flops   Open    Estimate
                                                                                                     (mW)
==================  =====================  ========================================  ======  ======  =========
register file       ``u_config_gate``      a register access, or reset               170     0.09%   1.41
register file       ``u_counter_gate``     an event pulse or a clear, or reset       224     0.11%   1.86
register file       ``u_capture_gate``     an access done or a debug capture, or     80      0.09%   0.66
                                           reset
scheduler           ``u_queue_gate``       a publish                                 40      0.01%   0.33
scheduler           ``u_list_gate``        a due hop, a publish, an open or a        38      0.09%   0.32
                                           matured list slot, or reset
scheduler           ``u_entry_gate``       a table row captured for the channel      128     0.10%   1.06
scheduler           ``u_hop_gate``         a due hop, the cycle after a hop, or      96      0.10%   0.80
                                           reset
context parser      ``u_parse_gate``       a registered beat, or reset               70      0.13%   0.58
context parser      ``u_buffer_gate``      a row pushed into the write buffer        288     0.10%   2.39
framer              ``u_frame_gate``       a packet in progress, a waiting           95      11.7%   0.70
                                           capture or a FIFO write, or reset
framer              ``u_drain_gate``       a FIFO read, or reset                     19      11.5%   0.14
framer              ``u_queue_gate``       a word moved toward the output            132     5.8%    1.03
framer              ``u_output_gate``      a word waiting or held for the output,    66      5.8%    0.52
                                           or reset
decimator           ``u_odd_line_gate``    output phases 6 and 7, or a flush         180     25.0%   1.12
decimator           ``u_even_line_gate``   output phases 2 and 3, or a flush         108     25.0%   0.67
decimator           ``u_output_gate``      output phases 7 and 0                     48      25.0%   0.30
decimator           ``u_epoch_gate``       a hop, or an output group emitted         97      0.1%    0.80
detector            ``u_power_gate``       the second cycle of a block               79      50.0%   0.33
detector            ``u_reference_gate``   the first cycle of a block, or the        49      50.1%   0.20
                                           search's start and end
detector            ``u_edge_gate``        a hop, a search or an estimate in         54      2.3%    0.44
                                           progress
==================  =====================  ========================================  ======  ======  =========

That is 20 load gates and 2,061 flops in the released block, an estimated
15.7 mW, which would bring it to about 37 mW. The derivative has the
scheduler's list, entry and hop gates and the decimator's and detector's
gates once per channel, 30 load gates and about 2,940 flops, an estimated
21.7 mW, to about 72.5 mW, 2.5 mW under its goal before the gates' own power.
The open shares come from the released block's workload and were the same
for both channels of the derivative. The estimate takes a gated flop's share
of the whole tree, while a gate stops only the buffers below it, so the
measured saving can be smaller.

Each group's enable is built from register outputs through a few levels of
logic (a decode of the output phase or a block count, an OR of a few pulses).
None is built from the hop decision, from an SRAM read or from a wide sum. The
scheduler's gates take the AND of two registers, the due flag and the
compare-valid flag. A hop fires in a cycle only when both are set (the fire
term is the due flag AND an eligibility term that contains the compare-valid
flag), so the AND is high in every cycle in which a hop fires and the hop
registers load, and the gates stay off the hop strobe's own path. The parser's
write buffer gates only its row data and row addresses, which load on a push
alone; its pointers and count change when a row drains into the table and
stay on the free-running clock.

"Or reset" is a one-bit register per unit that is set by the unit's reset and
cleared at the first clock after it, so that the gate is open in the cycle
that leaves reset. A reset that is low from power-up has no falling edge, and
a simulator applies an asynchronous reset behind a closed gate only at a
clock edge, which left such registers unknown in the testbench. The channel
gate is held open in reset for the same reason.

What stays on the free-running clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers that load on most cycles stay ungated, since a gate would be open
on those cycles anyway and adds its own power. These are the NCO phase
accumulators and the mixer pipeline (every cycle), the decimator's first two
half-rate stages and the shared I and Q adder's histories (every cycle, since
I and Q take turns), the detector's mixer and triangle filter (every cycle),
the input stage and its port registers, the epoch counters, the scheduler's
hop decision, strobe and lane registers (the path of the 4-cycle latency), the
stream handshake and bank-state levels of the framer and the parser's beat
registers at the pins, and the registers that take an SRAM output on every
cycle (the hop table's capture and debug registers, the FIFO read data). The
register port on ``reg_clk`` keeps its 130 flops ungated (0.35 mW), and so do
``FE_LATENCY`` and its clamp, which stepping A1 changes in metal. About 2,400
flops stay on the free-running clock in the released block.

Several of these could be gated if their load condition were narrowed, such
as the SRAM capture registers (128 flops, loading only after a read) and the
decimator's last sums (67 flops, read at two phases of eight). That changes
what the registers hold on the cycles where nothing reads them, which the
proof above would no longer cover, so release 1.4 leaves them as they are.

Gates in the tree and in test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each load gate is a sink of the ``core_clk`` tree like a flop, and the tree
builder gives it a subtree of its own behind it, in leaf clusters of at most
eight. The decimator's and detector's gates sit behind the channel gate. The
builder balances gated and free branches, so a gate's clock pin arrives
earlier than its flops' by about the depth of its subtree, one or two buffer
levels, and its enable has that much less time than a path between flops. At
the slow corner the enables, a register and a few gates each, need about 1 ns
of the cycle. The flow's final timing report gives the worst enable slack of
every gate (``gate enables``), and the enables are register paths under the
0.3 ns floor of the timing plan.

Every load gate takes ``test_mode`` on the cell's test enable, as the channel
and bank gates do, so in ``test_mode`` and in scan shift every gate passes the
clock and every flop shifts and captures on every edge. Scan capture therefore
never sees a gate closed. Behind a load gate the register's own hold
multiplexer stays, so a capture cycle loads what the RTL computes. The price
is that no scan pattern observes a gate's enable: a stuck enable is found by
function, not by scan.

Release 1.3 was not taped out, so release 1.4's base with its load gates
replaces it as stepping A0 with the same code 0xA0, stepping A1 is the same
metal change built on release 1.4's base, and the timing ECO at 145.6 MHz is
built on release 1.4's base too. ``FE_LATENCY``, which A1 changes, stays on
the free-running clock.

A gated register that software reads (the configuration, the counters,
``LAST_TRIM`` and ``LAST_ESTIMATE``) needs no clock to be read, and a register
write reaches its group because the configuration gate opens on every access
that the port delivers, before the address is decoded. The register port's
crossing delivers an access as a one-cycle ``access_valid`` in ``core_clk``,
so the write lands on the edge after the gate opened.

Two-carrier derivative
----------------------

The derivative ``yapok_fht_dual`` is the same RTL at ``CHANNELS`` = 2, for a
digitizer that must follow two hopped carriers. Its top
(``rtl/yapok_fht_dual.sv``) only instantiates ``yapok_fht`` with two channels
as ``u_core``, so every instance name in its netlist starts with ``u_core.``.
``LIST_SIZE`` is 64 and the block has seven SRAMs: the hop table, two
pre-trigger pairs and the two FIFO halves. Everything in the sections above
holds for it, except where this section says otherwise. It has its own
outline, floorplan, clock tree and grid, built by the same scripts, which read
the channel count from the design. The released block stays as it is.

What only two channels use is the framer's round robin between two channels'
captures, the shared gain step when both detectors ask for a change, both
channels' lists in the shared hop table, and two channel gates and two
pre-trigger pairs. The review of this section found that one channel's gain
changes could disturb the other's detector, and the two rules for a shared
gain in the section Gain step were added for it. They are switched on by the
channel count, so the released block's logic is unchanged.

Size
~~~~

The first synthesis of the derivative (run *dual-synth-1*) gave 51,560 cells,
7,719 of them flops, and 787,644 um² of standard cells beside 483,668 um² of
macros. With the two shared-gain rules that its review added, it gives 51,640
cells, 7,763 flops and 791,978 um². The released block synthesizes to 28,205
cells and 445,484 um². The second channel adds about 23,400 cells, most of them
in the channel itself (the decimator's 1,097 flops and the detector's 795), and
the scheduler, the parser, the framer and the register file grow by their
per-channel state. The unit counts of the synthesized and the placed netlist
are in the run record *dual-synth-1*.

Ports
~~~~~

The derivative adds one port bit, ``fe_hop_strobe[1]``, on the west edge with
the other front-end pins, so the west edge carries 31 pins. Every other port is
as in the released block. The register map has the channel block of channel 1
at 0x0140, and ``CONFIG`` reads 2 channels and a list size of 64.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline follows the released block's rule: (routed standard-cell area +
macro area) / 0.53, at a width of 1.6 times the height, with the same ring
margins. The first pass took the released block's ratio of routed to
synthesized standard-cell area, 1.249, and planned 983,767 um² of routed
cells and a core of 4,386 sites by 348 rows (2,105.28 x 1,315.44 um). On it
the derivative with its final RTL (run *dual-route-2*) routed 988,084 um² of
standard cells, 1.248 times its synthesized area, so the core needs
(988,084 + 483,668) / 0.53 = 2,776,891 um². The outline was sized once from
that and frozen at 4,398 sites by 348 rows: a core of 2,111.04 x 1,315.44 um
(1.60:1, 2,776,946 um²) and a die of 2,151.36 x 1,353.24 um (2,911,306 um²).
The utilization must land within half a point of 53%, which is 974,229 to
1,001,998 um² of standard cells.

Data flows from west to east as in the released block, with one channel band
on each half of the core. The west third holds the input stage, the
scheduler's hop decision and strobe flops, and both NCO and mixer blocks
(channel 1 north, channel 0 south). The middle holds each channel's decimator,
detector and pre-trigger control beside its pair of banks. The east third
holds the parser, the framer and the stream registers.

=====================  ==========  ========================  ==========================
Macro                  Size (um)   Place                     Orientation
=====================  ==========  ========================  ==========================
channel 1 banks 0, 1   2 x 416.6   north edge, flush,        R0, pins face south
                       x 118.8     abutted, x 450 to 1,283
channel 0 banks 0, 1   2 x 416.6   south edge, flush,        MX, pins face north
                       x 118.8     abutted, x 450 to 1,283
FIFO high half         702.8 x     north edge, east end,     R0, pins face south
                       137.0       x 1,408 to 2,111
FIFO low half          702.8 x     south edge, east end,     MX, pins face north
                       137.0       x 1,408 to 2,111
hop table              784.5 x     210 um off the east       R0, pins face south
                       118.8       edge, x 1,117 to 1,901
=====================  ==========  ========================  ==========================

The banks of a pair abut, since both are written by the same pre-trigger
control and read by the framer through the same multiplexer, and each pair
stands 125 um from its FIFO half. The hop table keeps the released block's
place between the FIFO halves, with the free east edge split in proportion
to the stream pins above and below it (35 and 99), which puts its south edge
about 816 um above the core's south edge. With two channels the scheduler
sits at the table's height west of it and draws the context parser, which
writes the table from below, partly above the table, so about twice as many
nets pass the table's east end. The first layout on the frozen outline with a
40 um channel left 1,042 tracks of global-route overflow there, and 80 um
left 80 (run record *dual-route-1*). Releases 1.0 to 1.2 kept that 80 um
channel free of cells, and with release 1.3's spares it left 38 tracks, with
about 205 nets crossing. The table therefore stands 210 um off the east edge
(29 gcell columns at about 7 free tracks each), and the strip is
standard-cell area as in the released block. The global route then leaves 4
tracks (dual-route-8). The 40 um west of the table is kept free of logic by a
soft blockage, the ring margin is closed to signal wires, and the register port and test pins take the free 450 um at the west
ends of the north and south edges, as in the released block.

Clock tree, gates and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has six function gates, one per channel and one per bank,
and 30 load gates (section *Power at the workload*). Nine
SRAM clock pins or bank gates hang on early taps (four bank gates, the hop
table and both ports of each FIFO half), and the 29 front-end port flops are
tapped in groups of eight, as in the released block. The root delay chain is
sized again from the derivative's own trial taps, since its FIFO halves lie
about 2.1 mm from the clock pin.

There are eight scan chains, as in the released block. Chains 0 to 6 split
the ``core_clk`` flops into stripes of equal length, about 1,100 flops each,
and chain 7 holds the ``reg_clk`` domain alone.

Timing risks
~~~~~~~~~~~~

* Front end: the 24 sample bits are registered at the west pins and copied
  into one register per channel, so within the 35% of the cycle left inside,
  each bit reaches two copy flops, one at each channel's mixer. The eight
  multipliers (four per channel) are fed from those copies in the next cycle.
* Hop strobe: each strobe flop at the west pins is fed from its own channel's
  compare in the scheduler, and the gain-step flops from the scheduler's
  gain register, which holds the largest counted request of the channels that
  are active after the hop (section Gain step).
* SRAM reads: four bank strips and two FIFO halves close Metal1 to Metal4, and
  the framer's read multiplexer now draws from four banks. The early taps
  and the capture flop at each macro's pins keep the reads as in the released
  block.

Power
~~~~~

The grid is the released block's, laid over the derivative's outline, and the
feed points are taken from its own TopMetal1 straps where the chip's TopMetal2
straps will cross them. Static drop must stay within 3% per rail.

Faster speed grade
------------------

The grade ``yapok_fht_fast`` is the one-channel block for a digitizer whose
ADC runs at 320 MS/s, so ``core_clk`` runs at 160 MHz (6.25 ns). It is the top
``yapok_fht`` with stepping A1's function, built from its own design file
(``design_fast.json``) with the defines ``YAPOK_STEPPING_A1`` and
``YAPOK_GRADE_FAST``, and laid out on all layers in a folder of its own
(``build/yapok_fht_fast``). Its targets are the specification's limits for
the grade (``signoff/yapok_fht_fast.limits.toml``). Everything in the
sections above holds for it, except where this section says otherwise. A
channel still takes 8 cycles a sample (20 MS/s at 160 MHz), the hop latency
stays within 4 cycles, and the register port (40 MHz) and scan shift (25 MHz)
keep their clocks. The detector works in samples, so a frequency plan given
as fractions of the sample rate behaves as in the sections above, and the
accuracy figures of the model's sweep hold in samples.

``REVISION`` reads 0xA1, as in stepping A1 and the derivative. The code names
the function's stepping, which the testbench and the software read, and the
chip tells its grades apart by its own identification. A metal change on the
grade that changes its function would be a new stepping with a code of its
own, which the testbench would then expect.

Released levels
~~~~~~~~~~~~~~~

In release 1.5 A0, the ECO revision, A1 and the derivative kept release
1.4's synthesized netlists, layout netlists and routed DEFs byte for byte,
so that A1's spares, the ECO's count of changed instances and the delivered
masks stayed valid (``make released-check`` against
``runs/release-1.4.sha256``, which passes at release 1.5's commit). Releases
1.6 and 1.7 mend faults in the RTL that every level shares, so every level is
laid out again, A1 is built again as a metal-only change on the new A0, and
the ECO round runs again on that A0. An RTL change for the grade's timing alone
is still made under ``YAPOK_GRADE_FAST`` in the one RTL, and is tested and
proved like the rest. The constraints read the grade from ``SPEED_GRADE``
and give the other levels their own values.

Budgets at 160 MHz
~~~~~~~~~~~~~~~~~~

The specification's shares of the period give these budgets. Setup
uncertainty is 3% of the grade's own period, as the grade's limits give it
(the ECO revision keeps the first stepping's 0.214 ns, which its own limits
carry), and every crossing and reset input keeps a bound of 6.2 ns, under one
period.

========================  ==============  ==============  =========================
Path                      140 MHz         160 MHz         Note
========================  ==============  ==============  =========================
period                    7.143 ns        6.25 ns
setup uncertainty         0.214 ns        0.1875 ns       3% of the period
front end, outside (65%)  4.643 ns        4.063 ns
front end, inside         2.286 ns        2.0 ns          less uncertainty
streams, outside (45%)    3.214 ns        2.813 ns
streams, inside           3.714 ns        3.25 ns         less uncertainty
register port, inside     14.25 ns        14.25 ns        60% of 25 ns less 0.75
crossing bound            6.8 ns          6.2 ns          one period or less
power at the workload     42.0 mW         48.0 mW         scaled by the clock
========================  ==============  ==============  =========================

Release 1.4's worst path arrives about 6.27 ns after its clock at the slow
corner (signoff-14: +0.663 ns at 140 MHz), against 6.06 ns at 160 MHz, so
every path within about 0.2 ns of the worst must gain. The SRAM reads lose
0.87 ns of their 140 MHz margin. Counted with the capture flop's setup and
the first slew column of the Liberty, the FIFO read keeps 0.16 ns and the
pre-trigger read 0.29 ns before the clock advance at the macros, and 0.86 to
0.99 ns with an advance of 0.7 ns. At the bottom of the advance window (0.55
ns) and with the 5% derate on the unshared clock paths (about 0.15 ns) that
is still 0.56 to 0.69 ns. The tree therefore keeps the full advance, and the
address and data side, with over 4 ns of slack at 140 MHz, pays for it. The
macros' only clock limit in the Liberty is a pulse width of 0.4 ns, against
3.125 ns for each half of the period. The phase accumulator's one-cycle loop
needs about 2.9 ns.

The fixes go in this order: floorplan and tree first, then RTL retiming under
the grade's define only where a 160 MHz report shows logic depth that layout
can't remove. The trial of release 1.4's RTL at 160 MHz and the fixes it led
to are in the run record *fast-1*.

RTL under the grade's define
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial's only failing register paths end at the detector's fall
register. The fall of block *k* is P(*k* − 1) − I² − Q², loaded in the
block's second cycle, where Q² comes straight from the 16 x 16 square of
``scaled``. That is a multiplier followed by a three-operand subtraction,
about 5.5 ns of logic in 27 cells, which no placement shortens. The grade
keeps power − ``square_first`` in a register of its own (``fall_first``), so
that one two-operand subtraction follows the square. It is loaded at every
edge of the detector's clock with the value that the difference takes at
that edge: power − square in a first cycle, where power holds and
``square_first`` takes the square, and the old ``square_first`` in a second
cycle, where power takes ``square_first`` + square. After every edge it
equals power − ``square_first``, however the channel gate stops and restarts
the clock, so the fall and everything after it are unchanged, cycle for
cycle. The first-cycle path (the square, a subtraction and a multiplexer) is
the same depth as the new fall path. The change costs 32 scan flops loaded in
every cycle and a 32-bit subtractor and multiplexer, about 2,000 um² and 0.3
mW. ``make fall-proof`` proves the equality.

The flow also gives ``test_mode`` no input delay in the grade. It is held in
both modes, so no sign-off mode times it, but the flow times it so that both
sides of the test multiplexers are repaired, and at the grade's 6.2 ns
crossing bound its way from the south edge to the register port's flops
missed by 0.6 ns behind 13 large buffers (fast-1). The ``FE_LATENCY`` write
path keeps only the 6.2 ns bound: the 5.3 ns flow bound of the base leaves
room for stepping A1's clamp in spare gates, which the grade has in its RTL.

Clock tree
~~~~~~~~~~

Release 1.4's ``core_clk`` tree has 793 buffers and 23 gates for 4,377
clock pins, 6 to 12 cells from the pin to a sink, and a mean insertion of
1.83 ns at the slow corner (route-22). Leaf clusters stay at most eight sinks,
the kit's fanout limit, so at least five levels lie above the flops (8^4 is
under 4,400). The insertion is set by the SRAMs, not by the levels: the
FIFO taps leave the pin and arrive at about 1.2 ns, and the root chain holds
every flop back until the taps lead by 0.55 to 0.85 ns. A tree with fewer
levels would only lengthen the root chain. The 5% derate on the clock paths
that launch and capture do not share then returns about 0.015 to 0.03 ns a
level, too little to count on, and no failing path in the trial depended on
the tree. The grade therefore keeps the base's tree rules. A trial with
clock buffers up to 400 um apart (run tree-1, in the record *fast-1*) gave
more buffers and deeper paths, and was dropped. The load, channel and bank gates stay beside
their flops, every SRAM clock pin keeps its early tap, and the project's
clock check reports each macro's advance at both corners. The tree's gates,
buffers, levels, insertion and spread at both corners, clock-pin slew and
the clock network's power are in *signoff-15* against route-22.

Floorplan
~~~~~~~~~

The grade routed at 54.0% of the base's core (fast-2), over the band of 52.5
to 53.5%, since synthesis at 6.25 ns and the repair at 160 MHz add about
11,300 um² of standard cells. Its outline is therefore derived like the
base's, from its routed area at 53% and 1.6:1. With release 1.6's RTL it
routed at 53.53% on the first such outline (run fix-1), so the outline was
derived again from that area: (584,373 + 384,691) um² / 0.53 = 1,828,423
um², rounded up to 3,561 sites by 283 rows, a core of 1,709.28 x 1,069.74 um
and, with the base's ring margins, a die of 1,749.60 x 1,107.54 um
(1,937,752 um²). For a routed utilization of 52.5 to 53.5% the standard
cells must then take 575,264 to 593,549 um².

Every pin keeps the base's edge and order. The ring margins are the base's,
so each pin keeps its place from the die's south and west edges, and the
packet pins above the hop table keep theirs from the north edge, beside the
FIFO's high half. ``make handoff`` compares the grade's LEF with the base's
pin plan by edge and order. The footprint is 24.5 um wider and 15.1 um taller
than the base's, so the chip reserves the grade's outline where it may take
either grade. The grid is laid by the same script over the new outline, and
its feed points are taken from its own straps. The Metal5 straps over the
SRAMs follow the macros.

The base's global route leaves 8 tracks of overflow over pre-trigger bank
1's north-west corner (route-22), where about 50 register port input nets and
their port buffers come down from the north edge. The register port's pins
end 450 um from the core's west edge, where the bank starts, so those nets
have no room beside the bank. In the grade both banks start 50 um further
east, so the pins' nets come down clear of the bank, and the banks still
stand 85 um from the FIFO halves on the wider core. The bank's pin edge then
lies 136 um over the hop table's west end instead of 87 um, next to the
table's north-west corner, where nets turn round the table's end; the
overflow there is reported with the rest.
