====================================
Cardston-NIC interface specification
====================================

Cardston-NIC connects four serial links and four host streams through a self-routing
8x8 crossbar, and is configured over AXI4-Lite. Packets of eight 64-bit words are
source-routed, protected by CRC-32 on every link, and resent from a replay buffer when a
link corrupts or loses them. The timing budgets of the ports are given in the plan,
section Port budgets.

Ports of the top
================

All ports are active high unless their name ends in ``_n``. K is a link number (0 to 3)
and H a host port number (0 to 3).

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - main clock, 1.125 GHz
   * - ``rx_clkK``
     - in
     - 1
     - receive clock forwarded by link K's PHY, 781.25 MHz
   * - ``tx_clkK``
     - in
     - 1
     - transmit clock from link K's PHY, 781.25 MHz
   * - ``cfg_clk_out``
     - out
     - 1
     - cfg_clk (core_clk divided by 2), the clock of the AXI4-Lite master
   * - ``core_rst_n``
     - in
     - 1
     - reset of the core_clk and cfg_clk domains, asynchronous assertion
   * - ``rx_rst_nK``
     - in
     - 1
     - reset of link K's rx_clk domain, asynchronous assertion
   * - ``tx_rst_nK``
     - in
     - 1
     - reset of link K's tx_clk domain, asynchronous assertion

.. list-table:: Link K
   :header-rows: 1
   :widths: 30 8 8 12 42

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``linkK_rx_data``
     - in
     - 64
     - rx_clkK
     - received word
   * - ``linkK_rx_type``
     - in
     - 2
     - rx_clkK
     - block type of the received word
   * - ``linkK_tx_data``
     - out
     - 64
     - tx_clkK
     - transmitted word, registered
   * - ``linkK_tx_type``
     - out
     - 2
     - tx_clkK
     - block type of the transmitted word, registered

.. list-table:: Host port H
   :header-rows: 1
   :widths: 30 8 8 12 42

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``hostH_in_data``
     - in
     - 64
     - core_clk
     - in-stream beat
   * - ``hostH_in_valid``
     - in
     - 1
     - core_clk
     - beat offered
   * - ``hostH_in_first``
     - in
     - 1
     - core_clk
     - beat is a descriptor
   * - ``hostH_in_last``
     - in
     - 1
     - core_clk
     - beat is the last of its message
   * - ``hostH_in_ready``
     - out
     - 1
     - core_clk
     - beat accepted when valid and ready are high at an edge
   * - ``hostH_out_data``
     - out
     - 64
     - core_clk
     - out-stream beat
   * - ``hostH_out_valid``
     - out
     - 1
     - core_clk
     - beat offered
   * - ``hostH_out_first``
     - out
     - 1
     - core_clk
     - beat is a descriptor
   * - ``hostH_out_last``
     - out
     - 1
     - core_clk
     - beat is the last of its packet
   * - ``hostH_out_ready``
     - in
     - 1
     - core_clk
     - beat taken when valid and ready are high at an edge

.. list-table:: AXI4-Lite slave, clocked by cfg_clk
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - meaning
   * - ``s_axi_awaddr``
     - in
     - 12
     - write address, byte offset
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - byte strobes, bit i for ``wdata[8i+7:8i]``
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - write response, 2'b00 OKAY or 2'b10 SLVERR
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - read address, byte offset
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - read response, 2'b00 OKAY or 2'b10 SLVERR
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - read data handshake

The slave has no protection signals. ``cfg_clk_out`` is a forwarded clock, and the
AXI4-Lite ports are timed against it.

.. list-table:: Scan
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - 1 in shift mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 21
     - chain inputs
   * - ``scan_out``
     - out
     - 21
     - chain outputs

Bits [4K+3:4K] of ``scan_in`` and ``scan_out`` are link K's chains (chain 4K on rx_clkK,
4K+1 on tx_clkK, 4K+2 and 4K+3 on core_clk). Bits [19:16] are the top's core_clk chains
and bit [20] is the cfg_clk chain.

Packets
=======

A packet is exactly eight 64-bit words. Word 0 is the header, words 1 to 6 are the
payload and word 7 is the trailer. Payload words beyond the header's count are 0.

.. list-table:: Header word
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [63:40]
     - route, eight hops of 3 bits, the current hop in [42:40]
   * - [39:32]
     - tag, from the host descriptor
   * - [31:29]
     - count of valid payload words, 1 to 6 (a receiver takes 0 and 7 as 6)
   * - [28]
     - first packet of a host message
   * - [27]
     - last packet of a host message
   * - [26:24]
     - reserved, 0
   * - [23:16]
     - seq, the link sequence number, written by the link transmitter
   * - [15:8]
     - ack, the cumulative acknowledge, written by the link transmitter
   * - [7:0]
     - credit, the cumulative credit count, written by the link transmitter

On a link the trailer holds 0 in [63:32] and the packet's CRC in [31:0]. Inside the
design the trailer is carried as 0 with a separate flag (``bad``) that marks the packet
nullified, and the link transmitter writes the CRC. A host port writes 0 into the seq,
ack and credit fields, and each link transmitter overwrites them on every transmission.

Routing
-------

