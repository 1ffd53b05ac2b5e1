====================================
Mutants and the RTL as Yosys reads it
====================================

1 The bench failed on Yosys's reading
=====================================

The first mutation run (``signoff run signoff/rsc_top.toml --only
mutants``, commit dda0717) stopped before drawing any mutant::

    ERROR mutants      0 of 1 items passed, 154 s
            error run: with no mutant on, run test=workload,seed=1 of rsc_tb does not pass on the RTL as Yosys reads it: BENCH FAIL (327 errors), after: ERROR cycle 40001 time_us 37: slice 3: no progress for 40000 cycles

The RTL passed in Verilator, also with random initial values. A flattened
netlist written by the same Yosys script, with names kept, failed the same
way, and probes in both showed the merge's ``found`` set with ``grant`` zero
in the netlist. A five-line module reproduced it: Yosys elaborates the index
``2'(int'(last_slice) + k)`` inside the round-robin loop to no grant at all,
while a two-bit index variable and the ``%`` form are read correctly. The
synthesised top would have carried the same fault.

Commit d89819c keeps the index in a two-bit variable (review finding DR-26).

2 Survivors
===========

The next run passed with three survivors among the 50 drawn: the count of
merged completions in one entry of bank 3's table, the deadline scanner's
slot reservation, and the IDLE clamp. Commit 91c9b4b added a test for each
(read-back of pending counts after bursts into bank 3, the completion rate
under a one-beat load, and IDLE written above its honoured value)::

    PASS  mutants      2 of 2 items passed, 478 s

30 of 30 over all modules and 20 of 20 in control logic were caught. Each new
test was also seen to fail on a copy of the RTL with its mutant applied by
hand. One weakness stays: no port-level test tells whether read slots left
empty for lack of descriptor room count toward the scanner's 2,047.

3 The slice's draw
==================

The slice's own configuration draws its mutants from the slice's modules and
runs the top's bench, where the slice stands (``signoff run
signoff/rsc_slice.toml --only mutants``, commit 91c9b4b). It passed its bars
with six survivors. Commit c39e490 added rx gaps inside packets (an empty
output queue read in mid-packet) and hold expiry on way 2, which catch two of
them; the run then gave 30 of 30 and 16 of 20. Of the other four, two change
only an SRAM's chip enable in cycles whose read data is never used, and one is
a header-beat counter bit that no legal frame reaches: at most three header
beats are dropped ahead of payload, since hdr_len is at most 255. The last,
a descriptor-queue entry taken as a second write when it is the oldest of a
full queue, was not reached by the stall patterns of that run (the queue
peaked at seven of eight). Commit 263a66b ends the bench's desc_stall test
with eight rounds that fill the descriptor queue to eight entries from each
write position; the next run (``signoff run signoff/rsc_slice.toml --only
bench,coverage,mutants``) gave 30 of 30 and 17 of 20, the survivors being
rsc_lookup.sv lines 276 and 286 and rsc_aligner.sv line 116, with all twelve
bench runs passing in 26 s, lines at 100% and branches at 99.5% (the one
branch not taken is in rsc_outq.sv, line 429).

4 The draw after the lookup and output queue changes
====================================================

The previous-slot and held rule of rsc_lookup.sv, the output queue's flush
that waits only for the youngest unsent packet of its slot, and the data
enables of the moderation table and the descriptor merge moved the seeded
draw. Both configurations were run with ``--only
lock,design,bench,coverage,mutants -j 3`` at commit 5815f9c. They passed their
bars with the survivors listed in the following table.

.. list-table:: Survivors at commit 5815f9c
   :header-rows: 1

   * - Level
     - Number
     - Mutant
     - Verdict
   * - rsc_top
     - 11
     - rsc_ingress.sv:185, bit 25 of the zero sequence given to non-TCP packets
     - Equivalent
   * - rsc_top
     - 19
     - rsc_timebase.sv:76, bit 15 of bank 2's time copy stuck at 0
     - Not reached by a bench run
   * - rsc_top
     - 101
     - rsc_outq_desc.sv:99, credit_next stuck at 1 in u_slice3
     - Caught by desc_stall
   * - rsc_top
     - 104
     - rsc_lookup.sv:461, the held term stuck at 0 in u_slice2
     - Caught by desc_stall
   * - rsc_slice
     - 96
     - rsc_lookup.sv:312, aging SRAM chip enable held high
     - Equivalent
   * - rsc_slice
     - 100
     - rsc_outq.sv:290, req_long stuck at 1
     - Caught by desc_stall
   * - rsc_slice
     - 101
     - rsc_aligner.sv:116, bit 2 of packet_hdr_count cleared when it holds
     - Equivalent
   * - rsc_slice
     - 108
     - rsc_lookup.sv:302, way 1 SRAM chip enable held high
     - Equivalent

