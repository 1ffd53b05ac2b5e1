==============================================
Tyrannulet-RSC reference and protocol models
==============================================

The reference model (``model/rsc_model.py``) computes from the interface
specification what the block puts on ``tx_``, ``desc_`` and ``irq_`` for a
given input, and checks a trace taken at the ports against it. Two Murphi
models check the two protocols that the design's order depends on: the flow
context as the DMA engine sees it (``model/murphi/flow_context.m``), and the
lookup-update pipeline of one slice (``model/murphi/slice_pipeline.m``).
``make -C model test`` runs the reference model's self-tests, and
``make -C model model`` runs the Murphi models outside CI.

1 Reference model
=================

1.1 Inputs and outputs
----------------------

The model takes frames in arrival order. A frame is the rx_tuser header
fields, the frame bytes and the value of time_us when its first beat was
accepted. A frame of class configuration carries its request in its first
12 bytes. The model runs every slice of the interface specification, section
3, with the parameter WAYS (3 to 6), the configuration unit of section 5 and
the moderation of section 7. Its outputs are listed below.

.. list-table:: Reference model outputs
   :header-rows: 1

   * - Output
     - Form
   * - Packets on tx\_, per slice in slice order
     - Kind, slot, queue, window, and per beat tdata, tkeep, tlast and tx_tuser, with the slice field filled in
   * - Descriptors, per slice in the order the slice made them
     - Exact 128-bit values and the packets that each one covers
   * - Made order, per slice
     - Packets and descriptors interleaved as the lookups made them (old flush, packet, own descriptor)
   * - Configuration answers
     - Exact 128-bit values in request order
   * - Completions
     - Count per queue
   * - Interrupt events
     - time_us and irq_tdata of each event
   * - Timer windows
     - Earliest and latest time of every timer flush

Bytes that tkeep does not mark are not compared. The flow hash is the
software CRC-32C of the 38 key bytes, checked against the RFC 3720 examples.

1.2 Commands
------------

The model is used from Python or through the commands below.

.. list-table:: Commands of rsc_model.py
   :header-rows: 1

   * - Command
     - Result
   * - ``hash SRC DST SPORT DPORT [--protocol P] [--vf V]``
     - Hash, slice, set and tag of one flow
   * - ``collide [--src A] [--dst B] [--seed N] [--output FILE]``
     - Two flows with equal slice, set and tag
   * - ``run STIMULUS TRACE [--ways N] [--end-us T]``
     - The trace that the model expects, timer flushes at their earliest time
   * - ``check STIMULUS TRACE [--ways N] [--sweep-us N] [--desc-slack-us N]``
     - Every difference between an observed trace and the model, with exit status 1 when there is one

A stimulus file holds one frame a line: time_us, rx_tuser and the frame
bytes, the last two in hexadecimal. A trace file holds one item a line, as
listed below. Vectors are hexadecimal with the most significant digit first,
so byte 0 of a beat is the last two digits of tdata, and an unknown cycle or
time is written as ``-``.

.. list-table:: Trace lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``tx VALID ACCEPT TDATA TKEEP TLAST TUSER``
     - One tx\_ beat: first cycle with tvalid, cycle of acceptance, and the beat
   * - ``desc VALID ACCEPT TIME TDATA``
     - One descriptor or answer, and time_us at its acceptance
   * - ``irq TIME TDATA``
     - One interrupt event and time_us at its acceptance
   * - ``end TIME``
     - time_us when the trace ended

1.3 Timer and flush-all flushes
-------------------------------

The model places each timer flush at its expiry, the earlier of the hold and
the idle expiry of section 6.2. The design may place it one scanner sweep
later, so the checker takes the place of every timer and flush-all flush from
the observed descriptor order and holds it to the rules below.

.. list-table:: Checks on a timer or flush-all flush
   :header-rows: 1

   * - Check
     - Rule
   * - Content
     - Equal to the open context at the place taken
   * - Not early
     - time_us at acceptance at or after the expiry
   * - Not late
     - No lookup later than latest + 1 us finds the context open, and no context past its latest time is open at the end of the trace
   * - Acceptance (with ``--desc-slack-us``)
     - time_us at acceptance no later than latest plus the slack, for runs with desc_tready high
   * - Flush-all
     - Only while a flush-all sweep has contexts left that were open when the command arrived, and every such context is closed by the end of the trace

The latest time is the expiry plus the sweep bound, from the hold expiry, and
from the idle expiry only when IDLE ticks and the sweep fit in 2^w ticks. The
sweep bound is 256 x WAYS visits of 4,096 cycles plus one visit at 943 ps,
plus 2 us for the time base: 3,962 us at WAYS = 4. A testbench whose slice
has free read slots can pass 4 us instead (``sweep_bound_us(ways,
loaded=False)``).

