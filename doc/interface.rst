=============================================
Link retry buffer: interface specification
=============================================

This is what the link retry buffer shows at its ports and registers. The
behaviour behind them is given in the specification, and this document cites it
where a rule is needed to check a port.

Conventions
===========

All ports are active high except the resets. Every port other than the ring
ports and ``ring_clk``/``ring_rst_n`` is in the ``clk`` domain and is sampled or
changes at its rising edge. A cycle is the time between two rising edges.

Registered ports
----------------

* Every output is driven straight from a flop. Between the flop and the pin
  there are buffers only. At the top, ``ctl_`` and ``phy_`` ports are wired to
  the partitions with only the port buffers that the flow adds, so they are
  registered inside the partition.
* Every input goes into a flop before it fans out. The only logic in front of
  that flop is its load enable and reset.
* Ready inputs (``ctl_pcP_cpl_ready``, ``rty_pcP_req_ready``) are the
  exception. They feed only next-state logic, that is the D inputs of flops and
  the RAM inputs sampled at the same edge.
* ``rst_n`` of the partition is already synchronized by the top. ``rst_n`` and
  ``ring_rst_n`` of the top go through two-flop synchronizers.

Valid and ready
---------------

A transfer happens at a rising edge at which valid and ready are both high.

* Ready outputs (``ctl_pcP_wr_ready``, ``ctl_pcP_rd_ready``) are flops and never
  depend on valid in the same cycle. The block looks at the payload only at the
  transfer, so the controller may raise, drop or change a request before it is
  taken.
* Valid outputs with a ready (``ctl_pcP_cpl_valid``, ``rty_pcP_req_valid``)
  stay high with the payload unchanged until the transfer. They never wait for
  ready before rising.
* Outputs without a ready (``phy_pcP_tx``, ``phy_pcP_rdreq``, ``phy_rty``,
  ``log_pcP``, ``rty_pcP_rsp``) carry one beat in every cycle in which valid is
  high, and the receiver must take it.
* Inputs without a ready (``phy_pcP_rx``, ``phy_pcP_ack``, ``rty_pcP_rsp``)
  are taken in every cycle in which valid is high, unless the logic behind
  them is in reset.
* While valid is low the payload of a port is not specified.

Reset values and timing
-----------------------

The top's ``rst_n`` passes a two-flop synchronizer, whose flops clear at the
first edge at which it is sampled low, and each partition registers the result
once more at its boundary. So, counting rising edges of ``clk`` at which the
top's ``rst_n`` is sampled low:

* the top's own outputs (``phy_rty_*``) take their reset values at the second
* the partitions' outputs (``ctl_pcN_*``, ``phy_pcN_*``) take theirs at the
  third
* for the partition alone, its outputs take theirs at the second edge at which
  its ``rst_n`` is sampled low

The reset values are 0 except ``phy_pcP_restart`` (1) and the ``cfg_`` signals
from the top (512 and 1024). In RTL ``scan_out`` is 0. Transfers made while
ready was still high, at the edges between the reset being sampled low and
taking effect, are discarded by the reset.

With e the first rising edge at which the top's ``rst_n`` is sampled high after
a reset:

* the top's logic leaves reset at e + 2 and the partitions at e + 3
* inputs of the partitions sampled at e + 3 and later are taken, earlier ones
  are ignored
* ready outputs and ``phy_pcP_restart`` change at edge e + 3, so the first
  transfer on ``ctl_pcP_wr`` or ``ctl_pcP_rd`` can be at edge e + 4
* a request offered earlier waits for ready

For the partition alone, with e the first edge at which its ``rst_n`` is
sampled high, the same happens at e + 1, and the first transfer is at e + 2.
The ring node behaves like the top's logic on ``ring_clk`` with
``ring_rst_n``. The minimum reset lengths are 128 ``clk`` cycles for ``rst_n``
and 8 ``ring_clk`` cycles for ``ring_rst_n``.

Partition ports (lrb_channel)
=============================

