================================================
Slice rebuilt on the reordering descriptor queue
================================================

In mixed traffic a slice still lost tx\_ cycles to descriptors that waited
for nothing. Its descriptors left in the order they were made, so a
lookup's flush of an old context, or a timer flush, queued behind a flush
that waited for the packet in flight, and the slice held the first beat of
the next open packet until at most one descriptor made before it was
unsent. Each extra descriptor behind the packet in flight cost a cycle
before the next open packet, and a flush of that packet's own slot among
them one more.

RTL and checks
==============

* The descriptor queue (rsc_outq_desc) sends the oldest descriptor whose
  packets have been sent, out of any of its eight entries, and keeps the
  age of every entry against the others. A later descriptor of a flow
  covers later packets than an earlier one, so the descriptors of one
  flow keep their order (1518962).
* An open packet keeps a mask of the entries that hold flushes of its own
  slot made up to its d0, and waits only for those (ordering rule 2 of the
  interface specification, 4.2). A short open packet, which must not leave
  a gap once granted, is requested while its mask is empty or holds only
  the oldest entry, for which it reserves a credit.
* A scanner flush waits only for the unsent packets of its own slot, as a
  lookup's flush does; it no longer waits for every packet while an open
  packet is unsent.
* The testbench's model matches a slice's descriptors in any order that
  rules 1 and 2 allow and still fails a flow whose segments reach the host
  out of order. With the pick made youngest-first as a trial mutant, that
  check failed desc_stall (seed 6) and flood (seed 11).

The new run mixed_flush has three cases, each measured over 20,000 cycles:
flow A closing its context with PSH every second segment between 8,948-byte
segments of flow B that do not fit (case 1), the same with B's set full
(case 2), and 24 flows whose contexts expire each microsecond while a pad
flow fills the input (case 3, IDLE 2, IDLE_SHIFT 0, HOLD 0).

.. list-table:: Beats taken on rx\_ in 20,000 cycles
   :header-rows: 1

   * - Run
     - RTL 9d5cf5c
     - RTL 1518962
   * - mixed_flush case 1 (seed 27)
     - 19,940
     - 20,000
   * - mixed_flush case 2 (seed 28)
     - 19,880
     - 20,000
   * - mixed_flush case 3 (seed 29)
     - 19,983
     - 20,000
   * - mixed_flush case 3 (seed 30)
     - 19,971
     - 20,000

Every other run of tb/tests.txt passes with its earlier figure or better
(workload seed 1: 10,000 beats in 10,000 cycles, 542.9 Gb/s, against 9,997).
sign-off's lock, design, bench, coverage and mutants checks pass at both
levels.

Slice on RTL 1518962
====================

The slice was built again from synthesis with the flow of commit dcdf17a,
which puts a buffer at every switching input's pin ahead of the global
route (765 buffers), so that the ECO no longer inserts them.

.. list-table:: Slice stages at SS, 943 ps
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Note
   * - Synthesis
     -
     -
     - 58,912 cells (57,930 on RTL ab3f98d)
   * - Clock tree
     - +34.2
     - -37.4 / -34.7
     - insertion 477.0 ps, spread 63.6 ps
   * - Global route
     - +31.9
     - +3.8 / -24.5
     - 3,984 hold buffers on placement parasitics
   * - Detailed route, extracted
     - +20.5
     - +4.2 / -35.7
     - no router marker
   * - ECO, full reroute
     - -25.5
     - +28.4 / +5.6
     - 2,537 new cells, 302 of them at output pins over the slew limit

After the ECO, sign-off (``signoff run signoff/rsc_slice.toml -j 7
--record``) ended SIGNOFF FAIL and passed lock, size, placement, structure, grid, design,
crossings, equiv, lvs, parasitics, corners, macros, bench, coverage,
power, routing, exceptions, constrained, sdc, drc, gatesim (24 of 24), rtl
and mutants. Setup missed by 25.5 ps
on 18 of 44,905 endpoints, way 1's SRAM output through an INVx1 at
13.5 fF into u_lookup.c2_entry[92] and the aligner's rotation into the
output beat queue through an AO21x1 at 14.0 fF and 222 ps of slew. 79
pins were over the slew limit at SS (up to 575 ps), the routed wires of
drivers that the ECO's placement estimates had read within the limit. The
port registers' clock spread failed the clocks check for the first time:
u_outq.u_desc.desc_data[34] at 487.7 ps against a mean of 435.0 ps (52.7
ps against 47.15 ps, 33 of 1,524 registers over).

Three ways of repairing the ECO's result without a full reroute failed.
With the incremental reroute the detailed route stopped three times on
pins without access point and ended with 2,394 markers. A second round
on the ECO's database with the global route started incrementally stopped
in its setup repair (RSZ-0074, a net whose route reached one of its ten
pins), even with sizing only, and with the global route started after the
repair the resizer's first upsize crashed in the global router's callback
(signal 11 in GlobalRouter::addDirtyNet).

