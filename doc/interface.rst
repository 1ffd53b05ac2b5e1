==========================================
Tyrannulet-RSC interface specification
==========================================

Tyrannulet-RSC takes parsed packets on a 512-bit AXI4-Stream, coalesces
in-order TCP segments of one flow into one host buffer, and passes payload on
``tx_`` and completions on ``desc_`` to the host DMA write engine. This
document states what is seen at the ports and registers. Field positions are
given once, in ``rtl/rsc_pkg.sv``, and the tables below name them.

1 Ports
=======

1.1 Top level (rsc_top)
-----------------------

All ports except the clocks, resets and test ports are synchronous to ``clk``.
Every stream follows AXI4-Stream: a beat transfers in a cycle with ``tvalid``
and ``tready`` both high, and ``tvalid`` never waits for ``tready``. Every
``tready`` input must be driven to a known level from reset on, since an
unknown ready can make ``tvalid`` on tx\_ unknown.

.. list-table:: rsc_top ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - Main clock, 943 ps
   * - tb_clk
     - in
     - 1
     - Time-base clock, 4 ns, asynchronous to clk
   * - rst_n
     - in
     - 1
     - Reset of the clk domain, asserted low, asynchronous assertion
   * - tb_rst_n
     - in
     - 1
     - Reset of the tb_clk domain, asserted low
   * - rx_tdata, rx_tkeep
     - in
     - 512, 64
     - Frame bytes, byte 0 of a beat in bits [7:0]; tkeep is contiguous from lane 0 and can be partial only on the last beat
   * - rx_tlast
     - in
     - 1
     - Last beat of a frame
   * - rx_tuser
     - in
     - 429
     - Parsed header (1.2); bit 0 (first) is valid on every beat, the rest on a beat with first set
   * - rx_tvalid, rx_tready
     - in, out
     - 1, 1
     - Handshake; rx_tready is registered
   * - tx_tdata, tx_tkeep, tx_tlast
     - out
     - 512, 64, 1
     - Data for the host buffer, one 64-byte buffer line a beat
   * - tx_tuser
     - out
     - 57
     - Kind, flow slot, queue, line address and window (1.3), valid on every beat
   * - tx_tvalid, tx_tready
     - out, in
     - 1, 1
     - Handshake
   * - desc_tdata
     - out
     - 128
     - Descriptor (section 4)
   * - desc_tvalid, desc_tready
     - out, in
     - 1, 1
     - Handshake
   * - irq_tdata
     - out
     - 16
     - Interrupt event: queue [9:0], threshold cause [10], timer cause [11], zero above
   * - irq_tvalid, irq_tready
     - out, in
     - 1, 1
     - Handshake
   * - scan_en, test_mode
     - in
     - 1, 1
     - Scan shift enable; test mode (held low in function)
   * - scan_in, scan_out
     - in, out
     - 33, 33
     - Scan chains 0 to 31 in clk (each a top segment and one slice chain), chain 32 in tb_clk

The following output bits are always zero, and the netlist ties them low:
irq_tdata[15:12], and at WAYS = 4 tx_tuser[4] and tx_tuser[30:25] (1.3) and
desc_tdata[2], [3] and [7] (4.1 and 5.3).

1.2 Parsed header (rx_tuser)
----------------------------

The parser sets every field on the first beat of a frame. A frame is 1 to
16,320 bytes (1 to 255 beats) long, and for every class
``hdr_len + payload_len`` is its length in bytes. IPv4 addresses are in the
low 32 bits of the address fields, with zeros above.