P is 0 or 1. Widths are in bits, and "reset" is the value after reset.

Clock, reset and scan
---------------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 8 54

   * - port
     - dir
     - width
     - reset
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, synchronous, from the top's synchronizer
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``
     - in
     - 8
     -
     - chain inputs, unread in RTL
   * - ``scan_out[7:0]``
     - out
     - 8
     - 0
     - chain outputs, tied to 0 in RTL

Controller, per pseudo-channel
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 8 54

   * - port
     - dir
     - width
     - reset
     - description
   * - ``ctl_pcP_wr_valid``
     - in
     - 1
     -
     - write request
   * - ``ctl_pcP_wr_ready``
     - out
     - 1
     - 0
     - high while fewer than ``IN_FLIGHT`` writes are unacknowledged and no
       replay runs
   * - ``ctl_pcP_wr_addr[19:0]``
     - in
     - 20
     -
     - write address
   * - ``ctl_pcP_wr_data[255:0]``
     - in
     - 256
     -
     - write data
   * - ``ctl_pcP_wr_retired[6:0]``
     - out
     - 7
     - 0
     - writes retired at the previous edge (0 to 64), in acceptance order,
       meaningful in every cycle
   * - ``ctl_pcP_rd_valid``
     - in
     - 1
     -
     - read request
   * - ``ctl_pcP_rd_ready``
     - out
     - 1
     - 0
     - high while fewer than ``IN_FLIGHT`` read slots are in use
   * - ``ctl_pcP_rd_addr[19:0]``
     - in
     - 20
     -
     - read address
   * - ``ctl_pcP_rd_tag[7:0]``
     - in
     - 8
     -
     - controller's tag, returned with the completion
   * - ``ctl_pcP_cpl_valid``
     - out
     - 1
     - 0
     - completion, in request order
   * - ``ctl_pcP_cpl_ready``
     - in
     - 1
     -
     - controller takes the completion
   * - ``ctl_pcP_cpl_data[255:0]``
     - out
     - 256
     - 0
     - read data, corrected, zero when poisoned
   * - ``ctl_pcP_cpl_tag[7:0]``
     - out
     - 8
     - 0
     - tag of the read
   * - ``ctl_pcP_cpl_poison``
     - out
     - 1
     - 0
     - the read failed after three retries

PHY, per pseudo-channel
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 8 54

   * - port
     - dir
     - width
     - reset
     - description
   * - ``phy_pcP_tx_valid``
     - out
     - 1
     - 0
     - write codeword, new or replayed
   * - ``phy_pcP_tx_code[287:0]``
     - out
     - 288
     - 0
     - codeword, four 72-bit words
   * - ``phy_pcP_tx_seq[7:0]``
     - out
     - 8
     - 0
     - write sequence number S
   * - ``phy_pcP_tx_addr[19:0]``
     - out
     - 20
     - 0
     - write address
   * - ``phy_pcP_rdreq_valid``
     - out
     - 1
     - 0
     - read command, one edge after the read request is accepted
   * - ``phy_pcP_rdreq_addr[19:0]``
     - out
     - 20
     - 0
     - read address
   * - ``phy_pcP_rdreq_seq[7:0]``
     - out
     - 8
     - 0
     - read sequence number R, one more than the last (modulo 256)
   * - ``phy_pcP_rx_valid``
     - in
     - 1
     -
     - read return
   * - ``phy_pcP_rx_code[287:0]``
     - in
     - 288
     -
     - returned codeword
   * - ``phy_pcP_rx_seq[7:0]``
     - in
     - 8
     -
     - read sequence number of the return
   * - ``phy_pcP_ack_valid``
     - in
     - 1
     -
     - ACK or NAK
   * - ``phy_pcP_ack_nak``
     - in
     - 1
     -
     - 1 for a NAK
   * - ``phy_pcP_ack_seq[7:0]``
     - in
     - 8
     -
     - last write sequence number received in order
   * - ``phy_pcP_restart``
     - out
     - 1
     - 1
     - link restart, high while the partition is in reset, falls at the first
       edge out of reset

