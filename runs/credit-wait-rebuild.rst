=============================================
Slice rebuilt with covered descriptor entries
=============================================

A descriptor that had to wait for a credit could be lost. The slice's
descriptor queue compared each entry's tag with the count of packets sent
as 6-bit counts modulo 64 and took the entry as covered while the
difference was zero or negative. That reads true while the entry waits for
packets, since at most 16 packets of a slice are unsent, but a covered
entry that waits for a credit sees the count run on. Once 33 packets made
after its own had been sent it read as waiting again, until 64 had. With
desc_tready low and a stream of open packets, which make no descriptor,
four single descriptors of a slice stayed in its queue for good.

RTL and checks
==============

* Each entry of rsc_outq_desc has a flag that is set once the count of
  packets sent reaches its tag and cleared when the entry is written. The
  entry counts as covered while the flag is set or the compare holds, so
  the compare is read only while the bound of 16 holds (interconnect
  specification, 3.1).
* The other counts that the slice and the merge compare were read for the
  same weakness: the packet queue's pointers carry a wrap bit and never
  run more than 16 apart, the descriptor tags are formed from counts that
  lead the count sent by at most 16 when they are written, the merge's
  descriptor waits count down to zero and stop there, and the scanner's
  time windows compare stamps that the scanner visits within one sweep.
  Only the descriptor queue's compare was read after its bound had
  lapsed.
* The new bench run credit_wait writes HOLD and IDLE to 0, holds
  desc_tready low, sends eight frames of class other into one slice, then
  33 to 60 segments that each open a context in a set of their own, and
  raises desc_tready 1,000 cycles after the last. All eight singles must
  be taken within 100 cycles.

.. list-table:: credit_wait, singles taken within 100 cycles of desc_tready
   :header-rows: 1

   * - Seed (slice, segments)
     - RTL 1518962
     - RTL with the flag
   * - 31 (0, 46)
     - 4 of 8
     - 8 of 8 in 12 cycles
   * - 32 (3, 37)
     - 4 of 8
     - 8 of 8 in 12 cycles
   * - 33 (2, 42)
     - 4 of 8
     - 8 of 8
   * - 34 (1, 54)
     - 4 of 8
     - 8 of 8

Seed 31 is in tb/tests.txt; seeds 32 to 34 were run by hand. Every other
run of tb/tests.txt passes with its earlier figure, and tag_append fails
as listed. Sign-off's function checks on the new RTL: slice mutants 30 of
30 and 17 of 20 in control, top 27 of 30 and 20 of 20, bench and coverage
pass at both levels.

Slice on RTL 26e0e3e
====================

The slice was built again from synthesis with three changes to its flow
(commit f465de8). Its tree evens out the port registers (port_balance, as
at the top), since sign-off had read their clock spread at 52.7 ps against
47.15 ps. Its M5 straps stand 4.32 um apart instead of 5.4 um, and its
rails stop 0.5 um from the SRAMs instead of at the placement halo (2.0 um):
the worst drop, 0.670%, had been at a clock buffer in the channel beside
way 3, where the rails ended short of the strap nearest the SRAM. The
global route had no overflow, with M5 at 18.76% of its capacity.

.. list-table:: Slice stages at SS, 943 ps
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Note
   * - Synthesis
     -
     -
     - 59,016 cells (58,912 on RTL 1518962)
   * - Clock tree
     - +35.0
     - -43.3 / -35.9
     - insertion 475.1 ps, spread 63.0 ps; 1,517 port registers within
       422.7 to 459.2 ps
   * - Global route
     - +39.7
     - +12.2 / -7.8
     - 1,497 port buffers, 2,728 hold buffers, no overflow
   * - Detailed route, extracted
     - +6.6
     - -7.7 / -5.7
     - no router marker; 8 pins over the slew limit at SS (5 output
       ports, 3 register inputs behind input ports)
   * - ECO along the routed guides (dropped)
     - -175.0
     - +2.2 / -16.4
     - 465 hold buffers, 317 slew buffers on the placement estimate, 5
       port buffers; 28 new nets on detours of three to four times their
       length
   * - ECO, full reroute (signed off)
     - +3.9
     - +8.5 / -22.0
     - 465 hold buffers, 14 slew buffers on the extraction, 5 port
       buffers, 8 leaf clocks split; no router marker