.. list-table:: rx_tuser fields
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - first
     - 0
     - Set on the first beat of every frame, clear on the others
   * - class
     - 2:1
     - 0 other, 1 TCP over IPv4, 2 TCP over IPv6, 3 configuration
   * - vf
     - 10:3
     - Virtual function
   * - src_addr, dst_addr
     - 138:11, 266:139
     - Source and destination addresses
   * - src_port, dst_port
     - 282:267, 298:283
     - TCP ports
   * - protocol
     - 306:299
     - IP protocol
   * - seq, ack
     - 338:307, 370:339
     - TCP sequence and acknowledge numbers
   * - flags
     - 378:371
     - TCP flags: FIN 0, SYN 1, RST 2, PSH 3, ACK 4, URG 5, ECE 6, CWR 7
   * - window
     - 394:379
     - TCP window
   * - hdr_len
     - 402:395
     - Bytes from the start of the frame to the first payload byte
   * - payload_len
     - 418:403
     - TCP payload bytes
   * - queue
     - 428:419
     - Host queue chosen by the parser

1.3 Egress sideband (tx_tuser)
------------------------------

.. list-table:: tx_tuser fields
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - kind
     - 1:0
     - 0 single (the frame whole, in a buffer of its own), 1 open (the frame whole at offset 0 of the slot's buffer), 2 append (payload only, at the context's offset)
   * - slot
     - 14:2
     - Flow slot: way in slot bits [2:0] (below WAYS, so bit 2 is zero at WAYS = 4), set in [10:3], slice in [12:11]; for a single packet only the slice is set
   * - queue
     - 24:15
     - Host queue
   * - addr
     - 40:25
     - Buffer byte address of lane 0 of this beat, a multiple of 64
   * - window
     - 56:41
     - TCP window of the packet that the beat comes from (zero for class other)

Every tx\_ beat is one 64-byte line of a host buffer. The beats of a single or
open packet carry the frame unchanged, with addresses 0, 64, 128 and so on.
The beats of an append carry only the payload, rotated so that payload byte 0
sits at buffer address ``offset``; tkeep marks the bytes to write, and the
first and last beat can be partial at either end. The DMA engine keeps, for
each slot, the window of the last packet written to it, and uses it when the
context's flush descriptor arrives.

2 Flows and slices
==================

The flow hash is CRC-32C (polynomial 0x1EDC6F41, reflected, initial value and
final XOR 0xFFFFFFFF) over 38 key bytes: src_addr (16 bytes), dst_addr (16),
src_port (2), dst_port (2), protocol (1) and vf (1), each field least
significant byte first. This is the usual software ``crc32c`` of those bytes.
hash[1:0] selects the slice, hash[9:2] the set and hash[25:10] is the tag.
Configuration packets go to the configuration unit and no slice. Packets of
class other go to a slice by hash and leave as single packets.

Per slice, packets leave on tx\_ in the order in which they entered the slice.
The descriptors of one flow leave in the order in which the slice made them.
Descriptors of different flows of a slice can leave in another order than
the slice made them, within the rules of 4.2. Packets and
descriptors of different slices are interleaved freely.

3 Coalescing
============

3.1 Context
-----------

A context gathers in-order TCP segments of one flow in one host buffer, the
flow slot (slice, set, way). Each context is one 128-bit word of a way SRAM.

.. list-table:: Flow-table entry
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 0
     - The context is open
   * - tag
     - 16:1
     - hash[25:10]
   * - queue
     - 26:17
     - Host queue of the context
   * - next_seq
     - 58:27
     - Sequence number that the next appended segment must carry
   * - last_ack
     - 90:59
     - Acknowledge number of the last segment
   * - offset
     - 106:91
     - Bytes in the buffer, which is the buffer address of the next append
   * - segs
     - 112:107
     - Segments in the context
   * - open_time
     - 127:113
     - time_us[14:0] when the context opened

The window is not stored. It goes to the DMA engine with every packet on
tx_tuser, and the DMA engine keeps the last one per slot (1.3). This leaves 16
bits for the tag.

3.2 Lookup outcome
------------------

