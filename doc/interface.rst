Yapok-FHT interface
===================

This document gives what is seen at the block's ports and registers, fully
enough to build a testbench from. The arithmetic and the timing rules that it
names are in the *Yapok-FHT design plan*. In the released block
``yapok_fht`` ``CHANNELS`` is 1 and ``LIST_SIZE`` is 128, and in the
two-carrier derivative ``yapok_fht_dual`` they are 2 and 64. Register bits and
blocks of channels at or above ``CHANNELS`` read 0 and ignore writes.

Ports
-----

Every port is registered at its pin, and no input reaches an output without a
register.

=====================  =====  =====  ==========  =================================================
Port                   Dir    Width  Clock       Use
=====================  =====  =====  ==========  =================================================
``core_clk``           in     1                  core clock, 140 MHz (160 MHz in the fast grade)
``core_rst_n``         in     1      async       core reset, active low
``fe_sample``          in     24     core_clk    two IF samples, lane 0 in bits 11:0
``fe_hop_strobe``      out    CH     core_clk    one-cycle pulse per hop of channel *ch*
``fe_gain_step``       out    3      core_clk    front-end attenuation, 6 dB steps
``ctx_data``           in     64     core_clk    context stream data
``ctx_valid``          in     1      core_clk    context stream valid
``ctx_last``           in     1      core_clk    last beat of a context packet
``ctx_ready``          out    1      core_clk    context stream ready
``pkt_data``           out    64     core_clk    packet stream data
``pkt_valid``          out    1      core_clk    packet stream valid
``pkt_last``           out    1      core_clk    last beat of a data packet
``pkt_ready``          in     1      core_clk    packet stream ready
``reg_clk``            in     1                  register clock, 40 MHz, asynchronous
``reg_rst_n``          in     1      async       register port reset, active low
``reg_req``            in     1      reg_clk     request level
``reg_we``             in     1      reg_clk     1 for a write
``reg_addr``           in     16     reg_clk     byte address
``reg_wdata``          in     32     reg_clk     write data
``reg_ack``            out    1      reg_clk     acknowledge level
``reg_rdata``          out    32     reg_clk     read data, valid while ``reg_ack`` is high
``scan_en``            in     1      shift       scan enable
``test_mode``          in     1      static      test mode (clock gates open, resets from pins)
``scan_in``            in     8      shift       scan chain inputs
``scan_out``           out    8      shift       scan chain outputs, 0 while ``test_mode`` is low
=====================  =====  =====  ==========  =================================================

Front end
---------

``fe_sample`` is captured at every rising edge of ``core_clk``. The pair
numbering and the hop strobe timing are in the plan (*Sample numbering*, *Hop
latency*): the strobe of a hop on pair *p* rises after the edge that captures
pair *p* + 2. ``fe_gain_step`` changes only after the same edge as a strobe.
The front end applies a new attenuation to samples from 2 *p* +
``FE_LATENCY`` on, and the bench's stimulus must do the same.

``FE_LATENCY`` must not exceed the limit for the channel count: 59 samples
with one channel, 27 with two and 11 with three. In stepping A0 a write stores
bits 7:0 as written, and above the limit a detector can lose a gain change. In
stepping A1 and in the derivative of release 1.3, a write whose bits 7:0
exceed the limit stores the limit, so a read returns the value that the
detectors use, and software can compare it with what it wrote. A write at or
below the limit stores the value in both steppings. ``REVISION`` tells the
steppings apart.

Streams
-------

Both streams move one 64-bit beat per cycle while valid and ready are both
high. A beat carries two 32-bit VITA 49 words, the first in bits 63:32. Data
and ``last`` must stay stable while valid is high and ready is low. While the
core is in reset ``ctx_ready`` and ``pkt_valid`` are low. ``ctx_ready`` is high
whenever the parser can take a beat and no debug read of the hop table was
refused in the cycle before. It falls when the table rows waiting to be
written, with one beat that may already be on its way, could fill the
parser's buffer of four rows. It also falls in the cycle after each cycle in
which a debug read is refused a table cycle, which happens in a bounded
number of cycles for each ``DEBUG_ADDR`` write (section Order of requests on
one resource). The scheduler's table reads, which hold up the
parser's writes, come only around hops and publications, so with a beat
waiting ``ctx_ready`` is low only from 2 cycles before a hop strobe of any
channel to 24 cycles after it, within 24 cycles after the edge that accepts a
packet's ``ctx_last``, within 24 cycles after the core reset ends, and in the
cycles after a ``DEBUG_ADDR`` write given above.