The first ECO routed every signal net again in detail along the routed
database's guides, with a new global route only for the nets that its
repair had touched. That incremental global route sent 28 of the new nets,
all by the pins or in the SRAM channels, on detours: the net between two
slew buffers of tx_user[56] took 287.9 um of wire for 63.9 um between its
pins, 353 ps at SS, and one half of a split descriptor-entry leaf took
116.7 um for 30.6 um, which put hold inside that entry at -16.4 ps at FF.
The ECO was run again with a full reroute and with its slew repair on the
extraction, which had 3 nets over the limit besides 5 ports where the
placement estimate had found 197 (flow 01ce605).

The full reroute kept setup (+3.9 ps at SS) but left hold at -22.0 ps at
FF inside u_outq.u_desc.gen_entry[5], whose leaf clocks the round had
split: the capture clock arrives 317.8 ps after the edge against 234.0 ps
for its launch, later than the repair's estimate of the split halves. A
second round (hold repair with the global route started incrementally and
only the touched nets routed again) stopped twice in the slew repair
(RSZ-0074), before and after the port buffers; with the slew repair left
out there it inserted 102 hold buffers and was still routing when the
sign-off below was run on the first round's database.

Top trial on the slice's early views
====================================

The top was synthesised and placed on RTL 26e0e3e against the new slice's
placed abstract (-0.4 ps of setup at SS with ideal clocks), and its tree
and global-route stages ran on a copy against the slice's early views from
its tree stage, which carry no routed wire. The tree stage read -39.5 ps at
SS (TNS -1.07 ns). Its worst paths start at slice 0's desc_valid, which
leaves 653.2 ps after the slice's clock pin on those views and crosses
about 400 um to the descriptor merge's entry gates, whose clock runs
93 ps ahead of the registers behind them. The registers behind the gates
of slices 0 and 2 kept 82 ps on their outputs, slice 1's 179 ps and slice
3's 210 ps. The global route, which leaves setup to the ECO at the top,
read -147.0 ps (TNS -130.9 ns), worst from desc_tready into the merge's
desc_left and on the merge's output and tx buffer paths, with 31
overflows (27 on M6). The top was not routed and was not timed against
the slice's final views, whose desc_valid leaves 637.6 to 653.9 ps after
the clock pin at SS (764.5 ps on RTL 1518962).

Sign-off of the slice
=====================

The first round's database was finished (views one session a corner, GDS)
and judged with ``signoff run signoff/rsc_slice.toml -j 8 --record``. The
project's scripts read utilisation 62.25% and SLVT 10.86% of 69,071 cells
on the final database.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 5 pins over; worst u_inq.pin_data[21]$_DFF_P_/D 0.3423 ns (at most 0.32)
   OPEN  slack        32 of 36 items passed
           fail hold/func/FF: -0.021972 ns (at least 0), u_lookup.d0_data[97]$_DFF_P_/QN to
                u_outq.u_desc.gen_entry[5].stored[97]$_DFF_P_/D; 16 of 44921 endpoints miss
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row rsc_slice:ir: remove the row
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row rsc_slice:clocks: remove the row

Static drop was 2.60 mV (0.37%) on VDD and 2.69 mV (0.38%) on VSS, against
0.670% and 0.659% on RTL 1518962, and the port registers' clock spread
passed, so both pending rows were removed. Setup met at SS; hold missed at
FF on 16 endpoints and at TT on 4, all inside one descriptor entry, and 5
register inputs behind input port buffers were over the slew limit at SS.
drc, gatesim (24 of 24), rtl and mutants passed, 23 checks in all, and the
run ended ``SIGNOFF FAIL rsc_slice (not signed off): 23 passed; failed: ir,
clocks; open: slack, electrical``, the two failures being the removed
rows.

What is open
============

* Slice hold inside the split descriptor entry (-22.0 ps at FF) and 5 slew
  pins: the second ECO round, routing only what its hold repair touches,
  restarted its detailed route on pins without access point and was not
  finished.
* The top was not built on RTL 26e0e3e and not closed against views with
  OCV in their check arcs; flat timing, conformance, the reset and scan
  simulations were not run on these databases.
