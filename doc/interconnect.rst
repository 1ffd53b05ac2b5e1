=====================================
Tyrannulet-RSC spine interconnect
=====================================

The spine joins the top to the four slices. Beats go out to the slices
through the steering stage (rsc_steer) and the slice input queues (rsc_inq).
Packets and descriptors come back from the slice output queues (rsc_outq)
through the merge (rsc_merge) to the ``tx_`` and ``desc_`` ports. Every
signal that crosses the spine leaves a register on one side and enters a
register on the other, so each crossing costs one cycle in each direction and
no combinational path runs between a slice and the top. Flow control is by
credits or by a stop signal, and every such loop has at least as much
buffering as its round trip, so one beat per cycle (543 Gb/s at 943 ps)
survives a stall anywhere.

Cycle numbers below count clock edges. A value written into a register at the
end of cycle n is seen in cycle n+1.

1 Crossings
===========

The table below lists every group of signals that crosses the spine, the
registers at its two ends and the loop that controls it.

.. list-table:: Spine crossings
   :header-rows: 1

   * - Signals
     - Direction
     - Launched by
     - Captured by
     - Flow control
   * - sl_valid, sl_first, sl_last, sl_data, sl_keep, sl_info
     - top to slice
     - rsc_steer broadcast register
     - rsc_inq pin register (E0)
     - input credits (2)
   * - in_credit
     - slice to top
     - rsc_inq
     - rsc_steer
     - none
   * - tx_req, tx_req_beats
     - slice to top
     - rsc_outq
     - rsc_merge
     - request credits (4.6)
   * - tx_grant, tx_stop
     - top to slice
     - rsc_merge
     - rsc_outq
     - none
   * - tx_valid, tx_data, tx_keep, tx_last, tx_user
     - slice to top
     - rsc_outq
     - rsc_merge landing register
     - grants and stop (4)
   * - desc_valid, desc_data
     - slice to top
     - rsc_outq
     - rsc_merge slice entry
     - descriptor credits (5.1)
   * - desc_credit
     - top to slice
     - rsc_merge
     - rsc_outq
     - none

2 Slice input
=============

2.1 Steering
------------

rsc_steer takes a beat from the ingress when the packet's target can hold
it. The target is fixed at the first beat: hash[1:0] of ing_info selects the
slice, and a packet of class configuration goes to rsc_config instead. The
beat is written into one broadcast register that drives all four slices, and
only the target's bit of sl_valid is set.

A configuration packet delivers bits [95:0] of its first beat on creq_data.
The request is held in its own register until rsc_config takes it, and the
first beat of a further configuration packet waits until then. Later beats of
a configuration packet are taken and dropped.

2.2 Input credit loop
---------------------

rsc_steer keeps one credit counter for each slice, reset to the depth of the
input queue, 12. A beat sent to a slice takes a credit, and each in_credit
pulse returns one. The table below follows one credit around the loop, from
the cycle in which the steering stage takes a beat (cycle 0). W is the number
of cycles the beat waits at the head of the input queue.

.. list-table:: Input credit loop
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Beat taken, credit counter decremented, broadcast register written
   * - 1
     - Beat on the spine, captured by the slice pin register (E0)
   * - 2
     - Beat in E0, written into the beat FIFO
   * - 3
     - Beat visible at the head of the FIFO (E1)
   * - 3 + W
     - Beat popped, in_credit register written
   * - 4 + W
     - in_credit on the spine, captured by rsc_steer
   * - 5 + W
     - Credit usable by the steering decision

A credit therefore returns 5 + W cycles after it was spent, and one beat per
cycle needs 5 + W credits. In a steady stream every beat waits as long as the
first beat of its packet, which waits for its lookup and the aligner. The
wait is derived below for the first beat, which is visible at E1 together
with its header.

.. list-table:: Wait of a packet's first beat
   :header-rows: 1

   * - Step
     - Cycles
   * - Read slot parity, issue at E1 or E2
     - 1
   * - Lookup C0 to C2, result seen in C3
     - 3
   * - Aligner control queue
     - 1
   * - Aligner packet register, then the pop
     - 1
   * - W
     - 6

The loop needs 11 credits. The queue holds 12 beats, and the spare beat covers
a one-beat packet, whose lookup takes a two-cycle slot for one beat. With 12
credits one beat per cycle holds for a wait of up to 7 cycles, and a wait of
8 cycles gives 12 beats in every 13 cycles.