Top on the new slice
====================

The top was synthesised and placed again on RTL 1518962 (its own RTL is
that of 9d5cf5c) against the new slice's placed abstract. Its placement
read -27.7 ps with ideal clocks, at a descriptor-entry clock gate of slice
0. On a copy placed on the earlier slice views, the tree stage read
-83.1 ps of setup at SS, all at the entry gates of slices 0 and 2, whose
enable comes from the slice's desc_valid pin some 400 um away while the
gate's clock runs 183 ps ahead of its registers. The registers behind them
kept 63 ps on their inputs and 148 ps on their outputs, so those gates now
lag the tree by four buffers (slices 0 and 2) and two (slice 1)
(commit 27289bc), and the same copy's tree stage read -22.2 ps.

Against the new slice's views the tree stage read -143.4 ps with 7.2 ns of
negative slack. The slice's desc_valid now leaves 764.5 ps after the
slice's clock pin, against 702.8 ps on the earlier views, because the
slice's output registers stand where their logic is, up to 150 um from
their pins (tx_data[100]'s register at (215.3, 64.0) um for a pin at
(299.5, 0.0) um). The global route read -200.9 ps before repair with
137.7 ns of negative slack, most of it on the merge's output buffer and
descriptor paths that start at slice pins, and the run was stopped there.
The top was not routed on this RTL.

Port registers beside the slice's pins
======================================

The slice was placed again from its power grid with the settings of
flow/rsc_slice/settings_ports.tcl, which put the registers on port paths in
rows beside their pins and stop the rails 0.5 um from the SRAMs, together
with port_balance as at the top. Its tree stage read +28.2 ps of setup at
SS and held the 1,521 port registers between 385.8 and 417.5 ps. Its
global-route stage, with the output buffers of the working tree, first
stopped on the port buffers' legalisation (DPL-0036), since the port
registers fill the rows beside the pins, and then, with a hold margin of
40 ps and the kit's hold buffers, on the legalisation after the hold
repair (27,293 endpoints under the margin, area +11.9%). The same margin on
the slice placed without the port rows found 34,230 endpoints and put in
29,717 hold buffers. Neither was kept.

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.02548 ns (at least 0), u_lookup.gen_way[1].u_way.u_macro/rd_out[124] to u_lookup.c2_entry[92]$_DFF_P_/D; 18 of 44905 endpoints miss
   FAIL  clocks       7 of 10 items passed
           fail port_skew/func/SS/clk: 0.052707 ns (at most 0.04715), u_outq.u_desc.desc_data[34]$_DFF_P_/CLK at 0.4877, mean 0.435; 33 of 1524 port registers over
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 0.67029 % (at most 0.5), 4.69 mV at clkbuf_5_9__f_clk_regs (80.406, 28.89)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 79 pins over; worst _67741_/A 0.5751 ns (at most 0.32)
   SIGNOFF FAIL rsc_slice (not signed off): 23 passed; failed: clocks; open: ir, slack, electrical

The clocks failure is now a pending row, so the next run ends OPEN while
it stands. The project's scripts read utilisation 62.70% and SLVT 10.75% of
70,781 cells on the final database; conformance was not run on it.

A global-route stage with the working tree's port buffers, which also buffer
every output that an inverter drives (1,501 buffers), ran by mistake on the
slice's tree database and read +38.5 ps at SS and hold -18.6 ps at FF,
against +31.9 and -24.5 ps with the inputs only. Routed on a copy with the
same thread counts, it had no router marker and read +25.3 ps of setup at SS
and hold -13.0 ps at SS and -30.6 ps at FF once extracted (against +20.5,
+4.2 and -35.7 ps), and the ECO then found 1 port over the slew limit on the
extraction and 10 on the estimate, against 164 and 138. That ECO was stopped
there, so this database has no sign-off figure.

.. list-table:: Routed slice, extracted, before the ECO
   :header-rows: 1

   * - Port buffers at the route stage
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Ports over the slew limit (extraction, estimate)
   * - Inputs (flow dcdf17a)
     - +20.5
     - +4.2 / -35.7
     - 164, 138
   * - Inputs and unbuffered outputs (flow 6932131)
     - +25.3
     - -13.0 / -30.6
     - 1, 10

What is open
============

* Slice setup (-25.5 ps at SS), slew (79 pins), port-register clock spread
  and static drop, as above. The full reroute of the ECO costs the margin
  that the routed database had, and the repairs that would avoid it
  stopped.
* The top was not routed on RTL 1518962; the slice's output registers
  placed away from their pins are the largest single cost at the top.
* Flat timing, conformance, the reset and scan simulations and the top's
  sign-off were not run on these databases.