Two of the caught mutants let an open packet leave its slice while the flush
of its own slot is still queued there. That needs a slice without a
descriptor credit, which no earlier stall produced, because the ``desc_``
port and the merge entries always had room for the flush. With credit_next
stuck at 1 the first beat of an open packet longer than four beats is sent
anyway, and with req_long stuck at 1 an open packet of four beats or fewer is
requested anyway. The merge then finds no flush of the slot among its entries
and presents the packet, against rule 2 of the interface specification,
section 4.2. desc_stall now sends four single packets of one slice with
desc_tready low, which fill the ``desc_`` port register, the skid entry and
the slice's two entries (the interconnect specification, section 5.1), and
then a segment that evicts in a full set. This is done in each slice, with a
3-beat and an 11-beat open packet, and the open packet must stay off ``tx_``
until desc_tready rises. The held rule was exercised in slice 3 alone, so the
byte-limit case of desc_stall now runs in every slice.

Each new case was seen to fail on a copy of the RTL (commit 9b9f16c) with its
mutant applied by hand, and to pass on the RTL. The two top mutants were
applied through a renamed copy of rsc_slice that only u_slice3 or u_slice2
instantiates. The first errors were, for req_long, credit_next and the held
term in turn::

    ERROR cycle 7466 time_us 7: open packet for slot 0/99/0 presented on tx_ before the flush descriptor of the slot's previous context was taken
    ERROR cycle 11392 time_us 10: open packet for slot 3/95/0 presented on tx_ before the flush descriptor of the slot's previous context was taken
    ERROR cycle 6499 time_us 6: packet 66 (tcp4 flow 24#12 ... slice 2 set 18 tag 54d4): expected kind 0 slot 1000, saw tx packet kind 1 slot 2/18/1 queue 2 addr 0 beats 9 presented 6491

The ingress constant cannot be seen at the ports. Only packets of class other
carry it into a slice, since a configuration request reaches rsc_config
without its sequence, and the lookup zeroes the sequence of every non-TCP
header (c2_seq) before a descriptor takes it. The sum c2_next_seq is used by
opens and appends, which need a TCP class, and by a scanner visit, which
writes it into the way that it invalidates, where no lookup reads it.

The two chip enables held high add SRAM reads in cycles that issue no lookup.
Read data are used only in C1, the cycle after an issue, whose read was
already enabled, and the write enables are unchanged.

The aligner survivor changes the value that packet_hdr_count holds in a cycle
without a beat. The reason given in section 3 does not apply to it, because
the count is 4 after the load of an append with hdr_len of 192 or more, which
is a legal frame. That value is never held, though. The header and the first
beat enter the input queue together before the lookup, and a header-only
beat needs no room in the first aligner stage, so the cycle after the load
always takes a beat. No bench run had sent a header longer than 76 bytes, so
flags now appends segments with headers of 128 to 254 bytes in every slice,
half of them with rx gaps inside frames. On a probe copy of the RTL that run
had the count at 4 in 16 cycles, each taking a beat. Copies with the
ingress, chip-enable and aligner mutants applied by hand passed all 25 bench
runs of the earlier bench and the twelve sign-off runs of this one.

The time base bit is reached only at 32,768 us. The division by 250 is fixed,
tb_clk is specified at 4 ns, and a tb_clk reset after each rise of the
toggle adds one edge, which at best halves the wait to a little over 16 ms.
Verilator runs this bench at 14 to 24 us of simulated time a second, so one
such run would take 11 minutes or more, against the 40 s allowed for all
twelve runs. It stays unkilled. A deadline set in bank 2 shortly before bit
15 rises would show it.

The twelve sign-off runs take about 18 s on this machine, half a second more
than before, most of it in desc_stall. All 25 bench runs pass and tag_append
fails as listed. The final runs were
made at commit 516ba9f, which also carries the descriptor merge's return to
clock gates (commit 9d5cf5c)::

    rsc_top:
    PASS  bench        16 of 16 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 125 s
    PASS  mutants      2 of 2 items passed, 858 s
            note: survivor 11 (all): rtl/rsc_ingress.sv:185: bit 25 of a constant inverted in 'tcp ? user[RXU_SEQ +: 32] : 32'd0', in the logic of u_ingress.seq1 (Yosys's $mux, pin A, bit 25 of 32)
            note: survivor 20 (all): rtl/rsc_timebase.sv:76: u_timebase.gen_copy[2].count[15] stuck at 0 (Yosys's $dff, pin Q, bit 15 of 16)
            note: survivor 26 (all): rtl/rsc_merge.sv:54: u_merge.u_desc.gen_slice[0].gen_entry[0].gen_group[0].u_gate.test_en stuck at 0

    rsc_slice:
    PASS  bench        15 of 15 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 125 s
    PASS  mutants      2 of 2 items passed, 351 s
            note: survivor 96 (control): rtl/rsc_lookup.sv:312: u_lookup.u_scanner.scan_go stuck at 1 in 'header_go | scan_go', in the logic of u_lookup.u_aging.ce
            note: survivor 101 (control): rtl/rsc_aligner.sv:116: u_aligner.packet_hdr_count[2] stuck at 0 in 'end else if (beat_take) begin', in the logic of u_aligner.packet_hdr_count (Yosys's $mux, pin A, bit 2 of 3)
            note: survivor 108 (control): rtl/rsc_lookup.sv:302: 'header_go | scan_go' stuck at 1 in 'header_go | scan_go | way_we', in the logic of u_lookup.gen_way[1].u_way.ce

The caught counts before and after are compared in the following table.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Configuration
     - Draw
     - Bar
     - 5815f9c, earlier bench
     - 516ba9f, this bench
   * - rsc_top
     - all
     - 85%
     - 28 of 30
     - 27 of 30
   * - rsc_top
     - control
     - 70%
     - 18 of 20
     - 20 of 20
   * - rsc_slice
     - all
     - 85%
     - 30 of 30
     - 30 of 30
   * - rsc_slice
     - control
     - 70%
     - 16 of 20
     - 17 of 20

The new top survivor 26 came with the clock gates of commit 9d5cf5c. Its gate's
test pin is scan_en or test_mode, which the interface specification holds low
in function, and the RTL has no scan chains (the slices tie scan_out low), so
it cannot be seen at the ports. A gate whose test pin never rises would stop
its chain in shift, which is left to the scan shift simulation of the
netlist. That simulation, gate-level runs and the other sign-off groups were
not run here.

5 The draw after the descriptor queue change
============================================

With the reordering descriptor queue of commit 1518962 the top's draw
(``signoff run --only lock,design,bench,coverage,mutants``) kept 26 of 30 over
all modules. The new survivor (mutant 3) held the flush mask of packet-queue
entry 3 in slice 3 at its reset value, so an open packet stored there did not
wait for the flush of its own slot. No listed run put an open packet behind a
flush that could not leave. desc_stall now repeats its eviction with no
descriptor credit 16 times with a 3-beat and 16 times with an 11-beat open
packet in every slice. Each eviction pushes nine packets, which is prime to
the 16 entries, so a waiting open packet lands in every entry once. The
mutant then fails with the open packet on tx\_ while desc_tready is low.
single_flow also streams two-beat segments into slices 0, 1 and 3 after its
window in slice 2 (figures rx_gbps_single_slice0, 1 and 3, 542.9 Gb/s each).

.. list-table:: Kill rates of the draw on RTL 1518962
   :header-rows: 1

   * - Level
     - Group
     - Bar
     - Bench of 1518962
     - This bench
   * - rsc_top
     - all
     - 85%
     - 26 of 30
     - 27 of 30
   * - rsc_top
     - control
     - 70%
     - 20 of 20
     - 20 of 20
   * - rsc_slice
     - all
     - 85%
     - 30 of 30
     - 30 of 30
   * - rsc_slice
     - control
     - 70%
     - 17 of 20
     - 17 of 20

The other survivors are those of section 4.
