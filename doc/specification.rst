=====================================
Tyrannulet-RSC design specification
=====================================

1 Design
========

Tyrannulet-RSC is the receive segment coalescing engine for one 400 Gb/s port
of the SmartNIC. It sits between the receive parser and the host DMA write
engine, takes parsed packets on a 512-bit AXI4-Stream, merges in-order TCP
segments of one flow into one host buffer, and passes payload and descriptors
to the DMA engine. It is built in ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V,
100 C, and signed off at two levels: the slice (rsc_slice), hardened once and
placed four times, and the top (rsc_top).

The block takes one 512-bit beat per cycle, 542.9 Gb/s, for packets of two
beats or more. One-beat packets are limited by the lookup slots of their
slices and the moderation banks of their queues. Spread at random over slices
and queues they take 9,242 to 9,315 beats in 10,000 cycles, and into one
slice at most one beat in two cycles. Capacity is 256 sets x WAYS ways x 4
slices of flow contexts, 4,096 at WAYS = 4. What is seen at the ports is
specified in the interface specification; this document gives the structure,
the derived sizes and margins, the clocking and the floorplan.

1.1 Fixed names
---------------

The names below are used by the sign-off limits and the scripts.

.. list-table:: Fixed names
   :header-rows: 1

   * - Item
     - Name
   * - Levels
     - rsc_top, rsc_slice
   * - Slice instances
     - u_slice0 (north-west), u_slice1 (north-east), u_slice2 (south-west), u_slice3 (south-east)
   * - Clocks
     - clk, tb_clk
   * - Resets
     - rst_n (clk), tb_rst_n (tb_clk)
   * - Modes
     - func, shift
   * - Top port prefixes
     - rx\_, tx\_, desc\_, irq\_, scan\_
   * - Sizing parameter
     - WAYS

2 Units
=======

2.1 Top
-------

The top holds its units in one horizontal spine between the slice rows.

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Stages
     - Function
   * - rsc_ingress
     - I0 to I2
     - Port register and skid buffer, classification, CRC-32C flow hash over 304 key bits in two cycles, post-reset drop
   * - rsc_steer
     - S0
     - Slice select by hash[1:0], one broadcast register with a valid per slice, a credit counter per slice input queue, configuration requests to rsc_config
   * - rsc_merge
     - M0 to M2
     - Packet-atomic round robin for tx\_ and desc\_, pull by grant, shared output buffer, completions to rsc_intmod
   * - rsc_intmod
     - 
     - Interrupt moderation for 1,024 queues in four 256x64 banks
   * - rsc_config
     - 
     - In-band configuration, global registers, answers
   * - rsc_timebase
     - 
     - Microsecond time base and its crossing into clk

2.2 Slice
---------

The slice holds an input queue, the lookup-update pipeline with its aging
logic and timer scanner, the byte aligner and the output queues. Its ports are
registered at the pins (interface specification, section 10).

.. list-table:: Lookup-update pipeline
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - E0
     - input register
     - Header and first beat registered at the slice pins
   * - C0
     - issue, read slot
     - Set index to the WAYS way SRAMs and the aging SRAM; set compared with the previous lookup's set
   * - C1
     - compare
     - Forwarding merge, tag compare, way select and victim, in the SRAM read's cycle
   * - C2
     - update
     - Sequence check, append or flush decision, new entry and aging word, descriptors, aligner control
   * - C3
     - write-back, write slot
     - One way and the aging word written

Lookups issue on even cycles (read slots) only, so the SRAMs see a read and a
write slot in turn. The only bypass runs from the write-back register to C1:
the C3 of lookup n-1 falls in the C1 of lookup n two cycles later, and C1
replaces the way written by n-1 and the whole aging word when the sets are
equal. Lookups four or more cycles apart read the SRAM after the write.

A header that finds the queue empty issues at E1 or E2, depending on slot
parity, and is written back at E4 or E5. A header that waits is written back
three cycles after its issue. A lookup issues only when the descriptor
queue's free entries, less those reserved by the operation in C2 (two for a
header, one for a scanner visit), cover its own worst case, so a lookup never
stalls once issued. At a read slot C1 is always empty, and every earlier
operation is already counted in the free entries. Back-to-back header issue
therefore needs four free entries, which the eight-entry queue gives while
the merge drains it within a few cycles.

3 Derived sizes and margins
===========================

3.1 Throughput
--------------