2.3 Input queue
---------------

The pin register E0 captures every input in every cycle. A beat in E0 is
written into the beat FIFO, and the header of a first beat into the header
FIFO. Both FIFOs are show-ahead, pop in the cycle of hdr_pop or beat_pop, and
hold 12 entries. A packet's first beat is popped only after its header, so
the header FIFO never holds more headers than the beat FIFO holds packets.
in_credit is registered and pulses once for each beat popped. Because tkeep is
contiguous from lane 0, the beat FIFO keeps only the highest lane of each
beat's tkeep and rebuilds the mask at its head. The storage is listed in the
following table.

.. list-table:: rsc_inq storage
   :header-rows: 1

   * - Register
     - Entries
     - Bits
     - Contents
   * - E0
     - 1
     - 736
     - in_valid, in_first, in_last, in_data, in_keep, in_info
   * - Beat FIFO
     - 12
     - 519
     - data, highest lane of tkeep, last
   * - Header FIFO
     - 12
     - 156
     - in_info of a first beat

3 Slice output queue
====================

3.1 Order within a slice
------------------------

rsc_outq takes the result of each lookup in the cycle the lookup presents it.
Its order is d0, then the packet, then d1, and the slice's results form one
sequence in lookup order. The slice does not wait for anything from the
ports. It only keeps an order of sending that lets the merge apply the rules
of the interface specification (section 4.2) at the ports (section 6):

1. A descriptor leaves the slice (desc_valid) only in a cycle after the one in
   which the last beat of every packet that it covers left (tx_valid).
2. The first beat of an open packet leaves the slice no earlier than the
   cycle in which the last flush of its own slot made up to its lookup
   leaves.

Each descriptor is tagged with the number of packets it waits for, compared
with the count of packets sent as 6-bit counts modulo 64. At most 16 packets
of a slice are made and not yet sent, so while a descriptor waits for packets
its tag leads the count by at most 16 and the difference reads true. Once
the count reaches the tag, a flag of the entry keeps it covered until it
leaves, however many packets leave while it waits for a credit, and the flag
is cleared when the entry is written again. A
single descriptor and the flush that closes a context in its own lookup (d1)
wait for every packet made up to their own. A flush of an old context (d0),
from a lookup or from the scanner, covers only packets of its flow slot. The
packet queue keeps the flow slot of each unsent packet, and such a flush
waits for the youngest unsent packet of its slot, or for none when no unsent
packet has that slot. Single packets carry a zero slot, which can only make
the flush of way 0 in set 0 wait longer.

The descriptor queue sends the oldest descriptor whose packets have been
sent, so a descriptor that waits for no packet never queues behind one that
waits for the packet in flight. Descriptors of one flow keep their order,
because a later descriptor of a flow covers later packets than an earlier
one. Each open packet keeps, as a mask over the eight descriptor entries, the
flushes of its own slot that were unsent when its lookup pushed it,
including its own d0. An entry's bit is cleared in every mask when the entry
leaves. A short open packet must not leave a gap once granted, so it is
requested only when its mask is empty, or holds one entry that is the
oldest descriptor of the queue and that reserves a credit. A reserved entry
keeps that credit until it leaves, and other descriptors leave only with a
credit besides it, so the reserved flush leaves in the cycle after the last
packet ahead of the open packet, no later than the open packet's first beat.
One reservation is held at a time.

The sending rules are listed in the following table.

.. list-table:: Sending rules in rsc_outq
   :header-rows: 1

   * - Item
     - Leaves the slice when
   * - Descriptor
     - It is the oldest descriptor whose tag the count of packets sent has
       reached, and a descriptor credit is held that no reservation takes.
       The count is registered, so the descriptor leaves at least a cycle
       after the last beat it waits for
   * - Open packet of four beats or fewer
     - Requested only while its mask is empty, or holds the oldest
       descriptor and that one holds or takes the reservation
   * - Open packet of more than four beats
     - Requested as any other packet. Its first beat is sent only in a cycle
       after the flushes of its mask have left, which the merge allows
       because such a packet may leave gaps before its last four beats (4.4)
   * - Single or append packet
     - No descriptor condition

3.2 Queues and desc_free
------------------------

The storage of rsc_outq is listed in the following table. A beat is stored
without the parts of tx_user that are zero in a slice (the byte address below
the line and the slice field of the slot), and with its tkeep, which is always
one run of lanes, as the first and last lane of the run.