The crossbar's ports are numbered 0 to 3 for link0 to link3 and 4 to 7 for host0 to
host3. At each crossbar the current hop, route[42:40], names the output. The crossbar
passes the header on with the route shifted right by 3 bits and zero filled, so the
next hop moves into [42:40]. A route thus carries up to eight hops, and a packet that
reaches a host port carries the remaining hops.

CRC
---

The CRC is CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF), as computed by Python's ``zlib.crc32``. Bytes are
taken from each word least significant byte first. A packet's CRC covers words 0 to 6
as sent on the link (56 bytes, starting with word0[7:0]). A control word's CRC covers
bits [63:32] (4 bytes, starting with [39:32]).

A received trailer whose [31:0] equals the CRC is good. One that equals the bitwise
inverse of the CRC marks a nullified packet. Any other value marks a failed packet.

Link interface
==============

Words and block types
---------------------

Each link carries one 64-bit word per link clock in each direction, with a 2-bit block
type.

.. list-table::
   :header-rows: 1

   * - type
     - word
   * - 2'b00
     - idle, data 0 when sent, dropped at receive
   * - 2'b01
     - control word
   * - 2'b10
     - packet header (word 0)
   * - 2'b11
     - packet body (words 1 to 7)

A packet is sent as a header and seven body words in order, normally on consecutive
link cycles. When the transmit FIFO runs empty, idle words are sent, also inside a
packet. A receiver drops idle words before framing, so an idle word inside a packet
does no harm. Control words are sent only between packets. Body words with no open
packet are dropped at receive.

.. list-table:: Control word
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [63:60]
     - opcode, 4'b0001 ACK, 4'b0010 NAK, 4'b0100 INIT
   * - [59]
     - seen, INIT only, set when the sender has received an INIT since its own reset
   * - [58:56]
     - reserved, 0
   * - [55:48]
     - ACK: the cumulative acknowledge. NAK: the expected sequence number. INIT: 0
   * - [47:40]
     - credit, the cumulative credit count
   * - [39:32]
     - reserved, 0
   * - [31:0]
     - CRC over bits [63:32]

A control word whose CRC fails is dropped at receive. A control word with a good CRC
and any other opcode has no effect.

Link states
-----------

Each link end has three states, DOWN_SEND, SEEN_SEND and UP. Packets, ACK and NAK are
exchanged only in UP.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - state
     - sends
     - leaves on
   * - DOWN_SEND
     - INIT with seen 0
     - any INIT received, to SEEN_SEND
   * - SEEN_SEND
     - INIT with seen 1
     - INIT with seen 1 received after at least one INIT with seen 1 was sent, to UP
   * - UP
     - packets, ACK and NAK
     - INIT with seen 0 received, to SEEN_SEND through clearing

A link end sends one INIT as soon as it enters DOWN_SEND or SEEN_SEND, and then one
every 64 core cycles (about 44 link cycles) until it is UP. While the link is held in
reset (the core side of an rx, tx or core reset, or a disabled link) it sends no INIT;
the first leaves in the first core cycle after the reset ends. The bench checks this in
every run: two INIT words with seen 0 less than 28 core cycles apart at the link pins,
with no reset of the link between them, fail it. The bound leaves room for a first INIT
that waits behind the words still in the transmit FIFO after an rx reset. While not UP, it drops the
partner's packets, ACK and NAK words. The credit field of an INIT is applied in every
state. INIT with seen 0 received in SEEN_SEND is ignored.

On entering UP, a link end sends one ACK word, unless a header or NAK, which carries the
counts, leaves first. In UP it answers an INIT with seen 1 with one INIT with seen 1, in
case the partner missed its last one, but only until the first ACK, NAK or header from
the partner has arrived since it entered UP. A partner that is still in SEEN_SEND sends
none of these and so gets its answer, while two ends that are both UP do not answer each
other without end.

A link end is held in DOWN_SEND while any of its resets is asserted or its
``LINK_ENABLE`` bit is 0, and sends no INIT while the bit is 0. While any of these
conditions holds, and for ``REPLAY_TIMEOUT`` core cycles after the last of them ends
(the value held when the last of them ends), the link end drops every received word,
INIT included, while it sends INIT with seen 0 as usual. Inside the partition a reset ends 6 core cycles after its pin rises, so the quiet
time ends ``REPLAY_TIMEOUT`` + 6 core cycles after the release. Words of the old session
that are still on the link are then lost and cannot be taken into the new session.
``REPLAY_TIMEOUT`` must therefore be more than 0 and exceed the round trip of a word and
its answer through the link, both FIFOs and the partner's link control, which the replay
timer needs as well. The partner's first answer usually falls inside the quiet time and
is dropped, so the link comes up after the quiet time and up to one INIT period
(64 core cycles) more: about 1,100 core cycles with the reset value.

An rx reset does not touch the tx FIFO, so after it up to ``FIFO_DEPTH`` words and one
packet of the old session that were already on their way out can still leave.

Clearing
--------

A link end clears its state once, in the first cycle in which it is reset or disabled,
and whenever it receives INIT with seen 0 in UP.

- The expected sequence number E and the next sequence number to send become 0.
- An open received packet is ended nullified.
- The credit count C becomes 16 less the receive queue slots still allocated. Each slot
  still allocated, whatever its packet, returns a credit when it drains, so the
  partner's credits add up to 16 again.
- The last credit count received from the partner becomes 0, unless an INIT arrives in
  the same cycle.