Top interface, per pseudo-channel
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 8 54

   * - port
     - dir
     - width
     - reset
     - description
   * - ``rty_pcP_req_valid``
     - out
     - 1
     - 0
     - retry request of a failed slot
   * - ``rty_pcP_req_ready``
     - in
     - 1
     -
     - the top takes the request. A flop at the top, low in the cycle after a
       transfer, so one pseudo-channel transfers at most every second cycle
   * - ``rty_pcP_req_seq[7:0]``
     - out
     - 8
     - 0
     - read sequence number R, slot = R[5:0]
   * - ``rty_pcP_req_addr[19:0]``
     - out
     - 20
     - 0
     - read address, from the tracker
   * - ``rty_pcP_req_attempt[2:0]``
     - out
     - 3
     - 0
     - failed attempts so far, 1 to 4
   * - ``rty_pcP_rsp_valid``
     - in
     - 1
     -
     - answer to a retry request, 4 edges after its transfer when nothing
       waits, in request order
   * - ``rty_pcP_rsp_poison``
     - in
     - 1
     -
     - 0 issue notice (sent on the retry lane), 1 poison decision
   * - ``rty_pcP_rsp_seq[7:0]``
     - in
     - 8
     -
     - R of the request answered
   * - ``log_pcP_valid``
     - out
     - 1
     - 0
     - one event, at most one a cycle
   * - ``log_pcP_type[3:0]``
     - out
     - 4
     - 0
     - event type, 1 to 8, and 0 while ``log_pcP_valid`` is low
   * - ``log_pcP_seq[7:0]``
     - out
     - 8
     - 0
     - sequence number of the event, 0 while ``log_pcP_valid`` is low
   * - ``log_pcP_lost[2:0]``
     - out
     - 3
     - 0
     - events lost in the partition, counted one cycle after the loss (0 to
       7), every cycle
   * - ``log_pcP_corrected[2:0]``
     - out
     - 3
     - 0
     - 72-bit words corrected that cycle (0 to 4), every cycle

Configuration
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 8 54

   * - port
     - dir
     - width
     - reset
     - description
   * - ``cfg_wr_timeout[15:0]``
     - in
     - 16
     -
     - write timeout in ``clk`` cycles, static, changed only while idle
   * - ``cfg_rd_timeout[15:0]``
     - in
     - 16
     -
     - read head timeout in ``clk`` cycles, static, changed only while idle

That is 2,647 signal ports: 1,308 PHY, 1,164 controller and 175 others.

Top ports (lrb_top)
===================

Pseudo-channel N (0 to 7) is pseudo-channel N mod 2 of partition N/2 (rounded
down). The top's ``ctl_pcN_*`` and ``phy_pcN_*`` ports are exactly the
partition's ``ctl_pcP_*`` and ``phy_pcP_*`` ports, including
``ctl_pcN_wr_retired`` and ``phy_pcN_restart``, with the same widths, reset
values and timing, since they are wired straight through.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 8 54

   * - port
     - dir
     - width
     - reset
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous at the pin, at least 128 cycles
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asynchronous at the pin, at least 8 cycles
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in[34:0]``
     - in
     - 35
     -
     - chain inputs: 8C to 8C+7 partition C, 32 and 33 top core, 34 ring
   * - ``scan_out[34:0]``
     - out
     - 35
     - 0
     - chain outputs, same order, tied to 0 in RTL
   * - ``ctl_pcN_*``, ``phy_pcN_*``
     -
     -
     -
     - as the partition, N = 0 to 7
   * - ``phy_rty_valid``
     - out
     - 1
     - 0
     - retry command, at most one a cycle for the whole block
   * - ``phy_rty_pc[2:0]``
     - out
     - 3
     - 0
     - pseudo-channel N of the read
   * - ``phy_rty_addr[19:0]``
     - out
     - 20
     - 0
     - read address
   * - ``phy_rty_seq[7:0]``
     - out
     - 8
     - 0
     - read sequence number R, answered on ``phy_pcN_rx``
   * - ``ring_in_valid``
     - in
     - 1
     -
     - frame byte valid, ``ring_clk`` domain, left edge
   * - ``ring_in_data[7:0]``
     - in
     - 8
     -
     - frame byte
   * - ``ring_out_valid``
     - out
     - 1
     - 0
     - forwarded byte valid, two ``ring_clk`` cycles after the input, right edge
   * - ``ring_out_data[7:0]``
     - out
     - 8
     - 0
     - forwarded byte, modified as the specification's section Register ring
       node says