One beat a cycle is 512 bits / 0.943 ns = 542.9 Gb/s against the goal of
542.5 Gb/s, which leaves 0.08% of the cycles, 8 in 10,000. A two-beat segment
stream into one slice fills every read slot of that slice, so the scanner's
forced slot, one read slot in 2,048 (0.05%), fits in that margin. On tx\_ a
context of 32 segments is 64 input beats and 63 output beats. An open
packet never directly follows the last packet of a context of its own slot,
so it never pays the cycle that ordering rule 2 would cost there (interface
specification, 4.2). The next context opens in another way of the set while
one is free. When every other way is valid, the segment that would reopen
the slot leaves single and the one after it opens the context, which costs
no output cycle because a single packet takes as many beats as an open one.
A descriptor whose packets have left is sent ahead of older descriptors that
still wait for theirs, so neither a lookup's flush of an old context nor a
timer flush holds the next open packet behind the packet in flight.
Every credit and stop loop is buffered to at least its round trip
(interconnect specification).

3.2 Flow-table entry and stamps
-------------------------------

The entry holds valid (1), tag (16), queue (10), next sequence (32), last
acknowledge (32), buffer offset (16), segment count (6) and open time (15),
exactly 128 bits. The window travels on tx_tuser instead of in the entry,
which gives the tag 16 bits. A context is known by hash bits 25:0 together
with its queue, next sequence and acknowledge window, because the entry has
no room for the flow key. Two flows that agree in those hash bits share the
context, so a segment of one that carries the other's queue and next sequence
and a near acknowledge is appended to the other's context and placed in its
buffer. Any other collision costs an early flush (interface specification,
3.2).

Under a flood that takes every read slot, the scanner visits one set each
2,048 read slots (4,096 cycles, 3.86 us). A sweep flushes at most one way a
visit, so it takes at most 256 x WAYS visits, 3.95 ms at WAYS = 4 and 5.93 ms
at WAYS = 6. The open-time stamp spans 2^15 us = 32.8 ms, more than the
largest hold limit (16,383 us) plus that sweep, so a hold expiry is never lost
to a wrap, and every context is flushed within the hold limit plus one sweep.
The idle stamps share the aging word with the replacement state, and their
width follows WAYS (interface specification, 6.2).

3.3 Descriptor queue
--------------------

A lookup makes at most two descriptors, a flush of an old context and its own
closing or single descriptor. The issue rule reserves them before issue, so
back-to-back lookups need four free entries. A descriptor leaves the slice
once the packets it covers have been sent to the merge, and the merge's port
stage keeps both ordering rules (interconnect specification), so the queue
holds eight entries: four for back-to-back lookups and the rest for the
descriptor credits toward the merge.

3.4 Size and WAYS
-----------------

WAYS was to be set from 3 to 6 to bring each slice nearest 24,000 cells.
The first synthesis of the slice (ORFS, ASAP7, corner WC) gave 58,358 cells
at WAYS = 4 and 57,927 at WAYS = 3, including the SRAM macros. The queue
storage that the plan's estimate left out dominates: the input queue holds
12 beats of 577 bits and the output queue 12 beats of 634 bits, with about
23,000 flip-flops in the slice. One way adds about 430 cells, under 1% of the
slice, so no WAYS from 3 to 6 brings the slice within a factor of two of the
estimate. WAYS stays at 4, which keeps 4,096 flow contexts and 24 SRAMs;
WAYS = 3 would save 0.7% of the cells for a quarter of the capacity.

3.5 SRAM read cycle
-------------------

The read cycle C1 carries the tightest logic. Its budget at SS is given below.

.. list-table:: C1 budget at SS
   :header-rows: 1

   * - Item
     - ps
   * - SRAM clock to output, with 10% derate
     - 240
   * - Wire from the macro pins
     - 40
   * - Forwarding mux
     - 30
   * - Tag compare (16 bits) and valid
     - 120
   * - Way select and victim
     - 80
   * - Setup
     - 20
   * - Uncertainty
     - 28
   * - Total, of 943
     - 558

3.6 Interrupt moderation
------------------------

Completions arrive at up to one a cycle, and a bank completes one
read-modify-write every two cycles. Each bank's pending table merges events of
one queue, and the merge stops granting descriptors while a table is nearly
full. One slot pair in eight is kept for the deadline scanner, so a sweep of a
bank's 256 entries takes 4,096 cycles (3.86 us), and a deadline fires at most
that late.

Each bank reads its own copy of the microsecond count from rsc_timebase. The
copies advance on the same tick and clear on the same reset as time_us, so
they equal it in every cycle, and each is placed beside its bank instead of
one register driving all four across the spine. A bank writes a fired
entry's pending count as zero through a one-bit register beside its write
data register, so the firing decision drives no data bit.

3.7 Slice port budgets
----------------------