- Every complete packet in the transmit store is discarded and its slot returned to
  the crossbar. A packet whose header arrived from the crossbar before the clearing is
  discarded when its last word arrives. A packet whose header arrives in the clearing
  cycle or later is kept, and is sent, numbered from 0, once the link is UP.
- A packet that is being sent on the link is finished as it is, unless the transmit
  FIFO is reset. A header that enters the transmit FIFO after the clearing carries the
  cleared counts.

Packets unacknowledged at the clearing are lost at this layer.

Transmission
------------

The transmit store holds 64 packets. A packet from the crossbar takes the next free
slot and the next sequence number, in arrival order, and packets are sent in sequence
order. The first transmission of a packet needs a credit, and a replay needs none. The
sender's available credits are the last credit count received from the partner less
the next sequence number to be sent first, modulo 256. A result with bit 7 set counts
as no credit.

Every header sent carries the sequence number and the current acknowledge and credit
counts of the sending end, on replays too. The acknowledge count is E - 1, the last
sequence number accepted in order.

At each packet boundary the transmitter sends, in this order of priority, a NAK when
one is due, an INIT when one is due, the next packet (a replay, or a first transmission
with a credit), or an ACK word. An ACK word is sent when nothing else is to be sent and
any of the following holds:

- the acknowledge or credit count has changed since the last header, ACK or NAK sent,
- a duplicate has been received, or the link has entered UP, since the last header, ACK
  or NAK sent, counting one sent in the same cycle,
- no header, ACK or NAK has been sent for 255 core cycles in UP.

Because both counts are cumulative, a lost ACK or credit is made good by the next one
that arrives.

An acknowledge a, carried by a header whose trailer passed, by an ACK word, or as a - 1
by NAK(a), frees every stored packet up to and including a when a lies within the
unacknowledged window, and is ignored otherwise. Each freed slot returns one packet
credit to the crossbar, at most one per core cycle. A slot whose packet is still being
read for sending returns its credit when the read ends.

Reception
---------

The receiving end keeps E, a flag nak_sent, C and 16 queue slots. The sequence number S
of each header is compared with E when the header is read from the receive FIFO. A slot
is allocated at the header of an accepted packet and freed when the packet's last word
is issued to the crossbar, which is when it drains.

An in-sequence packet (S equal to E) that finds a free slot is accepted. It is written
into the slot and offered to the crossbar before its trailer arrives. At a good trailer
E is incremented, nak_sent is cleared and the packet is acknowledged. C is incremented
in the core cycle after the slot of a packet accepted in sequence (good or nullified)
drains.

The receive queue offers its packets to the crossbar in arrival order, one at a time.
When a packet starts depends on the output that the current hop of its header names.

.. list-table:: Start of a packet towards the crossbar
   :header-rows: 1
   :widths: 34 66

   * - packet
     - starts
   * - for a link output, route[42] of word 0 clear
     - on its first word, through the empty-queue bypass when the queue is empty
   * - for a host output, route[42] of word 0 set
     - once four of its words are stored, or once it has ended with fewer, when an
       early header, INIT, a reset or the receive timeout ends it nullified

Link words arrive one every 1.44 core cycles, so a packet for a host output that starts on
its fourth word finds each later word stored before it is read at one word a cycle, and
holds the host output for eight cycles. Only idle words inside the packet, sent by a
partner whose transmit FIFO ran empty, can leave a gap at the output. A packet's bad
flag stays on word 7 whichever way it starts, and the words that a cut packet lacks are
supplied as 0 (section Nullified packets). A packet that follows another in the queue
starts when the last word of the one before has been read. A packet for a link output
directly behind one for a host output therefore waits a few core cycles longer than at
an empty queue, and stays within the hop latency of the plan (section Latency). No
packet starts while the link sees a stop request, of its own region or of the crossbar
and registers region (section Region stop).

ACK and NAK words are applied only in UP. The acknowledge and credit fields of a
received header are applied in UP, as if an ACK word had arrived, only once its trailer
has proved good or nullified, whatever happens to the packet itself.

Errors and replay
-----------------

.. list-table:: Received packets by sequence number and trailer
   :header-rows: 1
   :widths: 24 16 60

   * - sequence
     - trailer
     - outcome
   * - S = E, slot free
     - good
     - accepted, E + 1, nak_sent cleared, acknowledged
   * - S = E, slot free
     - nullified
     - forwarded with bad set, E + 1, nak_sent cleared, acknowledged, not counted as
       received bytes
   * - S = E, slot free
     - failed
     - forwarded with bad set, E unchanged, NAK(E) if nak_sent is 0, then nak_sent set
   * - S = E, no slot free
     - any
     - dropped, no ACK and no NAK, resent on the sender's replay timer
   * - (E - S) mod 256 in 1 to 128
     - good or nullified
     - duplicate, dropped, ACK of E - 1
   * - S ahead of E
     - good or nullified
     - dropped, NAK(E) if nak_sent is 0, then nak_sent set
   * - any dropped packet
     - failed
     - NAK(E) if nak_sent is 0, then nak_sent set

A NAK(n) within the window first acknowledges n - 1 and then makes the sender go back
and resend from n, go-back-N. A NAK(n) with n equal to the next sequence number to be
sent only acknowledges. A NAK(n) is also only an acknowledge when the sender has already
gone back to n, by a NAK or by the timer, and has not sent n first-time since. One error
therefore causes one replay.