.. list-table:: rsc_outq storage
   :header-rows: 1

   * - Queue
     - Entries
     - Bits
     - Contents
   * - Beat queue
     - 12
     - 574
     - data, first and last lane of tkeep, tx_user without its zero fields, last
   * - Packet queue
     - 16
     - 28
     - open flag, beats (act_beats), flow slot (way and set), mask of the flushes it waits for
   * - Descriptor queue
     - 8
     - 134
     - descriptor and packet tag, written through two ports (d0 to the lowest free entry, d1 to the highest), with the age of each entry against the others and the reservation

desc_free is registered. It is the smaller of the free entries of the
descriptor queue and of the packet queue, counting every push up to the
previous cycle. Entries freed in a cycle are counted a cycle later. A lookup
is issued only when desc_free, less two entries for each lookup in C1 or C2,
is at least two, so a lookup can always push its two descriptors and its
packet. The aligner is held by ab_ready, which is registered and low while
the beat queue has no free entry for the next cycle.

A slice sending one beat per cycle holds the four beats of a short packet
from the cycle it is requested until its first beat leaves four cycles later
(two cycles to the grant and two back), while four beats of the next packet
arrive, so eight entries keep one beat per cycle from one slice. The queue
holds 12, so that a slice whose packets wait while the merge serves the other
slices takes four more beats before it holds the aligner. In the workload run
of the testbench (seed 1) 10 and 8 entries lower the figure from 542.8 to
542.7 and 542.6 Gb/s.

4 Packet pull
=============

4.1 Signals
-----------

The merge pulls whole packets from the slices. A slice announces each packet
that is ready to be pulled, the merge grants packets one at a time, and the
slice sends the beats of granted packets in order. The signals are described
in the following table.

.. list-table:: Pull signals
   :header-rows: 1

   * - Signal
     - Meaning
   * - tx_req
     - One-cycle pulse for each packet ready to be pulled, in packet order
   * - tx_req_beats
     - Output beats of that packet, 1 to 255, valid with tx_req
   * - tx_grant
     - One-cycle pulse that pulls the oldest requested packet not yet granted
   * - tx_stop
     - Level. While it is seen high in the slice, no beat is sent. The merge
       drives the same value to all four slices
   * - tx_valid with tx_data, tx_keep, tx_last, tx_user
     - One beat of a granted packet. The other four signals are zero while
       tx_valid is low

Only one slice sends a beat in any cycle, and idle slices drive zero, so the
merge ORs the four beat buses into one landing register.

4.2 Slots
---------

The merge decides a grant and the stop value in each cycle s. The slice sees
both in cycle s+2 and sends a beat in that cycle only if the stop value
decided in cycle s was low. That beat lands in the merge in cycle s+4. A
cycle s in which the merge leaves stop low is called a slot. Each slot carries
at most one beat, and the merge can assign every slot to a packet before the
beats arrive. The following table gives the timing of one slot.

.. list-table:: Timing of the slot opened in cycle s
   :header-rows: 1

   * - Cycle
     - Event
   * - s
     - Merge decides grant and stop
   * - s+1
     - tx_grant and tx_stop on the spine, captured by rsc_outq
   * - s+2
     - Slice sends the beat (tx_valid register written)
   * - s+3
     - Beat on the spine, captured by the landing register
   * - s+4
     - Beat written into the port register or the output buffer
   * - s+5
     - Beat on ``tx_`` at the earliest

4.3 Slice side
--------------

A packet of four beats or fewer is requested once all its beats are in the
beat queue, and a longer one once its first beat is. A beat pushed in the
cycle of the check counts. An open packet also meets the condition of 3.1. A
slice requests only while fewer than four of its requests wait for a grant,
and at most once every other cycle, which matches one lookup every other
cycle. A request fired in cycle r can be granted in cycle r+2.

Granted packets are sent in order, one beat in each cycle in which stop is
seen low. The last four beats of a packet (all beats of a shorter one) are
sent only once all of them are in the beat queue, so they go out in
consecutive slots. Earlier beats go out as they arrive from the aligner and
can leave gaps. A packet of four beats or fewer is requested only when it is
complete, so it leaves in the slots that follow its grant.

4.4 Grant schedule
------------------

The merge grants round robin over the slices with a waiting request, and
grants only when the slot that opens in the current cycle cannot carry a beat
of an earlier packet. The grant lead N is 4, the number of cycles from a slot
to its landing.