A segment is *appendable* when its class is TCP, coalescing is enabled
(CONTROL bit 0), its header (hdr_len) is 64 bytes or longer, its payload is
not empty, and it carries no flag other than ACK and PSH. Segments with
shorter headers are never coalesced, because their payload could need one
output beat more than the frame came in with. A context *matches* a segment when its tag, queue and next_seq
equal the segment's and the segment's acknowledge number is ahead of last_ack
by less than 65,536 (modulo 2^32). The segment *fits* when offset +
payload_len is at most BYTES.

A packet of class other leaves single with a single descriptor. A TCP segment
is handled as follows, where "hit" means that a valid way of the set holds the
segment's tag.

.. list-table:: Outcome of a TCP segment's lookup
   :header-rows: 1

   * - Case
     - Descriptors
     - Packet
     - Table
   * - Hit, appendable, matches and fits
     - A flush if the segment carries PSH, or the context then holds BYTES bytes, or SEGS or more segments (cause PSH, else bytes, else segments)
     - Append at the old offset
     - next_seq, last_ack, offset, segs updated; invalid if flushed
   * - Hit, any other case
     - Flush of the old context first (cause single if the segment is not appendable, else mismatch if it does not match, else bytes), then as a miss
     -
     -
   * - Miss, segment can open and is not held
     - A flush of the least recently used way (cause evict) if every way is valid
     - Open in the least recently used free way, else in the way just flushed, else in the evicted way
     - New context: next_seq = seq + payload_len, offset = hdr_len + payload_len, segs 1
   * - Miss, segment cannot open or is held
     - Single descriptor
     - Single
     - Unchanged (a way flushed above stays invalid)

A segment can open when it is appendable, carries no PSH, SEGS is 2 or more,
and hdr_len + payload_len is less than BYTES; otherwise it would be closed at
once and leaves single instead. The *previous slot* of a slice is the flow slot
of its last packet when that packet was an open or an append. After a single
packet, and after reset, the slice has no previous slot. A free way is an
invalid way other than the way that the lookup itself flushes and other than
the previous slot. With order bits the least recently used free way follows the
order of 6.2, and with recently-used bits it is the lowest-numbered free way
whose bit is clear, else the lowest-numbered free way.

A segment that can open is *held* when no way of its set is free and the way
that it would take is the previous slot. That way is the hit way on a hit, and
on a miss the way that is invalid, else the least recently used way. A held
segment leaves single, after the flush of its hit way when it has one, and
no context is opened. An open packet therefore never follows the last
packet of a context of its own slot directly, so with ``desc_`` ready it does
not wait for that context's flush at ``tx_`` (4.2). A flow that streams into
a full set sends one segment single after each context. A lookup makes at most two
descriptors, a flush of an old context followed by a flush or single
descriptor of its own.

A context is known by hash bits 25:0 (slice, set and tag) together with its
queue, next sequence and acknowledge window, because the entry holds no more
of the flow key. Two flows whose hashes agree in those bits share the
context. A segment of one of them whose queue and sequence equal the
context's and whose acknowledge is near is appended to the other's context
and placed in its buffer. Any other segment of the second flow flushes the
context (cause mismatch) and opens its own. CRC-32C is affine, so such a
pair can be made on purpose from any known flow by changing its ports.
A packet of class other never hits, even where its tag equals a context's.

A lookup takes BYTES, SEGS and CONTROL as they stand at its issue, and its
open time and idle stamp from time_us one cycle later. Only an open or an
append marks a way as used in the replacement state and renews its idle
stamp; a flush leaves the aging word's other contents as they were.

3.3 Aligner
-----------

An append's payload starts at frame byte hdr_len and goes to buffer address
offset. Each input beat is rotated toward higher lanes by r = (offset -
hdr_len) mod 64 bytes and merged with the residue of the previous beat. The
first output beat has address 64 x floor(offset / 64), and the packet takes
floor((offset + payload_len - 1) / 64) - floor(offset / 64) + 1 output beats,
never more than it came in with, since only segments with hdr_len of 64 or
more append.

3.4 End of a context
--------------------