The replay timer counts core cycles while packets are unacknowledged. It restarts on an
acknowledge that frees a packet, on a go-back and at clearing. When it reaches
``REPLAY_TIMEOUT`` (0 acts as 1), the sender goes back to the oldest unacknowledged
packet. A go-back takes effect at the next packet boundary, and a packet being sent is
always finished.

A slot of a failed packet frees without a credit, because its replay, which is charged
no credit, takes a slot again. A failed packet still holds its slot while it drains, so
a replay may find no free slot. It is then dropped without ACK or NAK and resent on the
replay timer.

Nullified packets
-----------------

A packet is nullified when a trailer's bad flag is set inside the design, and it is
sent on a link with the inverted CRC. Every consumer discards it. A host port rewinds
its receive staging buffer and the packet never leaves on the out-stream.

A link transmitter treats a nullified packet from the crossbar like any other. It keeps
its sequence number, transmit slot and credit, is sent and replayed with the inverted
CRC, and is freed by an acknowledge. The receiver accepts it in sequence, acknowledges
it, forwards it with bad set and returns its credit when its slot drains.

An open received packet, one whose header has arrived, is ended nullified by any of:

- a header that arrives before its eighth word,
- an INIT word,
- a reset of any domain of the receiving port,
- the receive timeout, in the 64th consecutive core cycle in which no word of the
  packet has been read from the receive FIFO.

The queue's read side supplies the missing words as 0 with bad set on word 7. E is
unchanged, no NAK is sent and no credit is returned (except at clearing), so the sender
resends the packet on its replay timer or on a NAK drawn by a later packet. The receive
FIFO reader is never held and the PHY is never stalled.

Host streams
============

In-stream
---------

A beat moves when ``hostH_in_valid`` and ``hostH_in_ready`` are both high at a core_clk
edge. A message is one descriptor beat, with ``in_first`` set, followed by 1 or more
payload beats, with ``in_last`` set on the final payload beat.

.. list-table:: Descriptor beat
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [63:40]
     - route
   * - [39:32]
     - tag
   * - [31:0]
     - ignored

The host port cuts the payload into packets of up to six words. A packet is closed at
its sixth word, at the beat with ``in_last``, or by a descriptor that cuts its message
(section In-stream special cases). Each packet's header holds the route, the tag, the
count of valid payload words and the first and last packet flags of the message, with
bits [26:0] 0. Unused payload words and the trailer are 0. A message of N payload beats
gives ceil(N / 6) packets.

``in_ready`` is high while the port's ``HOST_ENABLE`` bit is 1, its region's stop
request is not seen and its send staging buffer has at least 4 free packet slots of its
64. A packet takes a slot at its first payload word and frees it when its last word
leaves for the crossbar. ``in_ready`` follows the free slot count two core cycles late,
so a port can hold 62 packets. The port processes one beat per cycle and never stalls a beat
that it has taken.

Send order
----------

A host port's closed packets leave for the crossbar in the order in which they were
closed, whatever their outputs. The crossbar and the links keep the order of every
path, so a receiver sees each source host's packets in closing order.

The send side starts the oldest closed packet at each packet boundary, which is every
cycle in which it is not sending a packet and the cycle in which the last word of the
current packet leaves. Each word waits for a word credit as usual. A packet whose output
is taken by other inputs waits at the crossbar input for its round-robin grant, and the
packets closed after it wait behind it in the same input. The plan bounds that wait
(section Host send side). Packets started back to back leave at one word per cycle
while word credits last. A row write into the send staging buffer delays a row read
without leaving a gap in the words, except that the two writes in a row after a cut
followed by a one-beat message cost one cycle.

A packet for an output whose ``DISCARD`` bit is set is granted without a credit,
dropped and counted in that output's ``DROP_COUNT``, and its slot is freed. While the
port's ``HOST_ENABLE`` bit is 0, ``in_ready`` is low and packets already closed still
leave. While the stop request of the port's own region or of the crossbar and registers
region is seen, no packet starts, and one already started is finished. A core reset
empties the queue and frees all 64 slots, and the packets queued are lost. After it the
in-port accepts a message as after any core reset (section Resets).

Out-stream
----------

Every good packet from the crossbar leaves as one descriptor beat with ``out_first``
set, followed by count payload beats with ``out_last`` set on the final one. The
descriptor beat is the header word as received from the crossbar, with the route as the
crossbar passed it on and the seq, ack and credit fields as they were. Packets leave in
the order in which they arrived from the crossbar, and a nullified packet never leaves.
A packet is staged whole before its descriptor beat leaves, because its trailer's bad
flag decides whether it leaves at all. Once ``out_valid`` is high, it and the beat stay
unchanged until ``out_ready`` is high.

In-stream special cases
-----------------------

- A descriptor beat with ``in_last`` set, having no payload, is accepted and dropped.
- A beat with ``in_first`` set in the middle of a message ends the open message and
  starts a new one. A partial packet of 1 to 5 words is sent with the last flag set and
  count equal to the words so far. When the open message is at a packet boundary, with
  no words pending, nothing is sent, and the packet sent before keeps its last flag
  clear. This also covers a descriptor that directly follows a descriptor.