That is 10,013 signal ports. Inside the top, ``rty_pcN_req_ready`` and
``rty_pcN_rsp_*`` reset to 0, and ``cfg_wr_timeout`` and ``cfg_rd_timeout``
reset to 512 and 1024.

Transfers on each port
======================

Write (``ctl_pcP_wr``). Each transfer is one write with the next sequence
number S, starting at 0 after reset. It goes out on ``phy_pcP_tx`` at the next
edge with S and its address. Writes are retired in acceptance order, and the
sum of ``ctl_pcP_wr_retired`` over time equals the number of writes
acknowledged.

Read (``ctl_pcP_rd``). Each transfer is one read with the next read sequence
number R, starting at 0 after reset. It goes out on ``phy_pcP_rdreq`` at the
next edge. Every accepted read gives exactly one completion, in request order,
with its tag. Its data is the memory word, or zero with ``poison`` set after
four failed attempts.

Transmit (``phy_pcP_tx``). New writes go out in sequence order. A replay sends
the unacknowledged entries again in order, from the oldest, with the original
sequence number, address and codeword, one a cycle.

ACK (``phy_pcP_ack``). With O the oldest unacknowledged write and U the number
unacknowledged, d = (S - O + 1) mod 256. An ACK retires d writes, and a NAK
retires d writes and replays from the new oldest. d = 0 retires nothing and is
no error. d > U is out of window: the ACK or NAK is ignored and an event of type
6 is logged. Every NAK in window logs an event of type 2.

Receive (``phy_pcP_rx``). A return is taken only if its slot (R mod 64) is
allocated to read R and waits for data. Otherwise it is dropped with an event
of type 7. A taken return that is uncorrectable makes the slot retry and logs
type 1.

Retry request (``rty_pcP_req``). One request per failed slot, with R, its
address and the failed attempts so far. A slot has no second request until the
first is answered. A pseudo-channel has one request in progress at a time,
taking the failed head first and otherwise the lowest-numbered failed slot.

Retry response (``rty_pcP_rsp``). An issue notice (poison 0) or a poison
decision (poison 1) for R. It is taken only by the slot of R if that slot is
allocated to R and has a request with the top. Otherwise it is dropped with an
event of type 8.

Retry lane (``phy_rty``). The top issues a retry command for requests with 1
to 3 failed attempts, in the order that it took them, and answers each with a
notice. A request with 4 failed attempts gets a poison decision and an event of
type 9 instead.

Events (``log_pcP``). One event a cycle with a type from 1 to 8 and a sequence
number as the specification's section Error log gives. ``log_pcP_lost`` and
``log_pcP_corrected`` are counts for the cycle and are valid in every cycle,
whatever ``log_pcP_valid`` is.

Register ring
=============

Frames
------

A frame is 12 bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid``
high, and frames are separated by at least one cycle with ``ring_in_valid``
low, so a frame starts at most every 13 cycles. A cycle with ``ring_in_valid``
low restarts the node's count at byte 0. A 13th consecutive valid byte is an
error of the master, and the count wraps to byte 0. After a ring reset the node
neither parses nor forwards (``ring_out_valid`` low) until it has seen one cycle
with ``ring_in_valid`` low. The node is out of reset at the third rising edge
after ``ring_rst_n`` rises, and a frame is forwarded and parsed if its
preceding idle cycle is sampled at that edge or later, so that its byte 0
arrives at the fourth rising edge after the release or later.