Besides the cases of 3.2, the timer scanner of each slice flushes a context
whose hold or idle time has run out (cause timer), and the FLUSH_ALL command
flushes every open context. A visit of a flush-all sweep reports cause
flush-all, also for a context whose timer has run out. Section 6 gives the
timers.

4 Descriptors
=============

4.1 Formats
-----------

.. list-table:: Flush and single descriptors
   :header-rows: 1

   * - Field
     - Bits
     - Flush
     - Single
   * - kind
     - 3:0
     - 1
     - 2
   * - cause
     - 6:4
     - 0 PSH, 1 bytes, 2 segments, 3 mismatch, 4 single, 5 evict, 6 timer, 7 flush-all
     - 0
   * - slot
     - 20:8
     - Flow slot, as in tx_tuser
     - Slice only
   * - queue
     - 30:21
     - Host queue
     - Host queue
   * - length
     - 47:32
     - Bytes in the buffer (the context's offset)
     - Frame length
   * - segs
     - 53:48
     - Segments
     - 1
   * - seq
     - 95:64
     - next_seq of the context
     - Sequence number of the segment (zero for class other)
   * - ack
     - 127:96
     - last_ack of the context
     - Acknowledge number of the segment (zero for class other)

Bits not listed are zero. Configuration answers are given in 5.3.

4.2 Ordering between tx\_ and desc\_
------------------------------------

Two rules hold per slice. "After" means in a later cycle.

1. A descriptor is presented on desc\_ only after the last tx\_ beat of every
   packet that it covers has been accepted. A flush covers the packets of its
   context, a single descriptor its own packet.
2. An open packet is presented on tx\_ only after every flush descriptor of
   its own flow slot (same slice, set and way) that its slice made up to and
   including that packet's own lookup has been accepted on desc\_. Because a
   flow slot can be reused at once after a flush (3.2), this keeps the old
   buffer's data and descriptor ahead of the new context's data. Single
   descriptors and flushes of other slots do not hold an open packet.

Rule 2 never waits for the descriptor that closes the packet's own context,
because a segment that would be closed in its own lookup leaves single. Single
and append packets wait for no descriptor.

5 Configuration
===============

5.1 Requests
------------

A frame of class configuration carries one request in bits [95:0] of its first
beat. Later beats are dropped. Each request is answered by one descriptor on
desc\_, in request order.

.. list-table:: Request fields
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - op
     - 3:0
     - 1 read register, 2 write register, 3 read queue entry, 4 write queue entry, 5 flush all
   * - tag
     - 15:8
     - Returned in the answer
   * - address
     - 31:16
     - Register index, or queue number in bits [9:0]
   * - data
     - 95:32
     - Write data

5.2 Registers
-------------

Writes to the global registers reach every slice over the slice's cfg\_ bus and
apply to lookups that the slice issues after the write arrives there. A
register read returns the value last written. Unused bits read as zero and
ignore writes.

.. list-table:: Global registers
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - HOLD
     - 13:0
     - 256
     - Longest time in microseconds from a context's open to its flush; 0 disables
   * - 1
     - IDLE
     - 5:0
     - 4
     - Longest time in idle ticks since a context's last segment; 0 disables; a value above the largest honoured one (6.2) acts as that one
   * - 2
     - IDLE_SHIFT
     - 2:0
     - 3
     - Idle tick is 2^IDLE_SHIFT microseconds
   * - 3
     - BYTES
     - 15:0
     - 16,384
     - Most bytes in one context's buffer, the host buffer size
   * - 4
     - SEGS
     - 5:0
     - 32
     - Most segments in one context; below 2 no context opens
   * - 5
     - CONTROL
     - 0
     - 1
     - Coalescing enable

Queue entries (ops 3 and 4) are the moderation entries of 7.1. A write sets
the threshold from data[15:0] and the interval from data[31:16], and clears
pending and deadline. Flush all starts a sweep in every slice that flushes
each open context; it is answered once every slice has taken the command, and
its flushes can come before or after the answer. The sweep covers the next 256
sets that the scanner visits, from wherever it stands, so a context opened
after the command in a set not yet swept is flushed too, and a second command
restarts the count. The answer to a flush all or a register write leaves at
least two cycles after the command went out on cfg\_, by which time every
slice has taken it; lookups issued after that see the new value.

5.3 Answer
----------

Each answer is one descriptor with the fields below. Bits 127:96 are zero.

.. list-table:: Configuration answer on desc\_
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - kind
     - 3:0
     - 3
   * - status
     - 7:4
     - 0 done, 1 unknown op, 2 address out of range (register above 5, queue above 1,023; flush all ignores its address)
   * - tag
     - 15:8
     - Request tag
   * - address
     - 31:16
     - Request address
   * - data
     - 95:32
     - Read data, zero for other ops

6 Time and timers
=================

6.1 Time base
-------------

tb_clk is divided by 250, and the resulting toggle (one edge a microsecond)
is synchronised into clk, where each edge advances the 16-bit microsecond
count time_us. A reset of the tb_clk domain alone stops the toggle, so time
stands still and never steps back; the toggle's return to its reset value can
add one microsecond as the reset takes hold. A clk reset clears time_us.

6.2 Hold and idle
-----------------

A context's hold time is (time_us[14:0] - open_time) mod 2^15 and has expired
when it is at least HOLD. Each way also has an idle stamp in its set's aging
word, (time_us >> IDLE_SHIFT) mod 2^w taken at its last open or append, whose
width w depends on WAYS. The idle time has expired when (now - stamp) mod 2^w
is at least IDLE.

.. list-table:: Aging word layout
   :header-rows: 1

   * - WAYS
     - Replacement state
     - Stamp width w
     - Stamp of way i
     - Largest IDLE honoured
   * - 3
     - bits 2:0, one order bit per pair
     - 9
     - 3 + 9i
     - 63 (the register's width)
   * - 4
     - bits 5:0, one order bit per pair
     - 6
     - 6 + 6i
     - 31
   * - 5
     - bits 4:0, one recently-used bit per way
     - 5
     - 5 + 5i
     - 15
   * - 6
     - bits 5:0, one recently-used bit per way
     - 4
     - 6 + 4i
     - 7

The order bit of the pair (i, j), i < j, is set when way i was used more
recently than way j; the pairs are taken in the order (0,1), (0,2), ... ,
(WAYS-2, WAYS-1). With recently-used bits, a use sets the way's bit and, when
all would then be set, clears the others. The victim is the least recently
used way, or with recently-used bits the lowest-numbered way whose bit is
clear.

6.3 Scanner and lateness
------------------------

Each slice's scanner visits sets in turn on read slots that no header needs.
A visit flushes at most one expired way, the lowest-numbered, and stays on the
set while another way of it has expired. On an idle slice a sweep of the 256
sets takes about 512 cycles. A waiting header takes the read slot, except that
the scanner takes the next read slot after 2,047 read slots in a row without
one, which costs at most one lookup in 2,048. Read slots left empty for lack
of descriptor room count toward the 2,047. A visit judges expiry with time_us
and the limits as they stand at its issue, so a changed HOLD or IDLE applies
at once to contexts already open. A change of IDLE_SHIFT applies at once to
stamps already taken, so a context open across it can read as idle at once
or later, within its hold limit. On an idle slice whose ways have all
expired, a sweep takes about 512 x WAYS cycles (2 us at WAYS = 4); under a
flood it takes at most 3.96 ms at WAYS = 4, including one microsecond of time
base resolution. Under a flood that fills every
read slot, a sweep therefore takes at most 256 x WAYS visits of 4,096 cycles,
about 4 ms at WAYS = 4.

The hold stamp spans 32,768 us, more than the largest HOLD and that sweep
together, so hold flushes are never lost to a wrap. A context is therefore
flushed at most HOLD plus one sweep after it opened, whatever the load. The
idle stamp spans 2^w ticks; an idle flush is late by at most one sweep when
IDLE plus the sweep fits in 2^w ticks, and is otherwise bounded by the hold
limit.

7 Interrupt moderation
======================

7.1 Entries
-----------

Each queue has a 64-bit entry: pending [15:0], threshold [31:16], interval
[47:32] in microseconds, deadline [63:48] in time_us. Every flush or single
descriptor accepted on desc\_ is a completion for its queue: pending rises by
one (saturating), and when it rises from zero the deadline becomes time_us +
interval.

An event fires for a queue when pending is at least a non-zero threshold, or
when pending is above zero, the interval is non-zero and (time_us - deadline)
mod 65,536 is below 32,768. The event carries every cause whose condition
holds. Firing clears pending and places the event in an 8-entry queue toward
irq\_. Intervals must be below 32,768; a larger one fires at the next
completion. When that queue is full nothing fires, the entry
keeps its state, and the deadline scanner fires it later; completions are
never lost and never stall desc\_ except through the bank tables of 7.2.

7.2 Banks
---------

Entries live in four banks by queue[1:0]. A bank finishes one read-modify-write
every two cycles, and reserves one slot pair in eight for its deadline
scanner, which also takes any slot pair that no completion needs, so a
deadline fires at most one bank sweep (256 entries, 4,096 cycles, 3.9 us)
late. Completions for a bank wait in a small table that merges events
of one queue; the merge holds desc\_ back while any table is nearly full.

8 Reset
=======

Both resets are taken asynchronously at the port, pass a two-flop synchroniser
in their own domain, and then act synchronously on control registers only.
In the clk domain the synchroniser's output clears only the registers that
drive rx_tready and tvalid on tx\_, desc\_ and irq\_, and a registered copy
of it resets the top's units one edge later. rx_tready and each tvalid
therefore go low at the edge at which the units enter reset, and no port
accepts a transfer while the logic behind it is in reset. The slices take the
synchroniser's output through the spine registers and register it once more,
so their logic enters reset one edge after the top's units and leaves it at
the same edge. A tx\_ packet that was being sent is abandoned without tlast,
and contexts, pending descriptors, moderation state and register values are
lost.

The edges are given in the following table, counted from the first clk edge
after rst_n changes. A signal listed at edge n takes its new value at that
edge, and a register under a reset takes its reset value at the next edge.

.. list-table:: Reset edges in the clk domain
   :header-rows: 1

   * - Signal
     - Low from edge, after rst_n falls
     - High from edge, after rst_n rises
   * - Synchroniser output
     - 2
     - 2
   * - Reset of the top's units
     - 3
     - 4
   * - rst_n at the slice pins
     - 3
     - 3
   * - Reset of the slices' logic
     - 4
     - 4
   * - rx_tready
     - 3
     - 261
   * - tvalid on tx\_, desc\_ and irq\_
     - 3
     - Not before a frame has been taken on rx\_

A low pulse on rst_n that spans one rising clk edge, with the synchroniser's
setup and hold met there, is a full reset. A shorter pulse may be missed.

After reset a 256-cycle sweep clears the flow tables, aging words and
moderation entries, and rx_tready stays low until it ends. The ingress then
drops beats until one arrives with first set, and takes that beat, so a
frame cut by the reset is dropped and a frame that starts cleanly is kept.
Registers hold their reset values.

A reset of tb_clk alone stops time (6.1) and disturbs nothing else.

9 Requests that meet
====================

.. list-table:: Outcome where requests meet on one resource
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two packets of one flow in the pipeline
     - The second lookup sees the first one's write-back, through the bypass when they are two cycles apart, so it appends to the updated context
   * - An append and an eviction in one set
     - Lookups are serial; the later one sees the earlier one's result. An eviction picks the least recently used way after the earlier append made its way the most recent
   * - Timer scanner against a lookup
     - Serial on read slots; a header's lookup after a scanner flush misses and opens anew
   * - Configuration write against a lookup
     - The write applies to lookups issued after it reaches the slice; one issued earlier uses the old value
   * - Two completions on one queue or bank
     - Both count; the bank's table merges them
   * - A completion and the deadline scanner on one entry
     - Serial in the bank; the later read-modify-write sees the earlier one's result
   * - rst_n in mid-packet
     - Section 8
   * - tb_rst_n at any time
     - Time stops; nothing else changes

10 Slice ports
==============

The slice (rsc_slice) is hardened once and placed four times. Every port is
registered inside the slice, and the top registers its side, so each crossing
of the spine takes one cycle each way. The slice leaves the slice field of
slots zero; the merge fills it in. The slice also leaves zero the tx_user and
desc_data bits that no field uses, the byte address below the line and the
way bits of a slot from log2(WAYS) up, and its timing view has no arc for
those pins. The top masks them off before its first register with its own
copy of WAYS, which must equal the slice's. A slice sends each descriptor after the last beat of every packet
that it covers, and the first beat of an open packet no earlier than every
flush of its own slot made up to its lookup. The merge applies the rules
of 4.2 at the ports. The protocols and the depth of every credit and stop loop
are given in the interconnect section.

.. list-table:: rsc_slice ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk, rst_n
     - in
     - 1, 1
     - Clock, and the top's synchronised reset (synchronous, asserted low, for one cycle or more)
   * - scan_en, test_mode, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 8, 8
     - Scan; eight chains
   * - in_valid, in_first, in_last
     - in
     - 1, 1, 1
     - A beat for this slice, its first and last flags
   * - in_data, in_keep
     - in
     - 512, 64
     - Frame bytes
   * - in_info
     - in
     - 156
     - Header of the packet, valid with in_first: class [1:0], hash [33:2], queue [43:34], seq [75:44], ack [107:76], flags [115:108], window [131:116], hdr_len [139:132], payload_len [155:140]
   * - in_credit
     - out
     - 1
     - One pulse for each beat freed in the input queue
   * - cfg_valid, cfg_addr, cfg_data
     - in
     - 1, 4, 16
     - Register write (addresses 0 to 5) or flush all (address 15)
   * - time_us
     - in
     - 16
     - Microsecond count, stepping up by one
   * - tx_req, tx_req_beats
     - out
     - 1, 8
     - One pulse for each packet ready to be pulled, in order, with its length in output beats
   * - tx_grant, tx_stop
     - in
     - 1, 1
     - Pull of the oldest requested packet not yet granted, with at most seven granted packets unsent, and stop of the beat stream
   * - tx_valid, tx_data, tx_keep, tx_last, tx_user
     - out
     - 1, 512, 64, 1, 57
     - Beat stream toward the merge; all zero while tx_valid is low
   * - desc_valid, desc_data
     - out
     - 1, 128
     - Descriptor toward the merge
   * - desc_credit
     - in
     - 1
     - One pulse for each descriptor entry freed in the merge

The slice needs none of the top's loop delays. A beat may follow the
in_credit pulse that allows it by one cycle, a grant the request, and a
desc_credit pulse the descriptor. time_us needs no particular rate, and the
lateness bounds of 6.3 are given for the top's rate of one step a
microsecond.

The slice registers rst_n once more before its logic, so its logic takes
reset values from the second edge after rst_n falls, and its outputs hold
reset values from that edge. The top's units enter reset at the edge at which
the slice's rst_n falls and leave it at the same edge as the slice's logic
(section 8), so the top ignores the slice's outputs from that edge until the
slice leaves reset. The top sends the slice nothing (in_valid, cfg_valid,
tx_grant and desc_credit low) from the next edge until at least 262 cycles
after rst_n rises, by which time the slice's post-reset sweep of 256 cycles
has ended.