- The beat after a beat with ``in_last`` must have ``in_first`` set. One that does not
  is discarded, as are the beats after it up to the next beat with ``in_first``.
- After a core reset the in-port accepts and discards beats until a beat with
  ``in_first`` set, which starts a message.
- ``in_ready`` is low in reset and while the port's ``HOST_ENABLE`` bit is 0. Clearing
  the bit in mid-message lowers ``in_ready`` at the second core_clk edge after the cfg_clk
  edge at which the register changes. The open message and its partial packet stay open, packets already closed are
  still sent, and setting the bit again continues the message.
- A route that names the host port's own output is served like any other, and the
  packet returns on the port's own out-stream.

Crossbar
========

Each crossbar input has a buffer of 6 words, a head register (the crossbar's input
register) and 5 words behind it. The port that feeds it holds 6 word credits after
reset (``XBAR_CREDITS``), sends a word only while it holds a credit, and need not send
a packet's words back to back. The credit loop of an input is 5 core cycles (the port's
register, the head register, the pop, the crossbar's credit register and the port's
credit counter), so 6 credits sustain one word per cycle. The input counts the words,
and every eighth word from reset on is a header. When a header reaches the head
register, its current hop is decoded into a request for that output and its route is
shifted. The input returns one word credit,
one cycle after each word leaves the head.

Each output has a round-robin arbiter over the eight inputs. After a grant to input g,
inputs g + 1 to 7 come first, then 0 to g. After reset input 0 comes first. An output
that is not locked grants when it holds a packet credit or discards. Request, grant and
mux select settle in one cycle into the output register, so a header at the head
register leaves on the output one cycle later. The output then stays locked to its
input for the packet's eight words. Each word passes as it reaches the input's head,
so a gap at the input, such as a packet arriving at a link's pace, is a gap at the
output. A destination accepts the words of a packet with gaps.

Each output counts packet credits, 64 after reset, one for each free packet slot of its
destination (a link's transmit store or a host port's receive staging buffer). A grant
spends one. The destination pulses its credit once for each slot it frees, and the
output counts the pulse two cycles later.

An output whose bit in ``DISCARD`` is set grants without credits and spends none. It
drops the packet, keeping its valid low for the eight words, and increments its
``DROP_COUNT``. The words still leave the input and return their word credits. The bit
is sampled at the grant and holds for the whole packet.

Registers
=========

The registers are an AXI4-Lite slave with 32-bit data and a 12-bit byte address, on
cfg_clk. Byte strobes apply to writes. At most one read and one write are in flight.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 22 8 14 42

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x434E0001
     - identification
   * - 0x004
     - ``LINK_ENABLE``
     - RW
     - 0xF
     - [3:0] link enables
   * - 0x008
     - ``HOST_ENABLE``
     - RW
     - 0xF
     - [3:0] host port enables
   * - 0x00C
     - ``CLOCK_ENABLE``
     - RW
     - 0x1FF
     - [3:0] link regions, [7:4] host regions, [8] crossbar and registers region. A
       cleared bit asks its region to stop (section Region stop)
   * - 0x010
     - ``DISCARD``
     - RW
     - 0x00
     - [7:0] discard at crossbar output 0 to 7
   * - 0x014
     - ``REPLAY_TIMEOUT``
     - RW
     - 0x0400
     - [15:0] replay timer and quiet time after a reset, in core cycles, more than the
       link's round trip
   * - 0x018
     - ``STATUS``
     - RO
     -
     - [3:0] link K is UP. [12:4] the clock of region r is stopped (bit 4 + r, with r the
       bit of the region in ``CLOCK_ENABLE``)
   * - 0x040 + 4k
     - ``DROP_COUNT`` k
     - RO
     - 0
     - [15:0] packets dropped by discard at output k (k 0 to 7), wraps
   * - 0x100 + 16k
     - ``LINKk_RX_BYTES_LO``
     - RO
     - 0
     - bytes received on link k, bits [31:0]
   * - 0x104 + 16k
     - ``LINKk_RX_BYTES_HI``
     - RO
     - 0
     - captured bits [63:32]
   * - 0x108 + 16k
     - ``LINKk_TX_BYTES_LO``
     - RO
     - 0
     - bytes sent on link k, bits [31:0]
   * - 0x10C + 16k
     - ``LINKk_TX_BYTES_HI``
     - RO
     - 0
     - captured bits [63:32]
   * - 0x180
     - ``TIMER_LO``
     - RO
     - 0
     - global timer, bits [31:0]
   * - 0x184
     - ``TIMER_HI``
     - RO
     - 0
     - captured bits [63:32]

Unused bits read 0 and ignore writes. No register has a writable bit above bit 15, so
``s_axi_wdata[31:16]`` and ``s_axi_wstrb[3:2]`` have no effect.

Access rules
------------

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - read or write of a mapped register
     - OKAY
   * - write to a read-only register
     - OKAY, the write is ignored
   * - read of an unmapped or unaligned offset
     - SLVERR, data 0
   * - write to an unmapped or unaligned offset
     - SLVERR, the write is ignored

Access timing
-------------

The table below counts cfg_clk edges from the handshake of an access, which for a write
is the later of its address and data handshakes. A read of a counter, drop count, timer or
``STATUS`` returns the value held just before cfg_clk edge 2, so a count at that edge
shows in the next read. A read of a control register returns the value at edge 3.