=====  ==================================================================
byte   content
=====  ==================================================================
0      hop count, replaced by hop count minus 1 (modulo 256) at every node
1      [1:0] command, [7] done or valid, [6] error, [5:2] passed unchanged
2      register address [15:8]
3      register address [7:0]
4..11  data [63:56] in byte 4 down to data [7:0] in byte 11
=====  ==================================================================

Every byte on ``ring_in`` in cycle n is on ``ring_out`` in cycle n+2, and
``ring_out_valid`` follows ``ring_in_valid`` with the same delay, whatever the
core does. The node decrements byte 0 of every frame it parses, also one that
is later cut. It acts on a frame whose incoming hop count is 0. Acceptance and
the collect's flags are decided when byte 1 passes, and a write or read starts
only when byte 11 has arrived, so a cut frame does nothing even if byte 1
showed it accepted. When the node acts it writes bits 7 and 6 of byte 1 and,
for a collect, bytes 4 to 11. It passes every other byte as it came.

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - command
     - name
     - bit 7
     - bit 6
   * - 0
     - no operation
     - as sent
     - as sent
   * - 1
     - write
     - 1 if the node took the frame
     - 1 if busy or core seen in reset (write dropped)
   * - 2
     - read request
     - 1 if the node took the frame
     - 1 if busy or core seen in reset (request dropped)
   * - 3
     - read-data collect
     - 1 if a result is held (data in bytes 4 to 11), else 0 and data 0
     - 1 if a result is held and it is an error result (data 0)

A collect can show bits 7 and 6 both set (status byte 0xC3). That is an error
result, left by a read of an unknown address or by a read that a core reset
abandoned. The collect's flags and data are those of the holding register when
byte 1 passes, and a collect does not empty it. A read request empties it
when its access starts at byte 11, until its result lands, so a request cut
after byte 1 leaves the old result. A write leaves it alone.

Bit 7 on a write or read request means that the node took the frame, not that
the core made the access (see the core reset rows below).

With G the number of ``ring_clk`` cycles from byte 11 of an access frame to
byte 1 of the next frame at the same node, the master must keep G >= 16
between two access frames. The node may refuse (bit 6) an access up to G = 12
and a collect may find no result yet up to G = 9, more for a LOG_ENTRY read
that waits for event writes (up to about 260 ``clk`` cycles).

Registers
---------

Registers are 64 bits wide. Bits not listed read 0 and ignore writes, and only
data [31:0] of a write frame reaches the core. Writes to a read-only register,
and to an unknown address, are accepted (bit 7) and have no effect. A read of
an unknown address leaves an error result (collect: bits 7 and 6, data 0). A
read of LOG_CLEAR returns 0 without an error. The known addresses are 0x0000
to 0x0003, 0x0010 to 0x0017 and 0x0100 to 0x01FF.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 16 12 36

   * - address
     - name
     - access
     - bits
     - reset
     - content
   * - 0x0000
     - ID
     - RO
     - [63:0]
     - 0x4C52_4200_0000_0040
     - 0x4C52_4200_0000_0000 OR ``IN_FLIGHT`` (64)
   * - 0x0001
     - CONTROL
     - RW
     - [15:0]
     - 512
     - write timeout in ``clk`` cycles, drives ``cfg_wr_timeout``
   * -
     -
     -
     - [31:16]
     - 1024
     - read head timeout in ``clk`` cycles, drives ``cfg_rd_timeout``
   * - 0x0002
     - LOG_STATUS
     - RO
     - [8:0]
     - 0
     - log entries held, 0 to 256
   * -
     -
     -
     - [63:32]
     - 0
     - events lost since the last clear, saturating at 0xFFFF_FFFF
   * - 0x0003
     - LOG_CLEAR
     - WO
     - any
     -
     - any write empties the log and clears the lost count
   * - 0x0010 + N
     - CORRECTED
     - RO
     - [31:0]
     - 0
     - corrected 72-bit words of pseudo-channel N (0 to 7), saturating,
       cleared only by ``rst_n``
   * - 0x0100 + i
     - LOG_ENTRY
     - RO
     - [63:0]
     - 0
     - log entry i (0 to 255), oldest first, 0 for i at or above the count

