=================================
Link retry buffer (erinite-lrb)
=================================

The link retry buffer sits between an HBM4 memory controller and its PHY and
makes the link reliable. Writes are kept in a replay buffer until the far end
acknowledges them, and are sent again in order after a NAK or a timeout. Read
data is checked by a (72,64) SEC-DED code, corrected where it can be,
re-requested where it cannot, and handed back to the controller in request
order. One block serves four HBM4 channels, that is eight pseudo-channels, at
1.06 GHz (943 ps) on ASAP7. The chip needs 64 blocks, so area and power per
copy matter.

We harden one partition per channel, ``lrb_channel``, and place it four times
under the top level ``lrb_top``. Partition C carries pseudo-channels 2C and
2C+1. Inside a partition the two pseudo-channels are called P = 0 and 1, and at
the top N = 0 to 7. The ports and registers are listed in the interface
specification. This document gives the behaviour behind them, the sizes and
margins, and the physical plan.

Pseudo-channel
==============

Each pseudo-channel has a write path, a read path, four (72,64) encoders, four
decoders and an in-flight scoreboard in flops that both paths use. Both paths
count in 8-bit sequence numbers, and entry or slot ``s`` is the sequence number
modulo 64. ``IN_FLIGHT`` is the number of writes, and separately of reads, that
can be outstanding. It is 64 in this design, and anything from 48 to 64 meets
the requirements (section `Sizes and margins`_).

Codeword
--------

A 288-bit codeword is four 72-bit words, word i in bits [72i+71:72i]. In each
word bits [63:0] are data and [71:64] the check byte, and 256-bit data maps
data[64i+63:64i] to word i.