Context packets
~~~~~~~~~~~~~~~

A hop schedule arrives as an extension context packet. Words are numbered from
0, and *N* is the number of hop entries.

=======  ================================================================
Word     Content
=======  ================================================================
0        header: bits 31:28 = 0101 (extension context), bits 27:20 = 0,
         bits 19:16 packet count (ignored), bits 15:0 size *S* in words
1        Stream ID, selects the channel (``CTX_STREAM_ID``)
2        bits 7:0 entry count *N*, bits 31:8 = 0
3 + 4i   entry *i*: frequency word
4 + 4i   entry *i*: dwell length in samples
5 + 4i   entry *i*: bits 31:16 start phase, bits 15:0 hop time *T*\ [47:32]
6 + 4i   entry *i*: hop time *T*\ [31:0]
=======  ================================================================

The parser accepts the packet only if all of these hold: the header's fixed
bits are as shown, bits 31:8 of word 2 are 0, the Stream ID equals
``CTX_STREAM_ID`` of a channel (the lowest such channel is taken), 1 ≤ *N* ≤
the channel's free slots, *S* = 3 + 4\ *N*, and ``ctx_last`` comes with the
beat that holds word *S* − 1 and not before. As *S* is odd, the low half of the last beat is not used. A packet
that fails is dropped whole and counted in ``CTX_DROP_COUNT``. A packet that
runs past word *S* − 1 is discarded up to its ``ctx_last``. An accepted packet
counts in ``CTX_ACCEPT_COUNT``. Its entries are appended to the channel's list
in packet order and become eligible 16 pairs after the pair captured at the
edge that accepted ``ctx_last``.

Data packets
~~~~~~~~~~~~

Each capture leaves as one signal data packet.

=======  ================================================================
Word     Content
=======  ================================================================
0        header: bits 31:28 = 0001 (signal data with Stream ID), bits
         27:24 = 0, bits 23:22 = 00 (no integer timestamp), bits 21:20 =
         01 (sample-count timestamp), bits 19:16 packet count, bits 15:0
         size 4 + *K*
1        Stream ID (``PKT_STREAM_ID`` of the channel)
2        fractional timestamp bits 63:32 (zero)
3        fractional timestamp bits 31:0
4 … 3+K  samples, oldest first, each ``{I[15:0], Q[15:0]}``
=======  ================================================================

The timestamp is the 48-bit epoch of the hop sample that ended the capture,
zero-extended to 64 bits: word 2 carries bits 63:32 (so its low 16 bits are
epoch bits 47:32) and word 3 carries epoch bits 31:0. The *K* samples (1 to
256) are the last *K* output samples before that hop sample. The packet count
is 4 bits per channel, 0 for the first packet after reset. When 4 + *K* is
odd the low half of the last beat is 0. ``pkt_last`` marks the last beat.
Packets from different channels never interleave. Full banks are taken in
round-robin order, starting after the channel of the previous packet, and
after a core reset the order starts at channel 0. With two channels, two
captures that complete in the same cycle, or a second one that completes
while the first is being sent, therefore go out one after the other,
starting with the channel that did not send the previous packet (channel 0
for the first packet after reset). A capture waits in its bank for its turn,
and only a capture whose channel's other bank is still held is dropped, as
described in the plan.

Register port
-------------

An access is a four-phase handshake. The master drives ``reg_addr``,
``reg_we`` and ``reg_wdata`` in the ``reg_clk`` cycle in which it raises
``reg_req`` or earlier, and holds all four until ``reg_ack`` rises.
``reg_rdata`` is valid from the edge at which ``reg_ack`` rises until the
master drops ``reg_req``. The port drops ``reg_ack`` after it sees ``reg_req``
low, and the master may raise ``reg_req`` again once ``reg_ack`` is low.
Registers are 32 bits at the byte addresses in the tables below, all multiples
of 4. Any other address is unused. A read of an unused address returns 0, and
a write to it or to a read-only register does nothing and is still
acknowledged.

Resets
~~~~~~

* ``core_rst_n`` alone resets the core side: registers, counters, lists,
  channels, captures and the FIFO. While it is low ``reg_ack`` does not rise.
  The reset asserts asynchronously, so one that falls within a setup time
  before a ``reg_clk`` edge may still let that edge raise ``reg_ack``, and
  ``reg_rdata`` is then undefined for that access. An
  access that the core had not executed when the reset came is executed once
  after the reset ends. One that it had executed has its effect on registers
  that the reset then clears, so it counts as not done. Either way the master
  gets its acknowledge. A read that the reset cuts between its execution and
  its acknowledge returns 0.