Both timeouts must be at least 1. The write timeout should exceed the link
round trip plus ``IN_FLIGHT`` (one replay). A shorter one causes needless
replays but no error. The read timeout must exceed the read round trip plus the
retry lane's delay, because with a shorter one every attempt of a read can time
out, and a read of a healthy link then completes poisoned. Both may change only
while the block is idle, with no write unacknowledged and no read
outstanding. A change during traffic reaches the partitions within a few cycles
and may shorten or lengthen one running timeout, with no other effect. The
timers compare for equality and are 16 bits wide, so a timeout lowered below a
running count is lengthened by at most 65,536 cycles.

Log entry
---------

=========  ===================================================================
bits       content
=========  ===================================================================
[63:32]    cycle stamp, the 32-bit ``clk`` count when the event entered its FIFO
[31:24]    0
[23:20]    source, 0 to 7 for pseudo-channel N, 8 for the top
[19:16]    event type
[15:11]    0
[10:8]     pseudo-channel of the request for source 8, otherwise 0
[7:0]      sequence number
=========  ===================================================================

The types and their sequence numbers are given in the specification, section
Error log. The cycle stamp starts at 0 after ``rst_n`` and wraps.

Where requests meet
===================

Each row gives the outcome where two requests meet on one address, entry, slot
or resource, or says that the order is free. "Logged" means an event of the
type given.

Write path
----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - A write enters the transmit register at the edge at which an ACK
       retires
     - Both take effect. The window compare uses U before the new write, so the
       ACK never retires it (an ACK naming it is out of window), and U becomes
       U + 1 - d.
   * - One window entry is free and ``ctl_pcP_wr_valid`` is low
     - ``ctl_pcP_wr_ready`` alternates high and low, because each high cycle
       reserves the entry for a transfer at its edge. It stays high once an ACK
       frees more.
   * - An ACK arrives during a replay
     - It retires d entries. The replay skips retired entries that it has not
       sent, with up to three idle cycles per ACK, one for a read dropped at
       the retire edge and two for the jump, and it ends early if nothing is
       left. An entry retired by an ACK loaded at edge k is not loaded into
       the transmit register after edge k+1.
   * - A NAK arrives during a replay
     - It retires d entries (d may be 0) and the replay restarts from the new
       oldest entry. Logged (2). A replay read launched at the edge x that
       registers the restart is dropped, and the restarted replay loads its
       first codeword into the transmit register at x + 3.
   * - A NAK repeats the sequence number of the NAK that started the running
       replay
     - The replay restarts from the oldest entry, as for any NAK. Logged (2).
   * - An ACK or NAK with d > U
     - Ignored. No retire, no replay, the timer goes on. Logged (6).
   * - An ACK or NAK with d = 0
     - An ACK does nothing. A NAK replays the whole window (nothing if U = 0).
       Only the NAK is logged (2).
   * - The write timer expires at the edge at which an in-window NAK is taken,
       or one edge later
     - The NAK alone is acted on and logged. The timer restarts.
   * - The write timer expires while an in-window ACK with d >= 1 is in the ACK
       register, or was one cycle earlier
     - The ACK retires d entries and cancels the expiry. Nothing is logged and
       no replay starts. An ACK one edge later than that still lets the
       timeout be logged (3). The retired entry is sent again only if its ACK
       came after its replay read (specification, section Replay).
   * - The write timer expires at the edge at which an out-of-window ACK or NAK
       is taken
     - Both are logged (6 and 3) and the replay starts from O.
   * - A write is in the input register when a replay starts
     - It goes out first with its new sequence number, and the replay includes
       it.
   * - The write timer expires during a replay
     - The replay restarts from the oldest entry. Logged (3). This happens only
       if ``cfg_wr_timeout`` is shorter than a replay. With the restart
       registered at x, the timer is cleared at x and x + 1 and counts from the
       first read at x + 2, and the first codeword is loaded at x + 3. With a
       timeout of 1 the next expiry is registered at that load, so the oldest
       entry is sent every three edges until its ACK arrives.
   * - A write is offered while a replay runs
     - ``ctl_pcP_wr_ready`` is low. The write waits.
   * - The window is full
     - ``ctl_pcP_wr_ready`` is low until an ACK retires entries.
   * - The first ACK after reset
     - O = 0 and U = 0, so S = 255 does nothing and any other S is out of window
       and logged (6).

