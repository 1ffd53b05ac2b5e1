==================================
Tyrannulet-RSC design review table
==================================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second reading of the plan found DR-17 to DR-22. Each finding below
gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. Bench runs are named by their plusargs; "model"
names a Murphi model run by ``make model``.

1 Findings
==========

The table lists every finding with its state.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Descriptor queue two entries short of full with desc_tready low. Lookup A issues with room for two, lookup B checks two cycles later, before A's C2 writes, sees the same room and issues; B's C2 writes into a full queue and a flush descriptor is lost.
     - serious
     - Issue needs free entries less those reserved by lookups in C1 and C2 to cover two; the scanner takes the same reservation.
     - Bench desc_stall (two-descriptor lookups with desc_tready low; every descriptor checked against the model). Murphi slice_pipeline; its variant without the reservation overflows the queue.
   * - DR-2
     - The scanner finds ways 0 and 1 of set S expired and writes both invalid in its C3. A packet of way 1's flow issues two cycles later; the single bypass replaces only one way, so it appends to a stale context whose flush was already sent.
     - serious
     - A visit flushes at most one way through the same bypass, and stays on the set until none has expired.
     - Bench scanner (two expired ways in one set while the second flow keeps sending). The two-cycle race itself is not observable at the ports and is exercised only by chance there. Murphi slice_pipeline; its variant with two flushes per visit fails.
   * - DR-3
     - Flow F reaches the byte limit at packet P and its next packet Q reopens slot s at offset 0. With desc_tready low and tx_tready high, Q's data reaches the DMA engine before P's flush descriptor.
     - serious
     - An open packet leaves on tx\_ only after the flushes of its own slot that its slice made before its lookup have been accepted (extended by DR-17, narrowed to the slot by DR-27).
     - Ordering checker on every bench run, per slot; bench desc_stall. Murphi flow_context.
   * - DR-4
     - One merge register per slice frees a credit that returns in four cycles, so one slice streams at a quarter of the rate; an 8-beat input queue loses a cycle on long packets with one extra stage.
     - serious
     - Every credit or stop loop is buffered to its round trip; input queue at least 12 beats; the merge pulls whole packets by grant with one shared output buffer.
     - Bench workload (rx_gbps) and long (rx_gbps_long). Both below 542.5 in the current run; listed as open.
   * - DR-5
     - A flow's segments all hit while the peer's window falls to 0; the coalesced segment reports the first window. ECE on a later segment is lost the same way.
     - serious
     - Every packet carries its window on tx_tuser and the DMA engine keeps the last one per slot (see DR-20). Any flag other than ACK and PSH flushes the context first.
     - Bench flags (window change, ECE and CWR in mid-flow).
   * - DR-6
     - A forced scanner slot of one in 32 loses 2 cycles in 64 on a single flow of two-beat segments and pushes a write-back past six cycles.
     - serious
     - A waiting header wins the read slot; the scanner's forced slot is one in 2,048 (DR-22). The six-cycle bound holds from E0 with an empty queue and from issue otherwise.
     - Bench single_flow. The write-back cycle is not observable at the ports; a late write-back would show as a wrong offset on back-to-back appends, which the model checks.
   * - DR-7
     - Completions for queues 0, 4, 8, 12 all land in bank 0, which completes one read-modify-write in two cycles, and a scanner that uses free slots never fires a deadline there.
     - serious
     - A table of pending increments per bank, desc\_ grants held while a table is nearly full, one slot pair in eight for the deadline scanner.
     - Bench moderation (queues 0, 4, 8, 12 in turn, a deadline in bank 0, pending counts read back).
   * - DR-8
     - At six ways a 32-bit aging word leaves three-bit stamps that wrap in 8 us, so an idle way reads as young.
     - serious above WAYS = 4
     - Recently-used bits above four ways, stamps compared modulo their width, the largest honoured idle limit stated for each WAYS; the hold stamp (15 bits in the entry) bounds lateness whatever the idle stamp reads.
     - Bench idle_max (IDLE at its largest honoured value across a stamp wrap, at the built WAYS).
   * - DR-9
     - rst_n falls in mid-packet; after the clear, the parser's remaining beats are taken as a new first beat.
     - minor
     - After reset the ingress drops beats until one with the first flag (DR-21). An open tx\_ packet is abandoned, as the interface specification states.
     - Bench reset_clk (rst_n in mid-frame and in a tx\_ packet, then an access in the first cycle after).
   * - DR-10
     - At WAYS = 3 the slices narrow and the 3:2 outline shrinks the spine below the 42 um moderation macros.
     - minor
     - Outline and moderation macro placement are derived again at the selected WAYS.
     - Floorplan run and the floorplan check; WAYS stays 4 (specification, 3.4).
   * - DR-11
     - A 40 ps SRAM clock lead set at SS shrinks to about 22 ps at FF, and a lightly loaded input misses the 50 ps hold.
     - serious
     - The lead is set at FF; one or two hold cells budgeted per lightly loaded input.
     - Sign-off timing at FF, hold, at both levels. Not run yet.
   * - DR-12
     - Only a single 0.032 um wire fits between reserved M7 tracks, so no M7 strap is possible.
     - minor
     - M7 carries only via landings; drop shared 0.5% slice, 2.5% top; bumps modelled on a 50 um pitch.
     - Sign-off ir at both levels. Not run yet.
   * - DR-13
     - The size check allows 1.5 times the planned cells and the top's stages hold about 10,000 flops.
     - minor
     - Not changed; the measured count of each level is reported.
     - First synthesis of each level (specification, 3.4).
   * - DR-14
     - Counting supply pins, NAND2 and DFFHQN have five pins.
     - minor
     - Not changed: signal pins are counted; the reading is stated in the specification and the padded masters are listed by the rules script.
     - Rules report of the flow (padded masters listed). Conformance report on routed databases not run yet.
   * - DR-15
     - About 1,010 rx\_ pins against about 1,000 slots on the west edge at two-track spacing.
     - minor
     - rx\_ pins at one-track spacing on M4 and M6 across the spine's edge and the neighbouring channels.
     - Floorplan check script (pin sides) and top placement.
   * - DR-16
     - One-beat segments with headers of 66 bytes cannot exist.
     - minor
     - Workload stated in bytes: TCP segments of 2 to 24 beats, one-beat packets only of another class.
     - Bench workload.
   * - DR-17
     - A packet E that misses in a full set evicts flow A from slot S and opens in S. A's flush descriptor is made in E's own lookup, so the rule of DR-3 lets E leave at once, and with desc_tready low the DMA engine writes E into S before A's flush. A sequence gap does the same. Counting every descriptor of E's lookup hangs the slice when E also closes its context.
     - serious
     - An open packet also waits for the old context's flush made in its own lookup. A segment that would close its own context at once leaves single, so an open packet never waits for its own closing descriptor.
     - Bench desc_stall (eviction and sequence gap with desc_tready low and tx_tready high; a PSH segment of a new flow). Murphi flow_context; its variant without the own-lookup wait fails.
   * - DR-18
     - BYTES set to the host buffer size (16,384); a context at offset 16,000 takes a 1,460-byte in-order segment, is told to write past the buffer, and at 64 KB the 16-bit offset wraps.
     - serious
     - Before an append, offset plus payload is compared with BYTES; a segment that does not fit flushes the context and opens a new one.
     - Bench flags (a context at offset 16,000 and a 1,460-byte segment with BYTES = 16,384).
   * - DR-19
     - Three duplicate ACKs without payload join one context, so the host sees one and its fast retransmit waits for a timeout; SACK blocks of later headers are lost.
     - serious
     - A segment without payload never opens or joins a context; it flushes its flow's context and leaves single.
     - Bench flags (three duplicate ACKs).
   * - DR-20
     - With the window, a first-header length and a start time in the entry, about 8 bits remain for tag and time, so a false hit on another flow's context comes about one lookup in ten, and a chance sequence match mixes two flows.
     - serious
     - The window moves to tx_tuser and the header length out of the entry; the tag has 16 bits and an append also needs an acknowledge less than 64 KB ahead.
     - Bench flags (a tag collision pair from tests/cases/tag_collision.txt).
   * - DR-21
     - After a reset that fell between packets, the ingress drops the first complete packet (a configuration write) because it waits for an rx_tlast; the write is lost and never answered.
     - serious
     - rx_tuser carries a first-beat flag on every beat; after reset the ingress drops beats only until one has the flag, and takes that beat.
     - Bench reset_clk (a register write as the first whole frame after reset) and config.
   * - DR-22
     - One-beat packets of one flow fill every read slot of a slice, so the scanner never runs and a held context of another flow is never flushed by its timer.
     - serious
     - The scanner takes the next read slot after 2,047 read slots without one; the open-time stamp spans 32.8 ms, more than the largest hold limit plus the resulting sweep, so the hold limit bounds every context's lateness.
     - Bench flood. The design takes one-beat packets into one slice at about one per 3.4 cycles, so the scanner always finds free read slots and the forced slot is not reached there; this is a listed weakness.