* ``reg_rst_n`` alone aborts the access in flight on the register side. The
  access has taken effect exactly once (if the core had already executed it) or
  not at all, and no acknowledge is given for it. The master must drop
  ``reg_req``. The port takes a new request only after it has sampled
  ``reg_req`` low, which it also does during the reset, so a master that holds
  ``reg_req`` low through the reset can start an access in the first cycle
  after it. The port also waits until the core has finished an aborted
  access that it had already started, such as a ``DEBUG_ADDR`` write whose
  row read is still waiting, so that access completes before the next one is
  executed. A request that is high at any ``reg_clk`` edge while ``reg_rst_n``
  is low is never acknowledged, however long it is held after the reset; the
  master must drop it and raise it again. Core state is never changed by
  ``reg_rst_n``.
* Both together reset everything, and the first access after both have ended
  is handled normally.

Order of requests on one resource
---------------------------------

* Hop table: one access per cycle, in the order scheduler read, parser write,
  register debug read. A refused debug read holds ``ctx_ready`` low from the
  cycle after its first refusal through the cycle of its grant, so the
  parser's rows drain and the read takes the first cycle after them that the
  scheduler leaves free. It is refused in at most 7 consecutive cycles (12
  with two channels), so it is granted within 8 cycles (13) of the cycle in
  which the core executes the ``DEBUG_ADDR`` write, whatever the traffic. The write completes only once
  its row is read, so the core completes it at most 10 cycles (15) later than
  it would complete another write. Through the register port's synchronizers
  that makes ``reg_ack`` at most 3 ``reg_clk`` cycles (5) later than for
  another write.
* A context packet for a channel that is in mid-hop: publication only appends
  entries, so the hop that is firing and the entry already prefetched are
  never changed. The new entries follow in list order.
* A hop near a packet's count check: the parser checks *N* against the free
  slots as they stand when the beat that holds word 2 is accepted. A hop of
  the channel whose strobe comes within 3 cycles of that beat may or may not
  count among them, and which one is free.
* A channel enable change near a hop: the new value takes effect at the
  channel's first hop that fires after the core has seen the write. Which hop
  that is, for a write that lands within a few cycles of a hop, is free.
* A counter that counts in the same cycle as a write clears it: the write wins
  and the count is lost.
* ``EPOCH_TRIM`` and a detector trim in the same cycle both apply. Each
  channel has its own counter, so a trim of one channel and any event of the
  other never interact.
* A ``GAIN_HIGH``, ``MIN_POWER`` or ``DETECT_CONTROL`` write between a hop and
  its estimate: the estimate takes each register's value whole, old or new,
  and which one is free.
* A ``FE_LATENCY`` write while a gain change is on its way to the ADC: the
  detectors place each change by the value in force when its hop changed
  ``fe_gain_step``, or one pair after the change ahead of it if that is
  later, so changes never overtake each other.

With two channels these hold as well:

* Both channels hopping in the same cycle: each strobe comes 2 cycles after
  its own epoch match, as for one channel, and ``fe_gain_step`` changes once,
  to the largest counted request of the channels that are active after both
  hops. The table reads of the two channels' next entries are queued inside
  the scheduler and are not seen at the ports.
* A request that changes in the same cycle as the other channel's hop is
  already taken at that hop (plan, section Gain step).
* A ``CONTROL`` write that changes both enable bits takes effect on each
  channel at that channel's own next hop.
* Captures of the two channels: when both channels hop on the same pair and
  lane, their banks fill in the same cycle and the round robin decides the
  order. Otherwise the capture whose bank fills first is offered first, but
  the cycle in which a bank fills is not fixed at the ports, so for captures
  that complete within about 200 cycles of each other the order between
  them is free. Packets never interleave either way.
* ``PKT_STREAM_ID`` may be equal for both channels. The packets then differ
  only in their timestamps and order. Two channels with the same
  ``CTX_STREAM_ID`` give every matching context packet to channel 0.

Registers
---------

Counters are 32 bits, saturate at all ones, and are cleared by any write.
Bits that the tables do not name read 0 and ignore writes.

Global registers
~~~~~~~~~~~~~~~~