Read path
---------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - A return and the head timeout for one slot at the same edge
     - With the head in wait from edge w and timeout T, a return sampled at
       w + T is taken and no timeout is counted. One sampled at w + T + 1
       finds the slot failed and is dropped (7).
   * - An issue notice and a return for one slot at the same edge
     - The return is checked against the slot as it was before the notice, so
       it is dropped and logged (7). The slot waits for the retried read.
   * - A poison decision and a late return for one slot at the same edge
     - The return is dropped and logged (7), and the slot becomes poisoned.
   * - A late return after the issue notice
     - The slot is in wait again and takes it. The return of the retried read
       then finds the slot ready, free or reused and is dropped and logged (7).
   * - A return for a slot that is free, failed, requested, ready or poisoned,
       or whose read is not R
     - Dropped and logged (7). It is not decoded, and its corrected words are
       not counted.
   * - A notice or decision for a slot that is not requested, or whose read is
       not R
     - Dropped and logged (8).
   * - The release and a retry request both need the tracker
     - The release reads it. The retry request reads it only in a cycle in
       which the head is neither ready nor poisoned, which comes at the latest
       when the failed slot reaches the head. While the controller stalls a
       releasable head, retry requests wait.
   * - A failed or requested slot reaches the head
     - Release stops until the slot is ready or poisoned. The head timer does
       not run.
   * - ``rty_pcP_req_ready`` is low
     - The slot stays failed with its request held on ``rty_pcP_req``. If it
       is the head, release stops there. Nothing is dropped.
   * - The retry queue is full
     - Not reachable. The queue pushes and pops one request a cycle and holds
       at most two. The ready rule (at most 120 queued) would hold every
       pseudo-channel's request if it filled.
   * - ``ctl_pcP_cpl_ready`` is low
     - ``ctl_pcP_cpl_valid`` and the payload hold. Up to three completions are
       held and the release pauses. With ready high again one completion leaves
       every cycle.
   * - A poisoned slot at the head
     - Released in order with ``poison`` set, data 0 and its tag. Logged (5).
   * - A fourth failed attempt
     - The slot's request carries attempt 4 and the top answers with a poison
       decision. Logged (9) at the top.
   * - A read request meets the release of a slot
     - Both take effect. A new read never takes a slot released at the same
       edge, because ``ctl_pcP_rd_ready`` shows the freed slot one edge later.