When a lookup makes no descriptor of its own, the descriptor order does not
say whether a waiting timer flush came before it. The checker then takes the
fewest waiting flushes that make the lookup's result equal the packet seen on
tx\_. A timer flush is therefore assumed as late as the trace allows, and a
rule 2 fault against it is found only when the open packet reuses the flushed
way.

1.4 Interrupt events
--------------------

A completion is counted at the acceptance time of its descriptor. A
threshold event must follow the completion that brings pending to the
threshold exactly, within 8 us. A timer event must fall between its deadline
and 6 us after it (one bank sweep of 4,096 cycles and the time base). The
checker carries the set of completion counts that an event may have cleared
when a completion and an event meet within 2 us. irq_tready is assumed high,
because a full event queue delays events beyond these bounds.

1.5 Ordering checker
--------------------

``check_ordering`` applies the two rules of the interface specification,
section 4.2, to the cycles of a trace. A descriptor or an open packet is
shown in its first cycle with tvalid high, and it must be shown in a cycle
after the one in which the packet or descriptor that it waits for was
accepted. Under rule 2 an open packet waits for the flushes of its own slot
that the made order puts before it. ``check_trace`` runs it after the content
checks, with the made order found there.

1.6 Readings of the specification
---------------------------------

Where the interface specification leaves a choice, the model takes the
reading below. Each is a proposal for the specification.

.. list-table:: Readings taken by the model
   :header-rows: 1

   * - Point
     - Model
   * - Cause when PSH and a limit meet
     - PSH, then bytes, then segments
   * - Segment limit
     - The context closes when segs reaches SEGS or more, so lowering SEGS under an open context still closes it
   * - Way of the reopen after a hit flush
     - The least recently used free way other than the freed one, and the freed way only when no other way is free
   * - Replacement state on a flush
     - Unchanged, because only an open or an append is a use (the append that closes included)
   * - IDLE above the largest honoured value
     - Compared as the largest honoured value of section 6.2
   * - Queue entry address
     - Status 2 above 1,023, and flush all ignores its address
   * - Event with both causes
     - Accepted with both cause bits set when the threshold and the deadline meet
   * - Segment with hdr_len below 64
     - Not appendable (interface specification, 3.2), so it never joins a context
   * - Configuration write
     - Applied between the frames that surround the request at rx\_, so a testbench leaves the slices idle for 1 us around a write
   * - Flush-all
     - All open contexts at once in set and way order. The checker accepts any order, interleaved with later lookups, and a flush of a context opened after the command

1.7 Tag collision case
----------------------

``tests/cases/tag_collision.txt`` holds two flows of one address pair whose
slice, set and tag agree, made by the ``collide`` command. The hash is affine
in the key bits, so flows that differ in one 16-bit port never agree in
hash[25:0]. The command therefore draws both ports at random, and finds a
pair after about 2^13 draws.

1.8 Self-tests
--------------

``model/test_rsc_model.py`` holds 38 tests, which run under pytest or on
their own (``python3 model/test_rsc_model.py``) in about 4 s. They cover the
CRC examples, the field positions against ``rtl/rsc_pkg.sv``, every row of
the lookup outcome table, the aging word at every WAYS, the aligner, exact
descriptor and answer values, hold and idle expiry, moderation events, the
trace checker against the model's own traces, against traces with late timer
flushes and against broken ones, both ordering rules, the text files and the
collision case.

2 Flow-context model
====================

2.1 Design
----------

``flow_context.m`` holds one slice with two flow slots. A lookup appends
what it makes to the made order: a flush of the old context, then its
packet, then its own descriptor. The merge shows the first packet and the
first descriptor of the made order on tx\_ and desc\_, each when its rule
allows, and the DMA engine accepts either at any time. The outcomes of a
lookup, for one slot, are listed below.

.. list-table:: Lookup outcomes in the flow-context model
   :header-rows: 1

   * - Outcome
     - Made
   * - Open in a free way
     - Open packet
   * - Append
     - Append packet
   * - Append and close (PSH, bytes, segments)
     - Append packet, flush
   * - Flush and reopen (eviction, or mismatch or bytes with no other way free)
     - Flush of the old context, open packet of the new one in the same slot
   * - Flush and leave single (not appendable)
     - Flush, single packet, single descriptor
   * - Flush alone (timer, flush-all)
     - Flush
   * - Single
     - Single packet, single descriptor

A mismatch or bytes flush that reopens in another free way is made as a
flush alone of the old slot followed by an open in a free way of the other.

Rule 1 lets a flush go when the packets of its own context have been
accepted, and a single descriptor when its own packet has. Rule 2 lets an
open packet go when every flush of its own slot made before it has been
accepted, the flush of its own lookup included. Single descriptors and
flushes of the other slot do not hold it. An open packet has no closing
descriptor of its own, because a segment that would close at once leaves
single, so the rule never waits for one.