2 Findings since
================

.. list-table:: Findings made during design
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - An appended segment whose header is shorter than 64 bytes (54 bytes is an ordinary TCP header without options) can need one output beat more than it came in with, which the aligner and the slice's credit loop do not allow for.
     - serious
     - Segments with headers under 64 bytes are not appendable and leave single.
     - Reference model test; bench flags.
   * - DR-24
     - With both ordering rules kept by counts returned from the ports, a slice that reopens a slot waits about 13 cycles for the old descriptor's round trip, its queues fill, and the steer stalls every slice behind it (workload 519.8 Gb/s).
     - serious
     - Ordering is kept at the merge's port stage instead, and the slices keep only the order in which they send.
     - Bench workload, long and single_flow figures.
   * - DR-25
     - The slice's queue storage (input queue 12 x 577 bits, output queue 12 x 634 bits, aligner registers) was not in the plan's estimate, so a slice synthesises to about 58,000 cells against 24,000, and no WAYS from 3 to 6 comes near it.
     - minor
     - Reported; WAYS stays at 4 (specification, 3.4).
     - First synthesis of each level.
   * - DR-26
     - A round-robin loop that indexes with a size cast of an int sum (2'(int'(last) + k)) elaborates to a grant of zero in Yosys's reading while Verilator simulates it correctly, so the synthesised merge never grants.
     - serious
     - The index is kept in a variable of its own width; every run of the bench passes on the RTL as Yosys reads it before the mutants are drawn.
     - Mutants check with no mutant on.
   * - DR-27
     - Rule 2 held an open packet for every earlier descriptor of its slice, including single descriptors and flushes of other slots, which cost a tx\_ cycle with nothing else to send about 25 times in 10,000 cycles of the workload (541.7 Gb/s).
     - serious
     - Rule 2 is narrowed to the slot: the merge compares the open packet's slot with its slice's flushes that have landed and are not yet accepted. Reviewed against the DMA engine's view, which needs only the order within one slot; the Murphi flow-context model was changed to the per-slot rule and still fails without the own-lookup wait.
     - Bench workload (542.8 Gb/s on seed 1, 542.9 on seeds 2 to 10); per-slot ordering checker on every run; Murphi flow_context.