RAM ports
---------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - A write accepted just before a replay starts, and the replay's first
       read of the single-port replay RAMs
     - The write is written to the RAMs and transmitted first, and the replay
       includes it. A replay never reads in a cycle with a RAM write.
   * - A return buffer write and the release read of the same slot
     - Never in one cycle. The slot becomes ready at the write edge and is read
       at a later edge.
   * - A tracker write for a new read and a read of the same slot
     - Never in one cycle. A slot is written one edge after its read is
       accepted, at least two edges after the release that freed it.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - Several pseudo-channels request a retry in one cycle
     - The top takes one a cycle, round robin. The others hold their requests.
       A pseudo-channel's ready is low in the cycle after its transfer.
   * - A push and a pop of the retry queue in one cycle
     - Both take effect. A request is popped one cycle after its push at the
       earliest.
   * - Several sources raise events in one cycle
     - Each goes to its own FIFO. The FIFOs are merged round robin, one RAM
       write a cycle. The order between sources is free, and within a source
       it is kept.
   * - An event write and a ring read of the log RAM in one cycle
     - The event write goes first. The ring read takes the next cycle with no
       event write, at the latest once the log is full.
   * - LOG_CLEAR while events arrive
     - The clear takes effect at one ``clk`` edge. An event belongs to the side
       of the clear on which the edge that writes it into the RAM, or adds it
       to the lost count, falls. Entries written before it are gone, and an
       event whose RAM write meets the clear is kept as entry 0. Events still in
       the FIFOs or the merge, and losses still on their way to the count, land
       after it, though they can have been raised up to about 40 cycles
       before.
   * - An event reaches a full log or a full FIFO
     - It is lost and counted in LOG_STATUS [63:32], three to four cycles
       later. Once the pipeline is idle, entries held plus the lost count equal
       the events written or counted since the last clear or reset, and the
       events raised since then if none was raised in the 40 cycles before the
       clear.
   * - A CORRECTED read meets an increment
     - The read returns the count before the increment.
   * - A LOG_ENTRY read meets an event write
     - The read returns the entry if i was below the count at the read's cycle,
       else 0.

Register ring
-------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - A write or read request reaches a busy node
     - Bit 6 set, bit 7 clear, the access is dropped. A pending read keeps
       going.
   * - A collect while a read is pending
     - Bit 7 clear and data 0.
   * - A read result lands while a collect passes
     - The collect reports the holding register as it was when byte 1 passed.
   * - A frame is cut short
     - It is forwarded as far as it went and has no effect. The next valid byte
       after the gap is byte 0.
   * - A frame passes a node in ring reset
     - It is lost, since ``ring_out_valid`` is low in reset and until the node
       has seen a cycle with ``ring_in_valid`` low after it.
   * - Ring reset ends in the middle of back-to-back frames
     - Not allowed, frames are separated by an idle cycle. The node drops the
       fragment under way and starts at the next frame.
   * - A write or read request while the core is in reset
     - Bit 6 set and the access dropped. The ring side sees the core reset start
       and end up to four ``ring_clk`` cycles late. An access whose byte 1
       passes between about 11 cycles before and 3 cycles after the core reset
       starts can get bit 7 and still end as in the next row, and one in the
       cycles after the end is still refused. A frame that got bit 7 raises no
       request if the node sees the core in reset at byte 11. Its write is
       dropped, and a read leaves an error result.
   * - Core reset during a ring handshake
     - A write is applied before the reset or not at all, and CONTROL returns to
       its reset value either way. A read completes with the right value
       (collect: bit 7) or is abandoned with an error result (collect: bits 7
       and 6, data 0). No other data is ever collected.
   * - Ring reset during a ring handshake
     - A write takes full effect in the core or none. A read result is
       discarded and the holding register is empty (collect: bit 7 clear). The
       next access waits until the core is idle.
   * - Both resets
     - The block returns to its reset state. Accesses are refused until both
       resets are released and the core-ready level has crossed, at most four
       ``ring_clk`` cycles after the later release. The first access then finds
       the reset values.
   * - A CONTROL write during traffic
     - Not allowed. If done, one running timeout may end early or late.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - ``rst_n`` alone in mid-traffic
     - Every unacknowledged write, outstanding read and held completion is
       discarded without a completion. The far end may have applied some of
       the writes, so their addresses hold the old or the new value. The retry
       queue, FIFOs and log are emptied, counters return to 0 and CONTROL to
       512 and 1024. ``phy_pcP_restart`` is high. The ring keeps forwarding
       frames.
   * - ``ring_rst_n`` alone in mid-traffic
     - Only the ring node resets. Traffic on ``ctl_``, ``phy_`` and ``phy_rty``
       goes on unchanged, and the configuration, log and counters keep their
       values.
   * - A request offered in the first cycles after a reset
     - Ready rises at edge e + 3 (section Reset values and timing), so a
       request offered earlier waits and is taken at e + 4. A return or ACK
       sampled at e + 3 is taken and checked as in the read and write path
       tables.