1. A packet of N beats or fewer takes the next L slots from the cycle of its
   grant. The next grant can go out in the cycle after its last slot.
2. A longer packet leaves the merge unlocked until its beat L-N lands. That
   beat was sent in slot m-4 if it lands in cycle m. The remaining N-1 beats
   take the next N-1 slots after it, and the merge knows the stop decisions of
   cycles m-3 to m-1, so it knows the last slot. When all three were slots,
   the next grant goes out in cycle m and its first beat follows the last one
   with no gap.

The merge counts the beats it is still owed by granted packets, so it finds
the beat L-N as the arrival at which N beats are owed. Because no slot is ever
assigned to two packets, the beats of different packets never interleave,
whatever gaps the slices leave before the last N beats.

4.5 Stop loop and output buffer
-------------------------------

Landed beats go straight into the ``tx_`` port register when it is empty or being
taken and the buffer is empty, and otherwise into a shared buffer of four
beats. The port register loads from the buffer when it is empty or its beat
is taken, and drives ``tx_`` directly. The first beat of an open packet that
still waits for a flush of its slot (section 6) stays in the port register
with tx_tvalid low, so the register keeps counting as room below. A slot is
opened in cycle s only if the fill below is at most 4::

   fill = buffer + port register + landing(s) + slots(s-3 .. s-1) - departure(s)

Here departure(s) is a transfer on ``tx_`` in cycle s. Every beat that can still
arrive after cycle s is counted, so a beat always finds room. With tx_tready
high, fill is 1 + 1 + 3 - 1 = 4 in every cycle, so every cycle is a slot and
the port runs at one beat per cycle. A buffer of three beats would open only
four slots in five.

4.6 Request credits
-------------------

Each slice may have four requests waiting for a grant, and the merge holds
four for each slice. A grant decided in cycle s is seen by the slice in cycle
s+2, which may fire a new request that can be granted in cycle s+4. Four
credits cover this loop even at one grant per cycle.

5 Descriptor path
=================

5.1 Descriptor credits
----------------------

Each slice holds two descriptor credits, and the merge holds two entries for
each slice. Both entries are registers at the slice pins, written in turn by
arriving descriptors and read in turn by the arbitration, so a descriptor
stays in the entry that captured it until it wins. The loop is listed below
for a descriptor sent in cycle t.

.. list-table:: Descriptor credit loop
   :header-rows: 1

   * - Cycle
     - Event
   * - t
     - Slice sends the descriptor (desc_valid register written)
   * - t+1
     - Descriptor on the spine, captured by the merge slice entry
   * - t+2
     - Descriptor wins arbitration, desc_credit register written
   * - t+3
     - desc_credit on the spine, captured by rsc_outq
   * - t+4
     - Credit usable by the slice

The round trip is four cycles, so two credits let a slice hand over one
descriptor every two cycles, one for each lookup slot. A slice whose lookups
each make two descriptors is held back by desc_free instead.

5.2 Arbitration and ``desc_`` port
----------------------------------

The merge arbitrates round robin over the four slices and the configuration
answers and moves one descriptor per cycle into a two-entry output stage, the
``desc_`` port register and a skid entry. A winner is taken only while the skid
entry is empty. A slice descriptor can win only once rule 1 of section 6
allows it. Slice descriptors get the slice number in the slice field of the
slot (bits 20:19). Configuration answers pass unchanged.

The order of the round robin is kept as a registered matrix of which source
comes before which, and each slice's head entry keeps registered flags for a
count of zero and of one, so the winners follow their candidates through one
row of gates. Neither a winner nor tx_tready selects any descriptor data
inside a slice's entries.

While cmp_hold is high no slice descriptor wins. It is applied to the
winners after the round robin, where it removes every slice and leaves the
answers, because it comes from rsc_intmod across the spine. Descriptors already in the
output stage still leave, so after the cycle in which the merge first sees
cmp_hold high at most three completions reach rsc_intmod: the registered
cmp_valid of a descriptor accepted in the cycle before, and the port register
and skid entry. The interrupt moderator allows four.

cmp_valid pulses with the descriptor's queue on cmp_queue in the cycle after
each slice descriptor is accepted on ``desc_``. Answers make no completion.

6 Ordering at the ports
=======================