.. list-table:: Access timing
   :header-rows: 1

   * - access
     - edge
     - event
   * - read
     - 0
     - ``arvalid`` and ``arready`` high, ``arready`` then low
   * - read
     - 3
     - ``rvalid`` high with ``rdata`` and ``rresp``
   * - read
     - the edge that takes the response
     - ``arready`` high again, the next read handshake at the following edge
   * - write
     - 0
     - later of the address and data handshakes, each ready low after its own handshake
   * - write
     - 3
     - register updated, ``bvalid`` high with ``bresp``
   * - write
     - the edge that takes the response
     - ``awready`` and ``wready`` high again

A written value reaches the link ports and host ports one core cycle after the cfg_clk
edge at which the register changes, and a host port's ``in_ready`` one core cycle
later.

Counters and timer
------------------

The byte counters and the global timer are 64 bits wide, count on core_clk and wrap.
A link's receive counter adds 64 for every packet accepted in sequence with a good
trailer. Its transmit counter adds 64 for every packet trailer written into the
transmit FIFO, first transmissions and replays alike, nullified packets included. Bits
[5:0] of a byte counter are therefore always 0. The global timer counts core_clk cycles
of the crossbar and registers region since the end of core reset.

The counters, the drop counts and the timer stop while the clock of the crossbar and
registers region is stopped (``STATUS[12]`` is 1), and continue from their values when
it runs again, so the timer does not count the stop. Packets that running links accept
or send meanwhile are not counted. Reads keep working while the clock is stopped,
because the read path and the capture registers run on the ungated core_clk. A read
then returns the value at which the register stopped, and a ``_LO`` read captures the
stopped high word. ``STATUS[3:0]`` keeps the value that it had when the clock stopped,
while ``STATUS[12:4]`` is read from the ungated enable flops. The AXI4-Lite side and
the ``CLOCK_ENABLE`` bits run on clocks that are never gated, so the bit can always be
set again.

A read of a ``_LO`` register returns the live low word and, at the same core_clk edge,
captures the counter's high word into that counter's own capture register. A read of the
matching ``_HI`` register returns the captured word. Reading ``_LO`` and then ``_HI``
therefore gives one consistent 64-bit value. A ``_HI`` read returns 0 until the first
``_LO`` read after reset.

Link enable
-----------

A link whose ``LINK_ENABLE`` bit is 0 holds both its FIFOs in reset, so the receive FIFO
is never written, sends idle words and stays in DOWN_SEND without sending INIT. Setting
the bit flushes both FIFOs with all clocks running and takes the link through INIT.

Region stop
-----------

The design has nine clock regions, each behind a clock gate of its own and a bit of
``CLOCK_ENABLE``: link partition K (bit K), host port H (bit 4 + H), and the crossbar
with the core_clk side of the registers (bit 8). Software stops a link or host region in
this order, and restarts it in the reverse order:

1. clear the port's bit in ``LINK_ENABLE`` or ``HOST_ENABLE``,
2. set the bit of its crossbar output in ``DISCARD``,
3. clear the region's bit in ``CLOCK_ENABLE``, then, where software must know that the
   clock has stopped, read ``STATUS`` until bit 4 + r is 1.

While a region's output discards, the running ports are never blocked behind it.

Clearing a region's ``CLOCK_ENABLE`` bit raises its stop request. The region finishes
what it has started, starts nothing new, and reports itself parked once the conditions
of the table below hold. The gate's enable falls at the first core_clk edge at which the
report is seen, which is the region's last clock edge, and ``STATUS`` bit 4 + r reads 1
from that edge on. In a parked region every output that running logic samples holds its
idle value, and nothing is owed to or by the crossbar, so a stop loses no word, word
credit, packet credit or beat and repeats none. Setting the bit drops the request at
once and raises the gate's enable at the next core_clk edge, whether the region had
parked or not. The region is clocked again from the edge after and resumes where it
stood. ``STATUS`` bit 4 + r reads 0 from the edge at which the enable rises.

.. list-table:: Parked condition, while the region sees its stop request
   :header-rows: 1
   :widths: 22 78

   * - region
     - parked when all of these hold
   * - link partition K
     - No packet is partly sent to the crossbar, and all 6 word credits are back. No
       packet is arriving from the crossbar or open from the link. Every transmit
       slot released after a cleared ``LINK_ENABLE`` has been returned, and no
       acknowledge or clearing is under way. ``to_xbar_valid``, ``from_xbar_credit``,
       ``stat_rx_packet`` and ``stat_tx_packet`` are low.
   * - host port H
     - ``in_ready`` is low. No packet is partly sent to the crossbar, and all 6 word
       credits are back. The out-stream stands at a packet boundary with
       ``out_valid`` low. No packet is partly taken from the crossbar, and every
       packet credit owed has been returned, with ``from_xbar_credit`` low.
   * - crossbar and registers
     - Every crossbar input is empty, with no packet partly arrived and ``in_credit``
       low, and every output holds its 64 packet credits, for 6 core cycles in a row.

A host region keeps its closed packets and the packets in its receive staging buffer
over a stop, and gives them out after the restart. Its out-stream parks only once the
neighbour has taken the packet being given out. A link region keeps the packets in its
receive queue and transmit store. A parked host or link region takes nothing from the
crossbar, so its output must discard before its bit is cleared (step 2). A packet that
the crossbar sends to a parked region is lost.