The DMA engine keeps, for each slot, whether a buffer is open, the context
that owns it and its bytes. Any message that it does not expect stops the
check: an open packet for a slot whose buffer is still open, an append or
flush of another context, a flush whose length differs from the bytes
received, a single descriptor before its packet, or a lost context. A
liveness property requires that everything made can be accepted from every
state, which excludes deadlock.

2.2 Size and result
-------------------

The model was run with the sizes below.

.. list-table:: Flow-context model sizes
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - SLOTS
     - 2
     - Flow slots
   * - ITEMS
     - 6
     - Packets and descriptors made and not yet accepted
   * - MAX_UNITS
     - 3
     - Bytes of one context, in units of one or two a packet
   * - GENERATIONS
     - 4
     - Contexts of one slot that the checks tell apart

It found no error in 4,503,168 states (116 bits each) in 120 s with two
threads. Its four cover properties were all reached: an open packet waiting
for the flush of its own lookup, an open packet passing a descriptor made
before it, a flush waiting for an append of its context, and three contexts
of one slot in flight. With rule 2 applied over the whole slice, the model
reaches the same 4,503,168 states. A state holds only what is not yet
accepted, and lookups of different slots can be made in either order, so an
open packet that passes a descriptor of another slot leads to a state that
the wider rule also reaches.

The model leaves out the merge's buffers and credit loops, other slices,
reset and configuration. The DMA engine takes each packet or descriptor in
one step, so beats are not modelled.

2.3 Counterexample
------------------

With ``OWN_FLUSH_WAIT`` false, an open packet waits only for descriptors
made before its lookup. The check then fails after 1,151 states:

1. A flow opens in slot 0.
2. A lookup flushes the slot's context (eviction, mismatch or bytes) and
   opens a new context in the same slot.
3. tx\_ accepts the first open packet, then the new one, while the flush
   still waits on desc\_.