Every slice port is registered inside the slice and again at the top, so the
cycle is split at the pin: 471.5 ps on each side in function and 30% of
10 ns in shift, counted from the mean clock arrival at the slice's
registers. An input also keeps 80 ps for hold. It is launched by a top
register clocked near that mean arrival, so it changes no earlier than the
register's clock-to-output and wire after it, and the top's hold repair adds
what flat timing needs beyond that. With a minimum of zero the slice would
answer for its own OCV over its whole insertion at each input, about 60 ps
at FF, and the hold buffers would crowd the rows by the input pins.

4 Clocks, resets and test
=========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Uncertainty (hold, setup)
   * - clk
     - 0.943 ns
     - 10 ns
     - 10 ps, 28 ps
   * - tb_clk
     - 4.0 ns, asynchronous
     - 10 ns
     - 10 ps, 28 ps

Insertion delay is at most 600 ps and skew at most 100 ps, measured flat across
both levels. The slice tree is planned at about 250 ps and the top's path to
the slice clock pins at about 200 ps. The SRAM clock pins lead the registers
that drive them by about 40 ps at FF (about 70 ps at SS), and one or two hold
cells are budgeted for each lightly loaded SRAM input.

Both resets pass a two-flop synchroniser in their own domain and then act
synchronously on control registers only. The synchroniser's output clears the
port flip-flops (rx_tready and the tvalid outputs), and a registered copy
resets the top's units one edge later. The slices take the synchroniser's
output through a register at each end of the spine and register it once
more, so they leave reset at the same edge as the top's units (interface
specification, section 8).

Scan is mux-D with SDFHx1 flops (QN only, so chains invert) and ICGx1 clock
gates whose test enable is scan_en or test_mode. A chain holds one clock domain
and never ends on a synchroniser's first stage. The slice has eight chains.
The top has 32 chains in clk, each a top segment followed by one slice chain,
and chain 32 in tb_clk.

5 Physical plan
===============

5.1 Layers and yield rules
--------------------------

.. list-table:: Layers by level
   :header-rows: 1

   * - Level
     - Signal layers
     - Clock trunk
     - Reserved tracks
     - Supply
   * - rsc_slice
     - M1 to M6
     - M5, M6
     - One M6 track in four, left to the top
     - M1, M2 rails, M5 straps as pins, nothing on M6
   * - rsc_top
     - M1 to M7
     - M6, M7
     - One M7 track in four, left to the chip
     - M8, M9 mesh, M7 only for via landings between reserved tracks

Every cell with five or more signal pins gets one site of padding on each
side. Supply pins are not counted, because with them most two-input gates
would qualify and the aligner's mux columns would not be the pin-dense
exception that the yield rule names. The rules script in flow/ derives the
padded masters, the reserved tracks and the widest legal strap from the
installed LEFs at build time and fails if a derived setting would loosen the
kit.

5.2 Outline
-----------

Slice utilisation is standard cells other than fill and decap, plus macros,
over the slice core, at least 56%. The slice height is set by the 84 um way
macros plus a band of rows. The die is a 3:2 rectangle of two slice widths
plus three channels across and two slice heights plus the spine and two
channels up. Channels without logic are at most 12 um. The outline is derived
again from the synthesised area and fixed at RTL freeze.

The four orientations (u_slice0 R0, u_slice1 MY, u_slice2 MX, u_slice3 R180)
face every slice's ports toward the spine and its centre. Inside the slice
the way macros stand in the outer part in mirrored pairs, [W0 MY | channel |
W1 R0] [W2 MY | channel | W3 R0], with the aging macro, so that every pin
edge faces lookup logic. The input queue, aligner and output queues sit at
the inner end beside the ports.

At the top, the slices' ports meet at the middle of the spine, rx\_ enters on
the west edge and tx\_ and desc\_ leave on the east edge, about 330 um from
the slices' ports. The merge and the configuration unit are therefore placed
in a region beside the tx\_ and desc\_ pins (the east 14% of the core's width
and the middle 24% of its height), so that the wires from the slices run from
the slices' output registers to the merge's landing and descriptor entries
with no logic on the way.

5.3 Power
---------

The slice exposes M5 straps as its supply pins and puts no supply on M6, so
that its reserved tracks stay whole. The top reaches the slice pins with via
stacks whose M6 landings sit on the slice's reserved tracks and whose M7
landings lie between the top's reserved tracks. M8 and M9 carry the mesh, fed
at bump pads on a 50 um pitch for each rail. The 3% static IR-drop budget is
shared as 0.5% in the slice and 2.5% at the top. Macro power for IR analysis
is 3 mW per 256x128, 2 mW per 256x64 and 1.5 mW per 256x32.