While the stop request of the crossbar and registers region stands, every link and host
port starts no packet towards the crossbar, whatever its own bit, and finishes a packet
already started. Counting 6 quiet cycles covers a packet started just before a port saw
the request. ``CLOCK_ENABLE[8]`` can therefore be cleared while hosts and link partners
send: their packets wait in the host send queues and the link receive queues, link
partners run out of credits without a NAK, and the packets leave after the restart. The
crossbar parks only once every destination has returned every packet credit, so a host
whose ``out_ready`` stays low, or a stopped host region that holds packets in its
receive staging buffer, keeps the region running until those packets are given out.
Configuration written while the region's clock is stopped reaches the ports after the
restart.

.. list-table:: Stop and restart of an idle region, in core_clk edges from the cfg_clk edge at which ``CLOCK_ENABLE`` changes (edge 0)
   :header-rows: 1
   :widths: 40 20 40

   * - event
     - edge
     - note
   * - stop request seen in the region
     - 1
     -
   * - parked reported, link or host region
     - 2
     - 3 for a host region whose ``HOST_ENABLE`` is still 1
   * - parked reported, crossbar and registers region
     - 7
     - after 6 quiet cycles
   * - gate enable falls, ``STATUS`` bit reads 1
     - one edge after the report
     - that edge is the region's last
   * - restart: gate enable rises, ``STATUS`` bit reads 0
     - 1
     - the region is clocked from edge 2

While any reset of a region is asserted, and for 16 core cycles after its reset
synchronizer releases, its gate is held open and its stop request is low, whatever its
``CLOCK_ENABLE`` bit. For a link partition these are its core, rx and tx resets, and for
the other regions the core reset. In shift mode every gate passes its clock.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - resource
     - requests in one cycle
     - outcome
   * - crossbar output
     - two or more inputs request it
     - the requesting input that follows the last granted input, in rising port number
       and wrapping, is granted, and after reset input 0 comes first
   * - crossbar output credits
     - a credit pulse counted and a packet granted
     - both apply, the count is unchanged, a grant needs a credit counted before that
       cycle
   * - link credits at the sender
     - a credit count received and a first transmission
     - both apply, available credits are the new count less the next sequence number to
       be sent first
   * - transmit link control
     - an acknowledge and a NAK
     - cannot meet, because the receive side delivers one link word per cycle
   * - transmit link control
     - the replay timer expiring and a NAK that goes back
     - the NAK's go-back is taken and the timer restarts
   * - receive link control
     - an ACK due and a NAK due
     - the NAK is sent, since it acknowledges E - 1 as well
   * - transmit store
     - a crossbar word written and a replay or send read
     - the write is done and the read waits one cycle, so the crossbar is never stalled
   * - host staging buffer
     - a row write and a row read
     - the write is done and the read waits for the next cycle, so the writer never
       waits
   * - receive queue
     - a write and a read of one row
     - the read returns the row's old contents, and the empty bypass forwards the new word
   * - AXI register
     - a read and a write handshaken
     - the read returns the value before the write
   * - counter, drop count or timer
     - a read while it counts (of ``_LO`` for the 64-bit ones)
     - the read returns the value held at one core_clk edge, before that edge's count, and
       the high word is captured at the same edge
   * - ``DISCARD`` bit
     - changed while its output streams a packet
     - the bit is sampled at the grant, so the change applies from the next grant
   * - a region's packet start
     - a start and the stop request seen at one boundary
     - the packet does not start, and one started before is finished
   * - a region's clock gate
     - its ``CLOCK_ENABLE`` bit set and its parked report at one edge
     - the gate stays open and the request drops

Resets
======

Each reset is asserted asynchronously and released through a two-stage synchronizer in
each domain that it reaches. A clock-crossing FIFO side is reset by the AND of the raw
resets of both its clocks and of its link's ``LINK_ENABLE`` bit, synchronized into that
side's clock and held for 4 more cycles of it, so a reset of either clock flushes both
sides. The receive front end is reset with the receive FIFO's write side, and the
transmit back end with the transmit FIFO's read side. A link side enters reset as soon as
its reset or a cleared ``LINK_ENABLE`` bit reaches it, whether or not its link clock runs,
and ``linkK_tx_data`` and ``linkK_tx_type`` send idle words from then. A core side enters
reset at the next core_clk edge.