The DMA engine then holds new data in a buffer whose descriptor has not
arrived ("new context's data reaches a slot before the old context's
descriptor"). Directed case 4.1 covers it.

3 Slice pipeline model
======================

3.1 Design
----------

``slice_pipeline.m`` steps one slice's lookup-update pipeline one clock
cycle per rule, for one set of two ways and three flows. Even cycles are
read slots, which carry C0 and C2, and odd cycles are write slots, which
carry C1 and C3. An op issued in C0 reads the way SRAMs and the aging SRAM.
In C1 the read data is merged with the write-back register, which is the
only bypass, and the op's whole decision is formed on the merged set. C2
passes the result on, and C3 writes one way (two when a context moves) and
the whole aging word and pushes the op's descriptors. The previous slot
(interface specification, 3.2) is a register that a lookup writes in C2 and
the next lookup's C1 reads. The environment chooses in every cycle whether
a header arrives, whether desc_tready is high, whether time advances and
whether an append renews its way's stamp (idle timer) or not (hold timer).

A lookup or scanner visit issues in a read slot when the descriptor queue's
free entries, less two for the op in C2, are two or more. A waiting header
takes the slot unless headers took the last SCAN_AFTER slots in a row, and
the scanner takes it otherwise. A visit flushes the lowest-numbered expired way.

A second copy of the flow table is updated as the ops leave it in issue
order. Every op's merged set must equal it, every lookup hit must find the
context there, and every flush must find the context there with the same
segments, so no append reaches a stale way and no context is lost or flushed
twice. No open may take the previous slot, which is checked against a copy
kept in issue order. The descriptor queue must never be pushed past its
depth. Two
liveness properties require that a waiting header can always issue and that
the descriptor queue can always drain.

3.2 Size and result
-------------------

The model was run with the sizes below.

.. list-table:: Slice pipeline model sizes
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - Ways, sets, flows
     - 2, 1, 3
     - One set, so that every op meets every other
   * - SEG_LIMIT
     - 3
     - Segments that close a context
   * - DESC_DEPTH
     - 4
     - Descriptor queue entries
   * - SCAN_AFTER
     - 2
     - Read slots in a row that headers may take (2,047 in the design)

It found no error in 1,245,008 states (129 bits each) in 70 s with four
threads. Its six cover properties were all reached: a held segment, a
reopen moved to a free way, an op in C1 taking the write-back register, a
header hitting the way that C3 writes, two expired ways in one set, and a
full descriptor queue. A queue of three entries was
tried first and never lets two ops issue two cycles apart, so the bypass was
not exercised. Four is the smallest depth that exercises it.

The model leaves out the sweep over sets (with one set, the scanner visits
it on every slot it gets), sequence numbers and byte counts (segments are in
order, out of order, with PSH or not appendable, and the byte limit is
folded into the segment limit), the input queue, the aligner, the packet
queue, configuration writes, flush-all and reset. Time is an age epoch that
advances only while every context is fresh, so stamps never wrap. The
decision is formed in C1 rather than split over C1 and C2, which does not
change the set that an op sees. Pops of the descriptor queue count at once,
while the design sees them later, which only delays issue. With one set, a
previous slot in another set looks the same as no previous slot, and with
two ways the least recently used free way follows the one order bit, so the
recently-used bits of more than four ways are not checked.

3.3 Counterexamples
-------------------

The variants below are checked with one thread, so that each run gives the
same counterexample.

With ``RESERVE`` false, an op issues when two entries are free, without the
reservation for the op in C2. The check fails after 689,989 states with
desc_tready low throughout. Flow 0 opens, and two out-of-order segments of
flow 0 each flush its context and open it again in the other way, one
descriptor each, so that the queue holds two. A third out-of-order segment issues with two entries free,
and a segment of flow 0 that is not appendable issues two cycles later, also
seeing two free because the third segment's descriptor is not yet counted.
The first pushes one descriptor and the second two, five in a queue of four
("descriptor queue overflow"). Directed case 4.2 covers it.

With ``ONE_WAY_SCAN`` false, a visit flushes every expired way of the set
and writes both ways, though the bypass carries only one. The check fails
after 17,862 states. Flows 0 and 1 open in ways 0 and 1, time advances so
that both expire, and one visit flushes both. The next visit issues two
cycles later, and the bypass replaces way 0 only, so the visit reads way 1
as open from the SRAM and flushes flow 1 a second time ("flush of a context
that was already flushed"). A segment of flow 1 in that slot would append to
the flushed context in the same way. Directed case 4.3 covers it.

With ``PREVIOUS_WAY`` false, an open may take the previous slot. Ownership,
data, order and deadlock still hold, and the check fails after 15,365 states
on the open's own assertion ("an open takes the previous slot"). Flows 0
and 1 fill the set, and an out-of-order segment of flow 1 flushes way 1 and
reopens in way 1, the slot of the packet just before it. The bench run
full_set covers the case at full rate.

4 Directed cases
================

The counterexamples become the testbench cases below. Each is run with
tx_tready high and checked against the reference model.

4.1 Reuse of a slot before its flush is accepted
------------------------------------------------

Open flow F in one slice, open contexts in the other ways of its set, and
let the open packets be accepted. Hold desc_tready low, then send a segment
of F with a sequence gap, so that its lookup flushes F's context (cause
mismatch) and, with no other way free, opens a new context in the same
slot. The open packet must not be shown on tx\_ while the flush waits.
Raise desc_tready after at least 100 cycles: the flush must be accepted
before the open packet is shown, and ``check_ordering`` must pass. Repeat
with an eviction (a fifth flow in a full set at WAYS = 4) and with a segment
that does not fit (BYTES set to 300 and an open context of 266 bytes). With
a way of the set free, the new context opens in that way instead, and its
open packet must be shown while the flush still waits.

4.2 Descriptor reservation
--------------------------

Hold desc_tready low. Into one slice, send k out-of-order segments of an
open flow, each making one descriptor, for k from 0 up to the point where
rx_tready falls, so that every fill level of the slice's descriptor queue is
reached. At each level send back to back, in consecutive lookup slots, one
more out-of-order segment (one descriptor) and then a FIN segment of a
second open flow of the same slice (two descriptors). Raise desc_tready.
Every descriptor must arrive once, in the model's order, and an assertion in
the slice must show that its descriptor queue never overflows.

4.3 One way per scanner visit
-----------------------------

Set IDLE to 0 and HOLD to 2. Open flows A and B in ways 0 and 1 of one set
of one slice within one value of time_us, and send nothing else to that
slice, so that both expire at the same step of time_us and the scanner's
next visit of the set finds both expired. Send one in-order segment of B d
cycles after time_us reaches the opening time plus 2, and repeat the whole
case for every d from 0 to 1,023. In some repetition B's lookup then issues
in the read slot right after the visit that flushes A. B's segment may
append (the scanner has not reached B yet) or open anew (B was flushed
before it), but in every repetition A and B must each be flushed exactly
once with their exact bytes, no append may follow B's flush, and the trace
must pass ``check_trace`` with a sweep bound of 4 us.

5 Running
=========

Both commands below were run for the figures above.

.. list-table:: Model commands
   :header-rows: 1

   * - Command
     - Runs
     - Time
   * - ``make -C model test``
     - The 44 self-tests under pytest, or on their own when pytest is absent
     - 4 s
   * - ``make -C model model``
     - Both Murphi models, which must pass, and the four variants, which must fail
     - About 3 min with THREADS=4 (one thread for the variants)

Rumur writes each verifier as C, which is compiled with ``gcc -O2 -mcx16
-pthread``. The verifiers, their logs and the counterexample traces are kept
under ``build/model``.