The code is Hsiao style. Data bit j (0 to 63) has an 8-bit column h_j. The
columns h_0 to h_55 are the 56 values of weight 3 in ascending order, and h_56
to h_63 are the eight smallest values of weight 5 in ascending order (0x1F,
0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit k is the XOR of the data
bits j whose column has bit k set. The decoder forms the syndrome as the
recomputed check XOR the received check byte:

* syndrome 0: clean
* syndrome equal to some h_j: data bit j is flipped back (corrected)
* syndrome of weight 1: a check bit was hit and the data is right (corrected)
* anything else: uncorrectable

A codeword is uncorrectable if any of its words is.

Write path
----------

A write on ``ctl_pcP_wr`` is accepted when fewer than ``IN_FLIGHT`` writes are
unacknowledged, no replay is running and the partition is out of reset. The
acceptance edge loads the input register. At the next edge the write takes the
next sequence number S (0 after reset) and enters the window, its data is
encoded into the transmit register and goes out on ``phy_pcP_tx`` with S and
the address, and the data is written to the 64x256 replay RAM and the address
and S to the 64x28 RAM, both at index S mod 64. So there is p = 1 edge from
acceptance to the transmit register. The transmit port has no ready, so a
write in the input register always goes out at the next edge.

The far end answers on ``phy_pcP_ack`` with a cumulative ACK or a NAK carrying
S, the last codeword it received in order. We keep O, the oldest
unacknowledged sequence number, and U, the number of unacknowledged writes
(counted from the transmit register). The retire count is

   d = (S - O + 1) mod 256

and the rules are:

* An ACK retires d entries, the oldest first.
* A NAK retires d entries and then replays from the new oldest entry.
* d = 0 is legal. It is an ACK that moves nothing (an idle link repeating its
  last ACK) or a NAK of the oldest entry.
* Only d > U is out of window. Such an ACK or NAK is ignored and logged as an
  out-of-window event, and a NAK then starts no replay.
* U is the count before the retire edge. A write that enters the transmit
  register at that edge is not covered by the ACK, and an ACK naming it is out
  of window.

The ACK register is loaded at the PHY edge k. In the next cycle the scoreboard
forms d and the window compare, builds a thermometer mask of d entries from
index O mod 64, and clears those entries' flags at edge k+1. This is the
hardest path of the partition. The same edge loads ``ctl_pcP_wr_ready`` with
the credit and ``ctl_pcP_wr_retired`` with d, so both show it in the cycle
after k+1 and a write can take the credit at k+2.

``ctl_pcP_wr_ready`` is a flop, and it reserves an entry for a transfer that
may happen at the edge that loads it. It is loaded high when no replay is
starting or running after that edge and either U, plus a write in the input
register, plus the entry reserved by the present ready, is below
``IN_FLIGHT``, or the ACK register holds an in-window ACK or NAK with
d >= 1. So it never promises one entry twice. With one entry free and valid
low, ready alternates high and low until an ACK arrives, which costs nothing
under traffic because the reserved transfer then happens.

Replay
------

A NAK or a timer expiry at edge x starts a replay. Ready is loaded low at x,
and a write already in the input register, or taken at x, still goes out first
with its new sequence number. The replay then reads the two replay RAMs in
order, one entry a cycle, from the oldest unacknowledged entry to the newest,
and each codeword reaches the transmit register one edge after its read. Each
entry is sent again with its original sequence number and address and freshly
encoded data. Writes are not accepted while a replay runs. The replay ends at
the edge at which it reaches the newest entry, and that edge loads ready again
if the window has room, so new writes follow the last replayed codeword after a
gap of one cycle.

An ACK that arrives during a replay retires entries as usual, and the replay
skips retired entries that it has not sent yet. An ACK costs up to three idle
cycles, one for a read dropped at the retire edge and two for the jump to the
new oldest entry. The transmit register takes a replayed entry only if its flag
is still set, so an entry retired at edge k+1 (by an ACK loaded at edge k) is
never loaded into the transmit register after k+1. A read launched from the
old flags at k+1 is dropped at k+2.

A NAK during a replay restarts it from the new oldest entry (S + 1). This holds
also for a NAK that repeats the sequence number of the NAK that started the
running replay. With the far end below and a write timeout longer than the
round trip such a repeat never happens. It happens only when a timeout replay
races the episode's NAK, or with a far end that NAKs every codeword out of
order. The protocol model finds both choices safe. We restart, because that
needs no stored start number and costs at most one redundant pass. A replay
read launched at the edge at which the NAK restarts the replay is dropped, so
the restarted replay begins with the oldest entry.

A NAK loaded into the ACK register at edge k registers the replay at x = k+1.
With or without a write in flight, the first read is at x+2 and the replayed
codewords are loaded into the transmit register at x+3 to x+U+2. The same edges
hold for a replay that an expiry registers at x, and for a running replay that
a NAK or an expiry restarts at x, whose first codeword is also loaded at x+3.

The write timer is 16 bits and counts clock edges. It is cleared at an edge
at which nothing is unacknowledged, a replay loads the oldest entry into the
transmit register, or the timer is at its limit, and at x+1 for a replay
registered at x, the edge that loads the replay's pointer. It is also cleared
two edges after an ACK register load that moves the window or is an in-window
NAK, since the clear goes through a register. So the timer holds at 0 while
U = 0, the first write of a busy period starts it as it is sent, and a replay
restarts it at its first read.

It expires in the cycle in which it equals ``cfg_wr_timeout`` with U > 0. An
in-window NAK in the ACK register in that cycle or the one before wins, and
only the NAK is logged. An in-window ACK with d >= 1 in the ACK register in that cycle or the
one before cancels the expiry, since the window has moved, and nothing is
logged. Otherwise the whole window is replayed from O, a running replay
restarts from O, and a write timeout is logged with O.

For one write loaded into the transmit register at edge t0, no ACK and a
timeout C, the event is registered at t0 + C + 1 and the codeword is sent again
at t0 + C + 4. The timer clears at that load and expires again C + 1 edges
later. With C = 1 the timer, counting from the replay's first read, is at its
limit at the load itself, so the next event is registered at that load and the
entry is sent again every three edges until its ACK arrives. If the write's ACK is loaded into the ACK register at edge a:

=====================  ====================================================
a                      outcome
=====================  ====================================================
t0 + C or earlier      no event, nothing sent again
t0 + C + 1             event logged, the entry retires before its read, so
                       nothing is sent again
t0 + C + 2             event logged, the entry retires at the edge of its
                       read and is dropped, so nothing is sent again
t0 + C + 3 or later    event logged and the entry sent again at t0 + C + 4
=====================  ====================================================

Far end
-------

The block relies on the following from the PHY's far end, and the testbench's
far-end model behaves this way:

* It takes write codewords in sequence order. After a link restart it expects
  sequence number 0 and its last in-order number is 255.
* It sends at most one ACK or NAK a cycle, carrying the last sequence number
  received in order.
* A corrupted codeword, or a good one ahead of the expected number, starts an
  error episode. The far end sends one NAK for it and discards codewords until
  the expected one arrives, which ends the episode.
* A good codeword 1 to ``IN_FLIGHT`` behind the expected number is a duplicate.
  It is dropped and answered with an ACK of the last number received in order,
  and it neither starts nor ends an episode. Duplicates come after a timeout,
  after a NAK that meets a replay read, and after an ACK that races a replay
  skip. Without this ACK a lost NAK deadlocks the link (section
  `Verification`_).
* A write is applied to memory before any read that the far end receives after
  the write was acknowledged.
* It answers every read command on ``phy_pcP_rdreq`` and every retry command on
  ``phy_rty`` with one codeword on the pseudo-channel's ``phy_pcP_rx``, carrying
  the read's sequence number. Returns may come in any order.
* While ``phy_pcP_restart`` is high it sets its expected write sequence number
  to 0, drops every outstanding read and sends nothing to the partition.
* It delivers or loses every return before 256 further reads of the
  pseudo-channel have been accepted, when the read's sequence number comes
  round again, so that a stale return never carries the number of a live
  slot.
* It answers a retry command no sooner than 4 cycles after ``phy_rty_valid``,
  so that the issue notice reaches the slot before the return. A return that
  arrives first is dropped as unexpected and costs the slot a read timeout and
  an attempt, and four such races would poison a good read. A real link's
  round trip is far longer.

Read path
---------

A read request on ``ctl_pcP_rd`` is accepted when fewer than ``IN_FLIGHT``
slots are in use and the partition is out of reset. It takes the next read
sequence number R (0 after reset) and slot R mod 64. The acceptance edge loads
the input register, and the next edge writes the address and tag into the
tracker RAM (64x64 two-port) and loads the read command register, so the
request goes out on ``phy_pcP_rdreq`` with R one edge after acceptance.

Each slot is in one of seven states.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - state
     - meaning
     - left by
   * - free
     - not allocated
     - the edge after acceptance (to wait)
   * - wait
     - a request was issued and its data is awaited
     - return taken (decode), head timeout (failed)
   * - decode
     - the return is in the two decode stages
     - clean or corrected (ready), uncorrectable (failed)
   * - failed
     - a retry request is to be sent to the top
     - transfer on ``rty_pcP_req`` (requested)
   * - requested
     - the request is with the top, its answer is awaited
     - issue notice (wait), poison decision (poisoned)
   * - ready
     - data is in the return buffer
     - release (free)
   * - poisoned
     - the read has failed for good
     - release with poison (free)

A codeword on ``phy_pcP_rx`` names its slot by its sequence number. It is taken
only by a slot in wait whose read is R. Each slot keeps the upper two bits of
its sequence number, so a return, a notice or a decision is matched against the
slot's own bits and no window compare is needed. A return that is not taken is
dropped and logged as an unexpected return, whatever its data. The check is
made at the edge after the receive register against the slot's state before
that edge.

Decoding takes two stages, the syndrome and then the correction with the
uncorrectable flag. Clean or corrected data is written to the return buffer
(four 64x64 two-port RAMs, 64 bits each) at the slot, and the slot becomes
ready. An uncorrectable codeword makes the slot failed and is logged. Corrected
words of taken returns are counted on ``log_pcP_corrected``, one edge after
the corrected-data register, also those of a codeword that another word makes
uncorrectable. A dropped return is neither decoded nor counted.

Retry and poison
----------------

Each slot counts its failed attempts in 3 bits. A failure is an uncorrectable
return or a head timeout, and it adds one to the count and makes the slot
failed. A failed slot sends a retry request to the top with R, the address
(read from the tracker) and the count, which is then 1 to 4. A slot has at most
one attempt outstanding. It waits in requested until the top answers with an
issue notice, which returns it to wait, or with a poison decision.

The top issues a request whose count is 1 to 3 on the retry lane and returns an
issue notice. A request with a count of 4, that is the original read and three
retries all failed, is not issued. The top returns a poison decision instead
and logs it. A notice or decision carries R and is taken only by a slot in
requested whose read is R. Any other is dropped and logged as a mismatched
retry response. This is what stops a stale decision from poisoning a slot that
has been reused.

The head slot has a 16-bit timer, which counts while the head is in wait and is
0 otherwise, so it restarts when the head moves and when the head re-enters
wait after a notice. With the head in wait from edge w and T the timeout, the
head fails at edge w + T + 1 unless a matching return is sampled at an edge up
to w + T, and a read timeout is logged with the head's R. A return sampled at
w + T wins, and no timeout is counted. One sampled at w + T + 1 finds the slot
failed and is dropped. Only the head has a timer, so a lost return of a later
read is noticed once that read reaches the head. A slot in failed or
requested has no timer, because its request is still on its way through the
top, and a timeout there would start a second attempt.

A pseudo-channel has one retry request in progress at a time. It picks the head
if the head has failed, because the head blocks the release, and otherwise the
lowest-numbered failed slot. The next request is picked two edges after the
previous request's transfer on ``rty_pcP_req``, from the slots failed one edge
before that transfer, without waiting for its answer, so a head that fails
later goes with the request after. A slot that fails at edge f has its request on
``rty_pcP_req`` after edge f + 5 at the earliest, and becomes requested one
edge after the transfer. The tracker's one read port serves the release first,
and a retry request reads it only in a cycle in which the head is neither
ready nor poisoned. Each read is captured by its own user. A failed head can
never be released, so its request is never starved, while the requests of
other slots wait as long as the controller stalls a releasable head.

Release and completion queue
----------------------------

Release is strictly in request order. When the head slot is ready and the
queue has room, the release edge launches the read of the return buffer and
the tracker at that slot, frees the slot and moves the head. At the next edge
the data and tag enter the completion queue, whose first entry is the
completion register behind ``ctl_pcP_cpl``. A poisoned head is released in its
place with ``poison`` set, zero data and its tag, and is logged.

The head's releasable flag is registered from the slots' next states, so a head
can be released at the edge after the one that makes it ready or poisoned. A
poison decision on ``rty_pcP_rsp`` after edge r enters the response register at
r + 1 and makes the slot poisoned at r + 2. With the slot at the head, the
queue empty and ``ctl_pcP_cpl_ready`` high, the release read follows at r + 3
and the completion register loads at r + 4. For an isolated read whose fourth
return is uncorrectable, counted as in section `Read latency`_, the slot fails
at edge 3, its request is transferred at edge 9 and the decision is answered
after edge 13, so the poisoned completion enters the completion register at
edge 17.

The queue has three entries. A release read is launched only while the queued
completions and those in flight from the RAMs number fewer than three. With
``ctl_pcP_cpl_ready`` high a completion leaves every cycle, and in steady state
one is in the completion register and one is in flight, so the count is two and
a read launches every cycle. Nothing is lost when ``ctl_pcP_cpl_ready`` drops,
because the three entries hold every read already launched.

Two entries are not enough. The RAM read launched at edge k lands at k+1, and
the launch decision for edge k+1 still counts the completion register and the
read in flight, which is two. The release then skips every third cycle, two
reads in three cycles (1.45 Tb/s per block instead of 2.17). There is no bypass
around the return buffer, because the latency budget does not need one.

Read latency
------------

The latency is counted in clock edges from the edge that loads the PHY receive
register, for an error-free read that meets no contention. The requirement is
7 at most, and we plan 5.

=====  ===============================================================
edge   stage
=====  ===============================================================
0      receive register
1      syndrome register
2      corrected-data register
3      return buffer written, slot ready
4      return buffer and tracker read at the head slot, slot freed
5      completion register loaded, ``ctl_pcP_cpl_valid`` high
=====  ===============================================================

The two spare edges are for a wire stage or a split release mux if placement
needs them. The two critical paths sit on either side of the return buffer, the
256-bit correction before it and the in-order release mux after it. The RAM's
clock-to-output (218 ps typical, taken as 260 ps at SS) is an estimate from the
typical-only view.

Same-address ordering
---------------------

The block does not order requests to one address. A write that is replayed can
reach memory after a read of the same address that the controller sent later,
and the read would return stale data. The controller must therefore:

* hold a read of address A until every earlier write to A has retired, and
* hold a write to A until every earlier read of A has completed on
  ``ctl_pcP_cpl``.

``ctl_pcP_wr_retired`` gives, each cycle, the number of writes retired at the
previous edge (0 to 64). Writes retire in acceptance order, so the controller
needs only a count of writes accepted and a count retired to know which of its
writes are done. The testbench's controller model obeys this rule, and its
memory check depends on it.

Sizes and margins
-----------------

Full rate is one write and one read per cycle per pseudo-channel, 2048 bits a
cycle per block each way, which is 2.17 Tb/s at 943 ps.

Writes. A write accepted at edge a loads the transmit register at a + p. With
RTT the number of edges from the transmit register to the ACK register that
covers it, the ACK register loads at a + p + RTT. The scoreboard retires at the
next edge, which also loads ``ctl_pcP_wr_ready`` with the credit, so a new
write can take the credit at edge a + p + RTT + 2. At full rate that many
writes are accepted while one credit is away, so full rate needs

   p + RTT + 2 <= IN_FLIGHT, that is RTT <= IN_FLIGHT - 2 - p = IN_FLIGHT - 3

which is 61 cycles at 64 entries and 45 at 48.

Reads. ``ctl_pcP_rd_ready`` is a flop and reserves a slot in the same way as
the write ready. It is loaded high when the slots in use, plus a read in the
input register, plus the slot reserved by the present ready, are below
``IN_FLIGHT``, counting a slot freed at the same edge. A slot's credit is held
from the edge that accepts the request until the edge at which a new request
can take it:

======================================================  ==========
step                                                    edges
======================================================  ==========
acceptance to read command register                     1
read command register to receive register (round trip)  RTT_r
receive register to release, slot freed (edge 4)        4
freed slot seen on ``ctl_pcP_rd_ready``                 1
total                                                   RTT_r + 6
======================================================  ==========

So full rate for reads needs RTT_r <= ``IN_FLIGHT`` - 6, which is 58 cycles at
64 and 42 at 48. The read bound is the tighter of the two, so it sets the floor
of ``IN_FLIGHT``: a link whose read round trip is RTT_r needs at least
RTT_r + 6 entries. Beyond either bound the path runs below full rate and loses
nothing. The slot is freed at the edge that launches the release read, one
edge before the completion register. A new read in that slot cannot write the
return buffer before its own data returns a round trip later.

Other sizes follow from these.

* Sequence numbers are 8 bits, four times the largest window. A late return,
  notice or decision is mistaken for a current one only once its number has
  come round again, 256 reads later, which the far end rules out.
* The retry queue has 128 entries for 8 pseudo-channels of 64 slots. Since it
  pushes and pops one request a cycle it holds at most two, and a failed slot
  waits at most for the round robin over the eight staging registers.
* The attempt count needs 3 bits for the values 0 to 4.

Top level
=========

Retry sequencer
---------------

Each pseudo-channel's retry request is registered on arrival in its own
staging register. A round robin picks one staged request a cycle into a write
register, and the next edge writes it into the retry queue, a 128x64 two-port
RAM, so that a push and a pop can meet in one cycle. The sequencer pops one
request a cycle:

* A request with a count of 1 to 3 goes out on ``phy_rty`` and, in the same
  cycle, an issue notice goes back to its pseudo-channel.
* A request with a count of 4 is not issued. A poison decision goes back
  instead, and the top logs an event of type 9.

From the transfer on ``rty_pcN_req`` to the answer on ``rty_pcN_rsp`` is 4
edges when nothing waits. Each pseudo-channel is answered in its request order,
and the top sends at most one answer a cycle over all pseudo-channels.

``rty_pcN_req_ready`` is a flop. It is high when the pseudo-channel's staging
register will be empty and the queue, counting the write register, holds at
most 120 requests, so that the eight staging registers can never overflow it.
So one pseudo-channel can transfer at most every second cycle, and the top
takes one request a cycle in all.

Pushes and pops are both one a cycle and the retry lane has no ready, so the
queue never holds more than two requests. Its 128 entries are never used in
full, and the ready rule above guarantees that it cannot overflow. Nothing is
dropped.

Error log
---------

The log records link events with the pseudo-channel, a sequence number, a type
and a cycle stamp. Corrected words are counted per pseudo-channel and not
logged.

====  ==================================  =====================================
type  event                               sequence number
====  ==================================  =====================================
1     uncorrectable read codeword         read R of the taken return
2     NAK received                        S as received
3     write timeout (replay)              O, the oldest entry replayed
4     read timeout                        R of the head slot
5     poisoned completion released        R of the released slot
6     out-of-window ACK or NAK            S as received
7     unexpected return                   R as received
8     mismatched retry response           R as received
9     poison decision issued (top)        R of the request
====  ==================================  =====================================

The events travel in three stages.

* Partition. Each pseudo-channel has one holding register per event type (1 to
  8). A round robin, starting after the type sent last (type 1 first after
  reset), sends one held event a cycle on ``log_pcP``, two edges after the
  event at the earliest, and a register sent in a cycle takes a new event of
  its type in that same cycle. An event
  that finds its register full and not being sent is lost and counted on
  ``log_pcP_lost`` one cycle later. Within one type the order is kept. Across
  types it is free.
* Top FIFOs. The ``log_pcN`` ports are registered on arrival, and each of the
  nine sources (eight pseudo-channels and the top) has a four-entry FIFO. The
  cycle stamp, a free-running 32-bit count of ``clk`` cycles that starts at 0
  after reset and wraps, is taken when an event enters its FIFO, two edges
  after ``log_pcN_valid``. A top event enters one edge after its poison
  decision. An event that finds its FIFO full is lost and counted.
* Log RAM. The FIFOs are merged round robin into the 256x64 RAM, one write a
  cycle, at the next free entry. The log keeps its first 256 events until it is
  cleared. An event that reaches a full log is lost and counted.

The lost count adds the partitions' losses, full FIFOs and a full log, so every
event is either in the log or counted. It is 32 bits and saturates. Losses
reach it three to four cycles after they happen.

LOG_CLEAR empties the log and clears the lost count at one ``clk`` edge. An
event belongs to the side of the clear on which its own edge falls, the edge
that writes it into the RAM or adds it to the lost count. An event whose RAM
write meets the clear is kept as entry 0. Events still in the FIFOs and the
merge, and losses still on their way to the count, land after the clear, and
these can have been raised up to about 40 cycles before it. So, once the
pipeline is idle, entries held plus the lost count equal the events written or
counted since the last clear or reset, and equal the events raised since then
when no event was raised in the 40 cycles before the clear.

The ring's reads of the log RAM use cycles with no event write. They wait at
most until the log is full, 256 writes after a clear, plus the pipeline.

Register ring node
------------------

The register ring is 8 bits wide with a frame-valid signal on its own clock,
``ring_clk`` (100 MHz, asynchronous to ``clk``). Nodes are identical and are
addressed by hop count, so no node number is needed in the layout. A frame is
12 consecutive bytes with ``ring_in_valid`` high.

=====  ===================================================================
byte   content
=====  ===================================================================
0      hop count
1      command [1:0], status [7:6], other bits passed unchanged
2, 3   register address, most significant byte first
4..11  data [63:0], most significant byte first
=====  ===================================================================

Every node forwards every byte with a fixed delay of two ``ring_clk`` cycles and
writes hop count minus one (modulo 256) into byte 0. A node acts on a frame
whose incoming hop count is 0, so the master reaches the node k places
downstream with hop count k. A no-operation frame sent with hop count h comes
back with h minus the number of nodes, which is how the master counts them.
Frames are separated by at least one cycle with ``ring_in_valid`` low, so a
frame can start at most every 13 cycles. The gap is what lets a node find byte
0 again after a reset, since a node cannot tell where a frame already under way
began. A cycle with ``ring_in_valid`` low restarts the node's count at byte 0.
A 13th consecutive valid byte is an error of the master, and the count then
wraps to byte 0. A frame cut short is forwarded as far as it went, with byte 0
already decremented, and has no effect. After a ring reset the node neither
parses nor forwards (``ring_out_valid`` low) until it has seen one cycle with
``ring_in_valid`` low, so the fragment of a frame under way is dropped and no
node downstream sees it.

The acting node writes status bits 7 (done or valid) and 6 (error) into byte 1
and passes bits [5:0] unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - command
     - name
     - action of the addressed node
   * - 0
     - no operation
     - none, byte 1 unchanged
   * - 1
     - write
     - Bit 7 set if the node takes the frame. Bit 6 set instead, and the write
       dropped, if the node is busy with an earlier access or sees the core in
       reset.
   * - 2
     - read request
     - Same flags as a write. The result later lands in a ring-domain holding
       register, which is emptied when the access starts at byte 11, so a
       request cut after byte 1 leaves the old result.
   * - 3
     - read-data collect
     - Bit 7 set if a result is held, with bytes 4 to 11 replaced by it.
       Otherwise bit 7 clear and data zero. Bit 6 set if the held result is an
       error result, which has zero data. A collect is never refused and does
       not empty the holding register.

Acceptance and the flags of a collect are decided when byte 1 passes. A
collect returns the holding register as it was then. The write data and
address are taken from the complete frame, and the access starts when byte 11
has arrived. A frame cut after an accepted byte 1 shows the acceptance but does
nothing. Only data [31:0] of a write is carried to the core, since CONTROL is
the only register that takes data.

The registers live in the core domain and are reached over a four-phase request
and acknowledge handshake. The ring side loads address, command and write data
and raises its request, and holds them until the request falls. The core side
sees the request through a two-flop synchronizer, captures the fields, and acts
only after the request has stayed high for three more ``clk`` cycles, so that a
capture that raced a ring reset is discarded. It then makes the access and
raises its acknowledge, with the read result and error flag held in core flops
until the next access. If the synchronized request falls at any time during the
access, the core remembers it, abandons the access without an acknowledge, and
takes a new request only after that. The ring side sees the acknowledge through
its own synchronizer, loads the holding register at edge c, and keeps the
result only if the core-ready level is still high after edge c+2. It then drops
its request and waits for the acknowledge to fall. The core-ready level is the
core's synchronized reset, crossed by a third synchronizer.

The core's read-result data register has no reset, as the one exception to the
rule that every flop resets. A core reset that meets a capture must not change
the data that the ring side samples. Only its control state resets.

With G the number of ``ring_clk`` cycles from byte 11 of an access frame to
byte 1 of the next frame at the same node, an access keeps the node busy up to
G = 9 when no log write delays it, and a collect finds the read result from
G = 7. If every synchronizer takes one cycle more, the node is busy up to
G = 11 for a register access and G = 12 for a LOG_ENTRY read, and the result
is found from G = 8 or 9. So the master must leave G >= 16 between two access
frames to the same node, which leaves 3 cycles to spare. A frame that finds the
node busy gets bit 6. A LOG_ENTRY read under event traffic can wait up to about
260 ``clk`` cycles for the RAM, and its collect shows bit 7 clear until the
result lands. Frames at the 13-cycle spacing give G = 3 for the next frame and
G = 16 for the one after.

The registers are 64 bits wide.

=============  ===========  ======  ================================================
address        name         access  content
=============  ===========  ======  ================================================
0x0000         ID           RO      0x4C52_4200_0000_0000 OR ``IN_FLIGHT``
0x0001         CONTROL      RW      write and read timeouts, to ``cfg_*``
0x0002         LOG_STATUS   RO      entries held and events lost
0x0003         LOG_CLEAR    WO      a write empties the log and clears the count
0x0010+N       CORRECTED    RO      corrected words of pseudo-channel N
0x0100+i       LOG_ENTRY    RO      log entry i, oldest first
=============  ===========  ======  ================================================

Their fields are given in the interface specification, section Registers.
``cfg_wr_timeout`` and ``cfg_rd_timeout`` reach the partitions as static
signals and may change only while the block is idle.

Resets and link restart
=======================

Each reset enters through a two-flop synchronizer in its own domain:
``rst_n`` in ``clk`` at the top and ``ring_rst_n`` in ``ring_clk``. Every flop
resets synchronously, because ASAP7's scan flops have no asynchronous reset,
so each clock must run while its reset is asserted. The synchronizer's flops
clear at the first edge at which the reset is sampled asserted, so the top's
logic takes its reset values at the second. On release they set one after the
other, and the top's logic leaves reset at the third edge at which the reset is
sampled released.

The synchronizer's output drives every partition's ``rst_n``. Each partition
registers it once at its boundary, one flop followed by a buffer tree, and the
path is timed like the ``rty_`` paths, 400 ps on each side. So the partitions
reset and leave reset one edge after the top's logic: at the third edge at
which the top's ``rst_n`` is sampled low, and the fourth at which it is
sampled high.

No port accepts a transfer while the logic behind it is in reset. Ready outputs
reset to 0, and returns, ACKs, retry responses, events and ring frames for the
node are ignored. The block sends nothing while in reset: ``phy_pcP_tx``,
``phy_pcP_rdreq`` and ``phy_rty`` have valid low.

Link restart. ``phy_pcP_restart`` is a flop that resets to 1 and falls at the
first edge at which the partition is out of reset. While it is high the far end
sets its expected write sequence number to 0, drops every outstanding read,
drops any write, read command or retry command that reaches it, and sends
nothing. Both sequence numbers of the partition restart at 0, so the two ends
start again together.

Core reset alone
----------------

``rst_n`` alone resets the partitions and the core logic of the top:

* every unacknowledged write, outstanding read and queued completion is
  discarded without a completion, and the replay and return buffers are
  considered empty (their contents are not cleared). The far end may already
  have applied some of the discarded writes, so each of their addresses holds
  its old or its new value.
* the retry queue, the event FIFOs and holding registers are emptied
* the log is emptied, and the lost count, the corrected counters and the cycle
  stamp return to 0
* CONTROL returns to its reset value
* ``phy_pcP_restart`` is high until the end of the reset

The ring keeps forwarding frames, since the core reset does not touch the
forwarding path. The ring side sees the core-ready level fall and rise up to
four ``ring_clk`` cycles late. From the fall every write or read request to the
node gets bit 6 and is dropped, and until the rise has crossed, after the core
reset ends, requests are still refused. The first access after that finds the
reset values.

Bit 7 on a write or read request means that the node took the frame, not that
the core made the access. An access whose byte 1 passes between about 11
``ring_clk`` cycles before and 3 cycles after the core reset starts can be
taken and then lost. A handshake in flight when the core reset starts ends in
one of two ways:

* A write is applied before the reset or not at all. Either way CONTROL then
  returns to its reset value.
* A read either completes with the right value, which a collect finds with bit
  7 set, or it is lost and leaves an error result, which a collect finds with
  bits 7 and 6 set and zero data. No other data can be collected.

When the ring side sees the core in reset it drops its request, and the minimum
reset length lets that reach the core before the core leaves reset, so the core
never acts on a request raised before its reset. Nor does the ring side raise a
request at byte 11 while it sees the core in reset, whatever byte 1 decided. A
write taken at byte 1 is then dropped, and a read leaves an error result.

Ring reset alone
----------------

``ring_rst_n`` alone resets the ring node. Bytes inside the node are lost, and
``ring_out_valid`` is low during the reset and after it until the node has seen
a cycle with ``ring_in_valid`` low, so a frame passing through is cut. The
holding register is emptied (a collect then finds bit 7 clear) and the busy
state cleared. The core keeps running, and the configuration, the log and the
counters keep their values.

The request falls at the second ``ring_clk`` edge of the reset. An access that
the core has not made by the time it sees the request fall is abandoned without
an acknowledge, so a write is either applied in full or not at all. A read
result is discarded. Because the core remembers a fall of the request during an
access, a new request is never answered with the old access's result. The core
is idle again within a few ``clk`` cycles, or after up to about 260 for a log
read that waits for the RAM, and a new request waits for that.

Both resets
-----------

Together the two resets return the whole block to its reset state. They may be
released in either order. If ``ring_rst_n`` ends first, requests get bit 6
until the core is seen out of reset. If ``rst_n`` ends first, the core waits
idle with the request low. The node refuses register accesses until both
resets are released and the core-ready level has crossed, at most four
``ring_clk`` cycles after the later release.

Minimum lengths
---------------

``rst_n`` must be held low for at least 128 ``clk`` cycles.

* 3 edges bring the reset through the synchronizer and the partition's
  boundary flop into the partition, which raises ``phy_pcP_restart``. The
  partition leaves reset, and ignores the PHY until then, 3 edges after
  ``rst_n`` rises. ``phy_pcP_restart`` rises at the third edge at which
  ``rst_n`` is sampled low and falls 3 edges after the first at which it is
  sampled high, so it is high for one cycle more than ``rst_n`` is low (130
  cycles for 129).
* In that time the far end must see the restart, clear its state, and have
  every ACK and return that it sent before the restart arrive. So the down
  delay of the link, the far end's reaction and the up delay may add up to 120
  cycles, and 8 cycles are margin. A link that holds full rate has a round trip
  of at most 61 cycles, so this leaves about twice that for the far end's
  reaction. For a longer link ``rst_n`` must be held for that sum plus 8.
* The same time (about 119 ns) covers the ring side's view of the core reset.
  A request raised before the core-ready level falls is dropped about 40 ns
  after the reset starts, and none is raised after the fall, also for a frame
  whose byte 1 was taken before it, so the request is low before the core
  leaves reset.

``ring_rst_n`` must be held low for at least 8 ``ring_clk`` cycles.

* 2 cycles bring the reset into the node's flops, which drops the request.
* The core sees the request low and drops its acknowledge within a few ``clk``
  cycles, well inside one ``ring_clk`` cycle. The ring side's acknowledge
  synchronizer is held in reset meanwhile, so it shows the low acknowledge
  when the reset ends.
* The remaining 5 cycles are margin for the phase of the two clocks and for a
  core access that passed its check just before the request fell.

Memories
========

Each RAM sits behind a wrapper with its own behavioural model, because the
kit's models are missing or have the wrong ports. The kit gives a typical view
only (218 ps clock to output, 50 ps setup and hold), so paths through the RAMs
carry a 10% derate, and their timing and the power figures below are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 22 10 10 14 16

   * - use
     - macro
     - per pseudo-channel
     - block
     - size (um)
     - power for IR
   * - replay data, 64x256
     - ``fakeram7_64x256``
     - 1
     - 8
     - 33.25 x 46.80
     - 3.0 mW
   * - replay address and sequence, 64x28
     - ``fakeram7_64x28``
     - 1
     - 8
     - 14.63 x 6.00
     - 0.6 mW
   * - read tracker, 64x64 two-port
     - ``fakeregfile_64x64``
     - 1
     - 8
     - 8.36 x 28.00
     - 1.0 mW
   * - return buffer, 64x64 two-port
     - ``fakeregfile_64x64``
     - 4
     - 32
     - 8.36 x 28.00
     - 1.0 mW
   * - retry queue, 128x64 two-port
     - ``fakeregfile_128x64``
     -
     - 1 (top)
     - 8.36 x 33.60
     - 1.5 mW
   * - error log, 256x64
     - ``fakeram_256x64``
     -
     - 1 (top)
     - 16.72 x 42.00
     - 2.0 mW

That is 14 per partition and 58 in all. A partition's RAMs cover 5,629 um2 and
draw 17.2 mW, and the top's cover 983 um2 and draw 3.5 mW.

Floorplan
=========

Partition
---------

Utilization is standard cells, taps and macros over the core area, and the 54%
target holds for the routed design. The plan sized a first cut of about 139 um
square from the estimated cell area and 8 to 24% growth for the cells that
scan, the clock tree, hold fixing and repair add. The first placement at that
size showed 31% more cell area than the plan assumed, so we sized the outline
again from it, at 151.2 um of core. The first full pass routed at 52.3% on
that core, below the target, so the outline is now sized from the routed
area itself.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item (um2)
     - first cut (plan)
     - from first placement
     - from first full pass
   * - RAMs
     - 5,629
     - 5,629
     - 5,629
   * - standard cells and taps
     - 3,735 (estimate)
     - 5,700 (with scan)
     - 6,328 (routed)
   * - growth to routed
     - +8 to +24%
     - +18% (tree, hold, repair)
     - included
   * - cells routed
     - 4,034 to 4,631
     - 6,726
     - 6,328
   * - core for 54%
     - 17,900 to 19,000
     - 22,900
     - 22,143 (148.8 um square)
   * - core
     - 137.16 um square (18,813)
     - 151.2 um square (22,861)
     - 148.77 um square (22,133)
   * - die
     - 139.32 um square
     - 153.36 um square (23,519)
     - 150.93 um square (22,780)
   * - utilization
     - 60% at first placement
     - 50.2% placed, 52.3% routed (first full pass)
     - 51.6% placed, 54.0% routed expected

The first full pass (the clean rebuild of commit d4631b4) routed 11,957 um2 of
cells, taps and RAMs. At 54% that needs 22,143 um2 of core, 148.8 um square.
The core is rounded down to whole rows, 551 rows of 0.27 um (148.77 um), and
with the 1.08 um core margin the die is 150.93 um square, 22,780 um2, inside
the 22,800 um2 that the outline may take.

The floorplan check holds the routed utilization to 54% within one point
either way (53.0 to 55.0%). On a placed database it adds the growth that
placement does not yet hold. Between the placement and the routed database of
the first full pass the tree, hold and repair cells added 492 um2, which is
2.2 points of the new core. The tolerance is about half of that growth. Routes
of the same RTL differed by 0.1 point (2,780 to 3,058 hold cells), so a point
either way is ten times the spread seen, and the previous 153.36 um outline,
at 52.3% routed, fails.

The placed partition holds about 42,000 instances (6,782 flops, 2,646 port
buffers). Tie cells are shared. After placement each tied input gets a tie
cell beside it, and a tie then keeps up to eight loads whose own ties stood
within 4 um of it, which takes the partition from 840 tie cells to 113 (the
write-mask pins of each register file and the port buffers of outputs tied
low sit side by side). The clock tree and 2,000 to 3,000 hold cells bring the
partition to about 48,000, against the limit of 52,000.

Pins. The 2,647 signal ports sit on the top and bottom edges only, on M3 and M5
in alternating two-track slots, the M5 slots 48 nm clear of the M5 straps.
On the 150.93 um outline each half of an edge has 1,328 to 1,352 slots (about
930 on M3 and 400 to 420 on M5) for at most 670 pins.

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 12 12

   * - edge
     - ports
     - M3
     - M5
     - total
   * - bottom
     - PHY
     - 911
     - 397
     - 1,308
   * - top
     - controller, and at the centre ``clk``, ``rst_n``, scan, ``rty_``,
       ``log_`` and ``cfg_``
     - 940
     - 399
     - 1,339

Pseudo-channel 0 is in the left half and 1 in the right, as mirror images.
From the outer corner the bottom edge carries transmit, read command, restart,
ACK and receive, and the top edge write, read, completion, ``rty_`` and
``log_``. The centre of the top edge holds, left to right,
``cfg_wr_timeout``, ``scan_in``, ``rst_n``, ``clk``, ``scan_en``,
``scan_out`` and ``cfg_rd_timeout``. No pins are on the left and right edges.

Macros follow the data flow from the bottom (PHY) edge to the top (controller)
edge. Each half has its RAMs on the outer edge, mirrored (MY) in the left half
so that the pins, which the kit puts on one edge, face the half's logic.

==================  =====================================================
RAM                 place (lower-left corner, pseudo-channel 0, um)
==================  =====================================================
64x256 replay data  (1.08, 8.64), outer edge, next to the transmit side
64x28 replay entry  (1.08, 58.32), outer edge
64x64 tracker       (1.08, 114.48), upper outer corner, near the read pins
4 x 64x64 return    two by two at x 42.50 and 67.07, y 45.36 and 73.44,
buffer              the inner pair back to back with the other half's
==================  =====================================================

* The return buffers sit between the decoders below and the release mux
  above. A 16.2 um channel between the inner and the outer pair takes the
  inner pair's pins. A single column of four would have left no room above
  or below it.
* No macro is within 8 um of the top and bottom edges (8.64 um at the bottom,
  8.45 um above the trackers), which leaves bands of rows for port buffers
  and port registers.
* Rows are cut 1.08 um around every macro (halo). A soft placement blockage
  4 um deep in front of every macro pin wall keeps room for the hold buffers
  on the RAM inputs (about two per input) and for pin access.
* Macro origins are on a 2.16 um grid in y, aligned to rows and M4 tracks.
* Taps are placed every 25 um and as end caps.

Signals route M2 to M6, with M1 only for pin access, and the clock M4 to M6. The power grid is below, and
the M6 straps are the partition's supply pins. The RAMs' M4 supply bars are
joined by the M5 straps. Pins are placed after the grid, so that the M5 pins
keep clear of the M5 straps.

========  ================  ==========  ==========
layer     use               width (um)  pitch (um)
========  ================  ==========  ==========
M1, M2    followpins        0.018       0.54
M5        vertical straps   0.12        2.16
M6        straps and pins   0.288       4.32
========  ================  ==========  ==========

Top
---

The partition pitch is a whole number of M5 strap pitches (75 x 2.16 = 162 um),
so the channel between partitions is 11.07 um (12 um at most). The die is
2 x 4.32 + 4 x 150.93 + 3 x 11.07 = 645.57 um wide and 6.48 + 150.93 + 49.95
= 207.36 um high, the height rounded up to a whole 2.16 um step. The strip
takes 4.59 um of clearance under the top's RAMs, their 42 um and 3.36 um to
the top edge. The plan's 600 x 200 um assumed the 139 um partition.

* The four partitions sit in a row in name order, their bottoms at y = 6.48 um,
  with 4.32 um of rows under them for the PHY port buffers.
* A strip 49.95 um deep along the top edge holds the top's logic and the
  controller port buffers. The error-log RAM (MY) and the retry-queue RAM sit
  either side of the die centre, each 19.44 um from it, pins facing each
  other, with their bottom edge 4.59 um above the partitions (at least 4.32
  um on the 2.16 um grid), so that the partition clock trunk in the first
  row and the M6 straps beside it pass under them. Soft placement blockages
  keep the top's logic out of that corridor below each RAM and out of a 4 um
  strip in front of each RAM's pin wall, as in the partition, so that the
  trunk, the RAMs' pin wiring and the nets that pass below the RAMs find
  their tracks there.
* Controller pins are on the top edge at exactly the x and layer of the
  matching partition pin, and PHY pins on the bottom edge likewise, so both
  cross the top in straight lines. Controller lines within about 21 um of the
  middle channel route over the top's RAMs on M5 to M7 instead. The retry
  lane leaves on the bottom edge inside the middle channel. ``clk`` and
  ``rst_n`` are at the top-edge centre above the middle channel, on M5.
* The left edge carries ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` and
  ``scan_en`` on M4 in the strip, and the right edge ``ring_out_*``. Each
  chain's ``scan_in`` and ``scan_out`` stand together on the edge nearer its
  logic: chains 0 to 15 (partitions 0 and 1), 32 and 34 on the left, the
  others on the right.
* Signals route up to M7, and over the partitions on M7 only.

The top has 10,013 signal ports, of which 4,656 controller and 5,232 PHY
ports, and one port buffer each. The plan counted about 14,000 instances, of
which 9,900 port buffers. The first synthesis gave 9,429 logic cells against
the plan's 4,100, so we expected the placed top to hold about 19,500, within
its limit of 28,000 cells.

The final top of the mended RTL (run record "Make signoff of the mended
RTL", section "Top: ECO, slew and hold stages, finish and sign-off") was
built on this floorplan with those blockages and holds 22,247 placed cells,
of which 1,367 are hold cells and 318 clock tree cells, with an SLVT share of
1.4% and 443,031 um of signal wire. Its detailed route ends with no
violation, DRC reads no violation on the 273 windows that it ran on, LVS is clean, and the floorplan check
passes. Release 1.0's final top, built without the blockages, held 22,002
cells.

Power grid and IR drop
----------------------

M8 and M9 carry the top's power mesh. M6 and M8 both run horizontally, so the
top adds M7 straps over the whole die that land on each partition's M6 supply
pins, and joins them to M8. Outside the partitions the top has its own
followpins and M5 and M6 straps as the partition has. The M9 straps are the
top's supply pins, and the mesh is fed at bump sites on them, modelled as
pad-sized areas every 45 um along each strap, 145 sites in all (70 VDD and 75
VSS).

========  ================================  ==========  ==========
layer     use                               width (um)  pitch (um)
========  ================================  ==========  ==========
M7        straps onto the partition pins    0.544       4.32
M8        mesh, VDD and VSS 3.0 um apart    2.0         6.0
M9        mesh and pins, VDD and VSS        2.0         9.0 per net
          alternating 4.5 um apart
========  ================================  ==========  ==========

M8 and M9 carry no signals, so they are wide. Both are at the deck's 2 um
maximum (M9.W.5), a limit that the technology LEF does not hold. A bump's
16 um pad covers two M9 straps of its net, 9 um apart. The widths were chosen
on an earlier top layout (run record "Static IR drop of the top"). There,
both layers at 1.6 um, with M9 straps 45 um apart per net, left 2.0% of drop
with each partition's power spread over its area, against the top's 1.6%.
M9 straps 8 um wide under each bump read 1.1% but break the deck's width
rule.

The limit of 2% static IR drop per rail is shared between the levels, since
their drops add: 0.4% in the partition and 1.6% at the top. The plan's estimate
of about 190 mW in 572 x 190 um (1.75 W/mm2) put the top's drop at 1.4 to 1.9%
with 50 um bumps, hence the 1.6% share and the 45 um pitch. The final block
draws 438.7 mW by sign-off, with each partition counted at 104.6 mW, which is
3.3 W/mm2 over the 645.57 x 207.36 um die. The partition's short path from its
M6 pins to its cells was expected to need about 0.3%. Each RAM is taken at the
power in the memories table.

A first estimate of the placed partition, with the Liberty's RAM power (70 mW
in all instead of the table's 17.2 mW) and 20% input activity, gave 0.58% at
the 64x28 RAM's supply bars and at most 0.32% at the standard cells. The RAM
figure is over the 0.4% share with four times the table's RAM power, and the
sign-off run at the table's powers decides.

The final layouts of the mended RTL read the drops below (run record "Make
signoff of the mended RTL"). They take the
RAMs at the table's powers, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - static IR drop
     - share
     - final layouts
   * - partition, sign-off, worst rail
     - 0.4%
     - 0.378%
   * - top, sign-off
     - 1.6%
     - 2.07% (VDD), 2.21% (VSS), open as a limit of the tool
   * - top, partition power spread (``check-ir-spread``)
     - 1.6%
     - 0.95% (VDD), 0.93% (VSS)

The top's sign-off analysis takes each partition as one block and puts its
power on one point of each of the partition's M6 supply straps, on the
partition's centre line. Its worst drop is therefore at the centres of
partitions 2 and 3. ``check-ir-spread`` solves the same grid with each
partition's power laid over 8 x 8 tiles by its own instance power map, and
holds that to the 1.6% share. The top's sign-off IR row stays open in
``signoff/pending`` as a limit of the tool.

Clocks
======

One ``clk`` root feeds the four partitions and the top. The target is at most
600 ps insertion to every sink, RAMs included, and at most 100 ps skew, both
through the hierarchy, so the block balances with the PHY and the controller on
the same root.

================================  ======
budget                            ps
================================  ======
top trunk to each partition pin   250
partition, pin to every sink      300
spare                             50
total insertion                   600
================================  ======

The top builds a balanced trunk along the strip to each partition's clock pin.
It then delays the tree of its own flops and RAMs until their arrivals are
centred on the trunk's arrival plus the middle of the partition's internal
latency, at the slow corner. The RAMs' clock pins join the register tree after
the tree is built, balanced with the flops, since the macro tree that the tree
builder makes on its own clocks them early. Their 50 ps hold at FF is met by
hold cells on the RAM inputs, 1,400 to 2,800 per partition, and not by
clocking the RAMs early, which would spend the skew budget. This figure rests
on the typical-only RAM view and is an estimate.

In the partition the 24 RAM clock pins of the 14 RAMs leave the clock net
before the tree is built. Afterwards each pin gets its own buffer, a copy of
the nearest leaf buffer's cell, driven from that leaf buffer's input net and
placed in the pin-wall channel, so the RAMs sit at leaf depth. A RAM clock pin
is 25 fF, too much to hang bare on a leaf net. The tree uses SLVT buffers
(BUFx4 to BUFx12f, root BUFx16f), which cost about 2% of the cells against the
35% cap. Hold is repaired with 10 ps of margin at both corners, because a
partition's hold was 4 to 6 ps worse in flat timing than alone.

After the tree is built, a clock wire longer than 60 um gets a buffer only
where its loads see more than 60 ps of slew, since a buffer elsewhere adds a
stage to one subtree and nothing else. In the ECO a flop more than 20 um from
its driver, or on a net that also drives buffers, moves to the nearest leaf
net of its own gated or free tree that clocks registers.

The final layouts of the mended RTL give the arrivals below (run record
"Make signoff of the mended RTL", sections "Partition finish, views and
sign-off" and "Top: ECO, slew and hold stages, finish and sign-off"). The
rows of a level alone are the flow's closing reports, read on that level's
own layout, the top's with the partition's timing views. The rows through the hierarchy are from
``check-clock-hierarchy``, which reads the whole block flat from one SPEF in
which each net that crosses a partition pin is one network. The sessions
differ, so the rows of the two levels do not add up to the flat ones. The
figures rest on the abstract RAM views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ``clk`` arrival (ps)
     - SS
     - FF
     - TT
   * - partition alone, flops, from its ``clk`` pin
     - 226.2 to 283.3
     - 148.9 to 183.7
     -
   * - partition alone, RAM clock pins (14 RAMs)
     - 218.0 to 277.3
     -
     -
   * - partition alone, mean latency of its registers
     - 219.1
     - 145.0
     - 170.7
   * - top alone, partition ``clk`` pins, from the top's ``clk`` pin
     - 198.4 to 209.8
     - 130.7 to 146.8
     -
   * - top alone, top flops
     - 432.4 to 447.8
     -
     -
   * - top alone, top RAM clock pins (2 RAMs)
     - 436.5 to 444.5
     -
     -
   * - flat, every sink through the hierarchy
     - 370.9 to 441.5
     - 237.8 to 308.0
     - 292.9 to 351.2
   * - flat, skew through the hierarchy
     - 70.6
     - 70.2
     - 58.3

At SS the trunk takes at most 209.8 ps of its 250 ps and the partition at
most 283.3 ps of its 300 ps. Through the hierarchy every sink is within the
600 ps insertion and the 100 ps skew at each corner. The slew at the pins of
the clock tree is at most 16.4 ps in the partition and 45.7 ps at the top at
TT, against the limit of 60 ps.

``ring_clk`` (10 ns) is asynchronous to ``clk`` and reaches only the ring node
at the top, with 63.8 ps of skew at SS on the final layout. The only crossings
are the handshake and the two reset-status levels, each through ``lrb_sync``.
In ``shift`` both clocks run at 10 ns.

Clock gates sit only on wide pipeline registers. Each is enabled by its
register's valid or by reset, so that a gated register still sees the edge
that resets it, and its test enable is ``scan_en``.

Port budgets
============

Port delays count from the mean clock arrival at the port registers. Every
output comes from a flop and every input goes into a flop (ready inputs aside),
so each level has the budget below to itself. The time left inside the
partition still has to cover the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - outside the block
     - crossing the top
     - partition port delay
     - left inside the partition
   * - controller (``ctl_``)
     - 380 ps
     - about 80 ps (strip)
     - 460 ps
     - 483 ps
   * - PHY (``phy_``)
     - 425 ps
     - about 40 ps (band)
     - 465 ps
     - 478 ps
   * - partition to top (``rty_``, ``log_``, ``cfg_``, ``rst_n``, scan)
     - 400 ps in the top
     -
     - 543 ps
     - 400 ps
   * - ring (``ring_``, top only)
     - 5.0 ns
     -
     -
     -

The partition-to-top paths are flop to flop across the boundary in one cycle.
The two halves take 800 ps and leave 143 ps, which covers the 30 ps setup
uncertainty, 5% OCV on about 575 ps of clock that the two ends do not share
(29 ps), and 84 ps for the clock arrival difference of the two registers. The
port registers on both sides are therefore kept within 84 ps of each other,
which the flat timing check confirms.

Every port sees a BUFx4 driver and a 5 fF load in every mode, and minimum
delays are 0. In ``shift`` every port has 5.0 ns in and out against the 10 ns
clock. Scan ports are timed in ``func`` too (partition 543 ps, top core chains
380 ps, ring chain 5.0 ns on ``ring_clk``), so they need no exception.
``scan_en`` is 0 by case analysis in ``func`` and 1 in ``shift``.

The top's ``rst_n`` and ``ring_rst_n`` are asynchronous. Each is bounded by one
period of its own clock with clock latency ignored, and has no hold check. The
crossings between ``clk`` and ``ring_clk`` are bounded the same way by one
period of the capturing clock (943 ps into ``clk``, 10 ns into ``ring_clk``).
The bound into ``clk`` is the tighter on purpose, because the core side
captures the ring's address and data two ``clk`` edges after it sees the
synchronized request.

Cell list and threshold voltage
===============================

The product's volume ramp is qualified on a subset of cells. A script reads the
installed Liberty files and writes a don't-use list, within each Vt library:

* the smallest drive of every cell family that has a larger one (for example
  INVxp33, NAND2xp33, BUFx2, DFFHQNx1, SDFHx1, ICGx1)
* every AND-OR and OR-AND cell with a three-input group (AO31, AOI333, OA33
  and so on)
* the plain latches (DHL, DLL)

The RVT, LVT and SLVT libraries are loaded at every stage. RVT is the base
flavour, LVT serves the flops and the clock tree where timing needs it, and
SLVT goes only on critical paths. SLVT stays at or below 35% of standard-cell
instances per level, clock tree and hold buffers included. A per-level audit of
the routed netlist reports off-list instances, which must be zero, and the SLVT
share. Hold buffers stay on the list.

Scan
====

The design is full scan with clock gating. Each partition has eight chains
(``scan_in[7:0]``, ``scan_out[7:0]``). After placement each flop is swapped
for the scan flop of the same threshold voltage (SDFHx2 at the least, since
SDFHx1 is off the list), and the 6,782 flops are stitched by location into
chains of 847 or 848, each down and up one of eight vertical strips with an
equal share of the flops. Shift runs at 10 ns on both clocks, so a partition
chain shifts in 848 cycles, 8.48 us.

The top has 35 chains: bits 8C to 8C+7 of ``scan_in`` and ``scan_out`` are
partition C's chains, 32 and 33 the top's core chains on ``clk`` (1,017 and
1,018 flops), and 34 the ring chain on ``ring_clk`` (154 flops). No chain crosses clock domains, since the cell list
bars plain latches and so lockup latches. The chains invert, because the scan
flop has only QN. ``scan_en`` drives the scan enable of the flops and the test
enable of every clock gate. The chains are stitched after synthesis, so in RTL
``scan_out`` is tied to 0 and ``scan_in`` is unread.

Verification
============

Two small Murphi models check the protocol before the RTL: the link messages
(writes, cumulative ACK and NAK, timeout, read retry and poison) and the
scoreboard pipeline cycle by cycle. ``make model`` runs them in about five
minutes. Their sizes, their cover points and what they leave out are given in
the notes on the protocol models.

The message model found that a far end which only NAKs once per episode can
deadlock. One write is taken by the far end, its ACK is lost, and the write
timeout replays it. The far end sees a number behind the one it expects, starts
an episode and sends one NAK, and that NAK is lost too. From then on every
timeout replays entries the far end already has, it drops them without an
answer, and nothing retires. A controller waiting on ``ctl_pcP_wr_retired``
then waits for ever. The duplicate rule of section `Far end`_ (answer a
duplicate with an ACK) removes it, and every write variant of the model passes
with it. The case is a testbench run (lost ACK, then lost NAK).

The model also checked the repeat-NAK rule of section `Replay`_ under both
far-end behaviours and with quiet and premature timeouts, and the read side
(one attempt outstanding per slot, head timer only in wait, notices and
decisions carrying the sequence number) over 7.4 million states. Without the
head-timer rule it fails within 11 steps with a mismatched notice. It also
found the race between a retry's return and its issue notice, which is why the
far end must not answer a retry within 4 cycles.

The scoreboard model found three pipeline hazards, each now a rule of the
write path and a testbench case:

* A write taken at the edge at which a replay starts, and another one cycle
  later, meet the first replayed entry at the transmit register. Ready is
  therefore also loaded low at the edge at which a replay starts, from an
  in-window NAK or from an expiry that is not cancelled.
* The one write that can still be taken at the replay's start edge is written
  to the single-port replay RAMs at the replay's first read. The replay read
  waits while the input register holds a write.
* A replay read at the edge at which the same entry retires, or at the edge
  at which a NAK restarts the replay, sends an entry that is acknowledged or
  about to be sent again. The model's check treats that as an error, and with
  a flag check at the transmit register it passes every check (72,000
  states). The RTL has that check: the transmit register's valid takes the
  entry's flag as it stands after the retire, and a read launched at a
  restarting edge is dropped. A testbench case covers it.

A cycle-level reference model and a self-checking testbench of ``lrb_top``
check the RTL, and each partition is tested where it stands.

The workload run drives all eight pseudo-channels at full rate within the
round-trip bounds above and prints ``FIGURE write_tbps`` and
``FIGURE read_tbps``, which must reach 2.17. The headroom is 0.1% (2048 bits at
943 ps is 2.1718 Tb/s), so the run counts beats over the steady window from the
first to the last, at exactly the bench's clock period (471 and 472 ps
halves), and prints the cycle count. Runs of isolated, error-free reads print
``FIGURE read_latency_cycles``, the worst latency seen, which must be 7 or
less.