.. list-table:: Release after the last reset rises
   :header-rows: 1

   * - logic
     - leaves reset after
   * - link core logic, host ports, crossbar
     - 2 core cycles
   * - core side of each FIFO
     - 6 core cycles
   * - link side of each FIFO, receive front end, transmit back end
     - 6 link cycles (8.6 core cycles)
   * - AXI4-Lite side of the registers
     - 18 core cycles after the core logic, at a falling edge of cfg_clk (core edge 20);
       ``awready``, ``wready`` and ``arready`` rise at the 11th rising edge of cfg_clk
       after the release (core edge 23)
   * - regional clock gates held open
     - 16 core cycles after the region's reset synchronizer releases

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect when asserted alone
   * - ``core_rst_n``
     - Resets everything on core_clk and cfg_clk, which is the host ports, the
       crossbar, the registers, the link control, receive queues and transmit stores,
       and both sides of all eight FIFOs with the receive front ends and transmit back
       ends. Every register returns to its reset value and the timer and counters to 0.
       Packets inside the design are lost, and every host port's send queue is
       emptied with all 64 send staging slots free. All four links go through INIT.
       Each host in-port then discards beats until the next beat with ``in_first``.
       cfg_clk, and with it ``cfg_clk_out``, stops low while ``core_rst_n`` is held and
       starts at the first core_clk edge after the core reset synchronizer releases. The
       AXI4-Lite side stays in reset for 18 core cycles more, nine cfg_clk edges.
   * - ``rx_rst_nK``
     - Resets link K's receive front end and both sides of its receive FIFO. The core
       side ends an open packet nullified and takes link K through INIT. Packets already
       in the receive queue are delivered.
   * - ``tx_rst_nK``
     - Resets link K's transmit back end and both sides of its transmit FIFO. Link K goes
       through INIT, and its transmit store is emptied. Packets that the crossbar delivers
       meanwhile are kept in the store and sent, numbered from 0, once the link is UP.

The partner of a link that goes through INIT sees INIT with seen 0, clears its own end
and goes through INIT as well.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - port
     - while in reset
   * - ``linkK_tx_data``, ``linkK_tx_type``
     - idle words (type 2'b00, data 0)
   * - ``linkK_rx_data``, ``linkK_rx_type``
     - ignored
   * - ``hostH_in_ready``
     - low
   * - ``hostH_out_valid``, ``hostH_out_first``, ``hostH_out_last``
     - low
   * - AXI4-Lite ``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid``
     - low
   * - AXI4-Lite ``bresp``, ``rresp``
     - OKAY (2'b00)
   * - crossbar inputs and outputs
     - no credits given

An access offered in the first cycle after a reset ends waits until the port's ready
rises, and is then taken normally. A register read after a core reset returns the reset
values. While the logic behind a port is in reset, its outputs hold the values above and are
never unknown. Core logic takes ``core_rst_n`` at the first core_clk edge after it falls,
so ``hostH_out_first``, ``hostH_out_last`` and link_port's registered core_clk outputs
(``to_xbar_valid``, ``from_xbar_credit``, ``stat_rx_packet``, ``stat_tx_packet``) keep
their values up to that edge, while ``hostH_in_ready`` and ``hostH_out_valid`` are low at
once, and ``cfg_clk_out`` and the AXI4-Lite outputs also change at that edge, with
``cfg_clk_out`` not rising again before the release.

Ports of link_port
==================

The partition ``link_port`` is placed four times as ``u_link0`` to ``u_link3``. Its one
parameter ``FIFO_DEPTH`` (6 to 16, default 16) sets the depth of both clock-crossing
FIFOs, and is not overridden at instantiation. It holds 6 word credits toward the
crossbar after reset.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - gated core clock of the region
   * - ``rx_clk``, ``tx_clk``
     - in
     - 1
     -
     - link clocks
   * - ``core_rst_n``, ``rx_rst_n``, ``tx_rst_n``
     - in
     - 1
     - async
     - raw resets
   * - ``rx_data``, ``rx_type``
     - in
     - 64, 2
     - rx_clk
     - from the PHY
   * - ``tx_data``, ``tx_type``
     - out
     - 64, 2
     - tx_clk
     - to the PHY, registered
   * - ``to_xbar_valid``, ``to_xbar_data``, ``to_xbar_bad``
     - out
     - 1, 64, 1
     - core_clk
     - packet words to the crossbar input, registered
   * - ``to_xbar_credit``
     - in
     - 1
     - core_clk
     - one pulse for each word freed in the crossbar's input buffer
   * - ``from_xbar_valid``, ``from_xbar_data``, ``from_xbar_bad``
     - in
     - 1, 64, 1
     - core_clk
     - packet words from the crossbar output, registered on entry
   * - ``from_xbar_credit``
     - out
     - 1
     - core_clk
     - one pulse for each packet slot freed in the transmit store
   * - ``cfg_link_enable``
     - in
     - 1
     - core_clk
     - the link's ``LINK_ENABLE`` bit, retimed on core_clk
   * - ``cfg_replay_timeout``
     - in
     - 16
     - core_clk
     - ``REPLAY_TIMEOUT``, core cycles
   * - ``cfg_stop``
     - in
     - 1
     - core_clk
     - stop request of the link's region or of the crossbar and registers region,
       registered on entry
   * - ``stat_link_up``
     - out
     - 1
     - core_clk
     - the link is UP
   * - ``stat_parked``
     - out
     - 1
     - core_clk
     - registered, the partition sees ``cfg_stop`` and is parked (section Region stop);
       it follows a fall of ``cfg_link_enable`` up to three core_clk edges late
   * - ``stat_rx_packet``
     - out
     - 1
     - core_clk
     - one-cycle pulse for each packet accepted in sequence with a good trailer, two
       core cycles after the trailer leaves the receive FIFO
   * - ``stat_tx_packet``
     - out
     - 1
     - core_clk
     - one-cycle pulse for each packet trailer written into the transmit FIFO, two core
       cycles after the write
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     -
     - chain 0 on rx_clk, chain 1 on tx_clk, chains 2 and 3 on core_clk

On the crossbar interfaces a packet's eight words are sent in order, ``valid`` marks a
word, and the receiver counts the word position. ``bad`` is read only with word 7.