The merge applies both rules of the interface specification (section 4.2)
between its slice entries and its port registers, with counts kept per slice.
The slices send in the order of 3.1, and a descriptor and a beat of one slice
take the same number of cycles to reach the merge, so the order in which they
arrive there is the order in which they were sent. A descriptor that arrives
in its slice entry in the same cycle as a beat of its slice lands is taken as
the earlier of the two. The two rules are applied as follows.

1. Each descriptor that arrives in a slice entry takes the number of beats of
   its slice that the output buffer and the port register hold, which are the
   beats that landed in earlier cycles. The count falls with every beat of the
   slice accepted on ``tx_``. The descriptor can win arbitration in a cycle in
   which its count is zero, or one with that beat accepted in the same cycle,
   so it is presented at the earliest in the cycle after the last beat of the
   packets it covers is accepted.
2. When the first beat of an open packet (kind open, address 0) lands, its
   slot (set and way) is compared with the flushes of its slice that are in
   the merge. Every flush of that slot made before the packet is among them
   or already accepted, because the slice sends it no later than the
   packet's first beat. The beat is marked with the count of accepted
   descriptors of its slice that the last such flush completes, or with the
   current count when there is none. It goes into the port register as
   usual, but tx_tvalid stays low until the slice's accepted count reaches
   the mark, counting one accepted in the same cycle. The beat is therefore
   presented at the earliest in the cycle after the last flush of its slot
   is accepted. Single descriptors and flushes of other slots never hold it.

A slice has at most four descriptors in the merge, and they leave ``desc_`` in
the order of the following table, so the mark is the accepted count plus the
position of the last matching entry.

.. list-table:: Descriptors of one slice in the merge, in leaving order
   :header-rows: 1

   * - Position
     - Entry
   * - 1
     - ``desc_`` port register, when it holds a descriptor of the slice
   * - 2
     - Skid entry, when it holds a descriptor of the slice
   * - 3
     - Head entry of the slice (the older of its two entries)
   * - 4
     - Second entry of the slice

The accepted counts and marks are 4 bits wide, and a beat waits while the
mark less the count is positive. A descriptor that arrives after the marked
beat waits for that beat under rule 1, but descriptors behind the last
matching flush may leave before the beat reaches the port register, so the
count can pass the mark by up to four. The difference therefore stays within
-4 to 4 and is read as a signed number. Only descriptors that rule 1 allows
enter the shared output stage, and a marked beat waits only for descriptors
of its own slice that arrived before it, so the waits of the two ports never
form a loop. Rule 1 brings tx_tready into the arbitration of the same cycle, and
rule 2 brings desc_tready into the wait register and the tx_tvalid register of
the ``tx_`` port. The slot compare (11 bits against four entries) starts from
registers and ends in the mark and the wait register.

Because tx_tready and desc_tready arrive late in the cycle, each only selects
between results that are worked out from registers for both of its levels.
With the beat on ``tx_`` taken, the one descriptor that can join the
candidates is the head entry of that beat's slice with a count of one, so the
winner is either the same or that entry. The stop decision, the buffer fill
and the beat counts are selected by tx_tready in the same way, and the wait
and tx_tvalid registers by both.

The following table follows a context that is flushed and reopened in the
same slot, from the cycle x in which the slice sends the last beat of the
flushed context's last packet P. The flush D and the open packet Q follow it.

.. list-table:: Reopen of a slot, both ports ready
   :header-rows: 1

   * - Cycle
     - Event
   * - x
     - Last beat of P sent (tx_valid register written)
   * - x+1
     - D sent, and the first beat of Q at the earliest
   * - x+2
     - Last beat of P in the landing register
   * - x+3
     - Last beat of P on ``tx_`` and accepted (T). D in its slice entry, wins
       arbitration counting that beat. First beat of Q in the landing register
   * - x+4
     - D on ``desc_`` and accepted. First beat of Q in the port register with
       tx_tvalid low
   * - x+5
     - First beat of Q on ``tx_`` (T+2)

A reopen of the same slot therefore leaves one cycle (T+1) without a beat of
its slice on ``tx_``, the least the two rules allow. Another slice's beat
fills it when one was granted between P and Q. While ``desc_`` does not take
D, Q waits in the port register and ``tx_`` carries no beat of any slice.

An open packet of another slot, or a single packet, in the place of Q is
presented at T+1. The lookup never opens a context in the slot of its
slice's last packet when that packet was an open or an append (the previous
slot of the interface specification, 3.2). A flow whose context closes (PSH,
SEGS or BYTES) or is flushed on a hit (a segment that does not fit or does
not match) therefore reopens in another way while one is free, and
otherwise sends that segment single. With ``desc_`` ready the flush of the
old context has then been accepted before the open packet reaches the port
register, and the table above does not occur.