=========  ======================  ======  ===========  ====================================================
Address    Name                    Access  Reset        Content
=========  ======================  ======  ===========  ====================================================
0x0000     ``ID``                  RO      0x5946_4854  block identifier
0x0004     ``CONFIG``              RO      see content  bits 3:0 ``CHANNELS``, bits 15:8 ``LIST_SIZE``
0x0008     ``CONTROL``             RW      0            bit *ch*: enable of channel *ch*
0x000C     ``STATUS``              RO      0            bit *ch*: channel *ch* active. Bit 8 + *ch*: the
                                                        channel's next entry, eligible or not, is held in
                                                        the scheduler (from at most 13 cycles, 15 with two
                                                        channels, after the later of the edge that accepts
                                                        its packet's ``ctx_last`` and the rise of the
                                                        strobe of the hop before it, until its own hop)
0x0010     ``FE_LATENCY``          RW      16           bits 7:0: front-end latency of a gain change, samples (at most 59, 27 with two channels); stepping A1 and the derivative store the limit for a larger value
0x0014     ``GAIN_HIGH``           RW      0x1000_0000  highest normalized power wanted at the ADC
0x0018     ``MIN_POWER``           RW      0x0001_0000  least reference power *R* for an estimate (about 62 *A*\ :sup:`2` for a carrier of amplitude *A* LSB)
0x001C     ``GAIN_STEP``           RO      0            bits 2:0: value on ``fe_gain_step``
0x0020     ``CTX_ACCEPT_COUNT``    RO/W    0            accepted context packets
0x0024     ``CTX_DROP_COUNT``      RO/W    0            dropped context packets
0x0028     ``DEBUG_ADDR``          RW      0            bits 7:0: hop table row; a write starts a read (rows 2\ *e* and 2\ *e* + 1 hold entry *e*, and channel *ch* owns entries *ch* · ``LIST_SIZE`` on)
0x002C     ``DEBUG_DATA_HI``       RO      0            bits 63:32 of the row read
0x0030     ``DEBUG_DATA_LO``       RO      0            bits 31:0 of the row read
0x0034     ``REVISION``            RO      see content  bits 7:0: stepping code, 0xA0 (A0), 0xA1 (A1, the derivative and the fast grade)
=========  ======================  ======  ===========  ====================================================

The row read that a ``DEBUG_ADDR`` write starts has completed before any later
access is executed, so a read of ``DEBUG_DATA_*`` right after it returns the
row.

Channel registers
~~~~~~~~~~~~~~~~~

Channel *ch* has its block at 0x0100 + 0x40 · *ch*.

=======  ====================  ======  ===========  ==================================================
Offset   Name                  Access  Reset        Content
=======  ====================  ======  ===========  ==================================================
0x00     ``CTX_STREAM_ID``     RW      0x0000_0100  Stream ID of context packets + *ch*
                                       + *ch*
0x04     ``PKT_STREAM_ID``     RW      0x0000_0200  Stream ID of data packets + *ch*
                                       + *ch*
0x08     ``EPOCH_HI``          RO      0            bits 15:0: epoch bits 47:32 captured by the last
                                                    ``EPOCH_LO`` read
0x0C     ``EPOCH_LO``          RO      0            epoch bits 31:0; a read captures all 48 bits
0x10     ``EPOCH_TRIM``        RW      0            a write adds the signed value to the epoch counter
                                                    once; reads return the last value written
0x14     ``DETECT_CONTROL``    RW      1            bit 0: apply detector trims
0x18     ``LAST_TRIM``         RO      0            last detector trim, signed (0 when trimming is off)
0x1C     ``GAIN_REQUEST``      RO      0            bits 2:0: the detector's attenuation request
0x20     ``LIST_STATUS``       RO      see content  bits 7:0 entries in use, bits 15:8 free slots
0x24     ``HOP_COUNT``         RO/W    0            hops fired
0x28     ``LATE_COUNT``        RO/W    0            late hops
0x2C     ``OVERRUN_COUNT``     RO/W    0            captures dropped because both banks were held
0x30     ``STARVED_COUNT``     RO/W    0            dwells that ended with no eligible entry
0x34     ``PACKET_COUNT``      RO/W    0            data packets sent
0x38     ``LAST_ESTIMATE``     RO      0            bits 15:0: last offset estimate, signed samples
                                                    (−32 … +32); bits 31:16: estimates given (wraps)
=======  ====================  ======  ===========  ==================================================

``LAST_ESTIMATE`` is new in release 1.1. It changes in the cycle in which
``LAST_TRIM`` and ``GAIN_REQUEST`` do, 48 pairs after the hop whose edge was
estimated, and it changes whether trimming is on or not, so software can watch
the estimates with ``DETECT_CONTROL`` cleared. An edge that gives no estimate
(see the plan's *Eligible edges*) leaves both fields as they were.

The epoch read by ``EPOCH_LO`` is the counter of the pair in the input register
in the cycle in which the core executes the read.