7 Loop summary
==============

The loops of the interconnect are summarised in the following table.

.. list-table:: Credit and stop loops
   :header-rows: 1

   * - Loop
     - Round trip (cycles)
     - Buffering
     - Rate covered
   * - Input credits, steer to rsc_inq
     - 5 + W = 11
     - 12 beats
     - One beat per cycle to one slice
   * - Request credits
     - 4
     - 4 requests
     - One grant per cycle
   * - Grant to landing
     - 4
     - Lead of 4 beats held in rsc_outq
     - Back-to-back packets with no gap
   * - Stop, merge to slices
     - 4
     - 4-beat buffer and port register
     - One beat per cycle on ``tx_``
   * - Descriptor credits
     - 4
     - 2 entries per slice
     - One descriptor per two cycles for each slice

8 Cost of the ordering rules
============================

A slice that streams one flow pays no gap of section 6, because each new
context opens in another slot, or after a single packet when the set has no
other free way. A flow of
two-beat segments (66-byte header, 62 bytes of payload) into one slice, at
the reset value of SEGS (32), opens a context with a two-beat packet, appends
31 segments, and flushes the context with the last of them. The first append
starts at buffer offset 128 and takes one line, and the other 30 start at
offsets 62 down to 4 modulo 64 and take two lines each. The following table
gives the balance for one context.

.. list-table:: One context of the single-flow case
   :header-rows: 1

   * - Item
     - Cycles
   * - Input beats (32 segments of 2 beats)
     - 64
   * - Output beats (2 + 1 + 30 x 2)
     - 63
   * - Gap before the next open packet
     - 0
   * - Output cycles
     - 63

The ordering rules therefore leave one output cycle in 64 to spare. In a set
whose other ways are valid the context is followed by one single packet of
two beats, which is two input and two output beats. The lookup rate, one
every other cycle, matches two-beat segments exactly, so the stream's rate is
set by the read slots, of which the scanner's forced slot takes one in 2,048
(specification, 3.1).

For segments of 24 beats (1,460 bytes of payload) at the reset value of BYTES
(16,384), a context holds 11 segments: the open packet of 24 beats and 10
appends, of which the two that start within the first 12 bytes of a line take
23 lines and the rest 24. The next segment does not fit, flushes the context
in its own lookup (d0, cause bytes) and opens a new one in another way. A
context takes 264 input cycles and 262 output beats, which leaves two cycles
to spare. With 1,467 bytes the appends start 61, 56, ..., 16 bytes into a
line and take 24 lines each, so a context takes 264 input and 264 output
beats, and with 8,948 bytes (9,014-byte frames) every segment is a context
of its own. Neither leaves a cycle to spare, so neither could pay the gap. In
a set whose other ways are valid, the segment that does not fit is held
(interface specification, 3.2): it flushes the context and leaves single,
and the next segment opens a context in the way just freed.

In mixed traffic no open packet follows the last packet of a context of its
own slot directly. A flush of an old context waits only for the packets of
its own slot and leaves ahead of older descriptors that still wait for the
packet in flight (section 3.1), so with both ports ready the flush of a
reopened slot leaves the slice at least one packet ahead of the open packet
and the wait of section 6 does not occur, and flushes that cover packets
sent long before, such as the scanner's timer flushes, never hold the next
open packet. The output
of the workload run of the testbench needs 0.99 beats for each input beat. Its
window of 10,000 cycles takes 10,000 input beats for seeds 2 to 10 and 9,997
for seed 1 (542.8 to 542.9 Gb/s).

9 Reset
=======

While the reset of the top's units is low every valid, grant, credit and
count register of the interconnect is cleared, the queues are emptied, tx_stop
is high and tx_tvalid and desc_tvalid are low. tx_tvalid and desc_tvalid come
straight from registers of their own, which the synchroniser's output clears
at the edge at which the units' reset falls, as it does rx_tready (interface
specification, section 8). A ``tx_`` packet that was being sent is abandoned
without tlast. The slices' logic enters reset one edge after the top's
units and leaves it at the same edge. Anything the slices send in the cycles
between is dropped at the top's pin registers, and the top sends nothing to
them after reset, because the ingress holds rx_tready low through the
post-reset sweep.
