==============================================
Top RTL: descriptor arbitration and time depth
==============================================

The rebuilt top missed setup at SS by 200 to 300 ps after routing
(runs/top-rebuild.rst). Two of its worst path families were logic depth in
the top's own RTL. The first ran from ``u_intmod.cmp_hold`` through the
descriptor merge's candidates, round robin and entry move to the 128-bit
``hold_data`` registers of every slice. The second ran from
``u_timebase.time_us``, buffered out to all four moderation banks, through
the deadline subtract, the firing decision and its sixteen-bit pending clear
to ``write_data``. Both are changed in the RTL of the top. The slice's RTL
and its package are unchanged, so the hardened slice and its pins stand.

Cause and fix
=============

In the merge, a descriptor moved from the slice pin register to a hold
register when it did not leave at once, so the arbitration's result selected
the data of 128 flip-flops per slice. Each slice now has two entries that
are written in turn straight from its pins and read in turn, so no
descriptor moves and no data enable depends on the arbitration. The head
entry's count of zero and of one are kept as registered flags, worked out
for both outcomes of the arbitration and picked by the win at the end. The
round robin's order is a registered matrix of which source comes before
which, so a winner is one row of gates behind its candidates. cmp_hold is
applied to the winners after the round robin, because it comes across the
spine.

In the moderation banks, the time base now keeps one copy of the
microsecond count per bank, counting from the same tick and reset as
``time_us``, and each bank's pending clear moved behind the write register
as a one-bit ``write_clear``. The bank writes and bypasses the same word as
before.

Neither change alters behaviour at a port or a slice pin. All twelve bench
runs print the same log as on the parent commit e7f06ce, apart from
Verilator's run statistics. A random co-simulation of the old and new
``rsc_merge_desc`` (slices kept to their two credits) and of the old and new
``rsc_intmod`` compared every output in every cycle, three seeds of 400,000
cycles each, with no difference. It was run once and is not part of the
repository. A bounded proof of the merge with SymbiYosys was tried and
stopped after 25 minutes at step 6 of 24.

Results
=======

Figures are from commit a339ac2 against its parent e7f06ce, both
synthesised and placed by the flow in build folders of their own, with the
placed slice views copied from the main build. Gates are counted on the
deepest of the worst paths to each group, without the launching flop and
with the buffers of placement, at SS with ideal clocks.

.. list-table:: Placed top, SS, ideal clocks
   :header-rows: 1

   * - Figure
     - e7f06ce
     - a339ac2
   * - Placed WNS, TNS
     - -12.0 ps, -12.0 ps
     - -1.1 ps, -1.1 ps
   * - Cells placed, synthesised
     - 61,177, 38,949
     - 59,769, 38,039
   * - Flip-flops
     - 11,362
     - 11,463
   * - Cell area placed
     - 12,620.0 um2
     - 12,423.1 um2
   * - Any flop to a descriptor entry's data
     - 29 gates, slack 7.7 ps
     - 5 gates (slice pin, buffers), slack 180.9 ps
   * - cmp_hold to a descriptor entry's data or count
     - 26 gates, slack 13.8 ps
     - no path
   * - Any flop to an entry's beat count (in_wait, hold_wait, entry_wait)
     - 26 gates, slack 20.0 ps
     - 12 gates from u_slice3/desc_valid, slack 1.2 ps
   * - Any flop to sl_desc_credit
     - 19 gates, slack 240.4 ps
     - 13 gates, slack 187.0 ps
   * - Any flop to desc_tdata
     - 27 gates, slack 0.1 ps
     - 16 gates from cmp_hold, slack -1.1 ps
   * - Time count to a bank's write_data
     - 14 gates, slack 45.9 ps
     - 13 gates from the bank's copy, slack 416.5 ps
   * - Any flop to a bank's write_data
     - 18 gates, slack 37.3 ps
     - 13 gates, slack 359.2 ps

The placed worst path is now ``u_merge.u_desc.gen_slice[1].read_ptr`` to
``desc_tdata[32]``, 13 levels at -1.1 ps, followed by cmp_hold to
``desc_tdata``, 17 levels (this report counts the launching flop):

::

     -1.1     13  u_merge.u_desc.gen_slice[1].read_ptr$_SDFF_PN0_/QN u_merge.u_desc.desc_tdata[32]$_DFF_P_/D
      2.3     17  u_intmod.cmp_hold$_SDFF_PN1_/QN                    u_merge.u_desc.desc_tdata[70]$_DFF_P_/D

``signoff run signoff/rsc_top.toml --only lock,design,bench,coverage,mutants``
passes on a339ac2: bench 16 of 16 items, workload 542.8 Gb/s, single flow
and long 542.9 Gb/s, lines 99.77% (1,284 of 1,287), branches 99.05% (522 of
527), mutants 28 of 30 and 20 of 20 in control. One survivor is new, a copy
of the count stuck at 0 in bit 15 (``gen_copy[2].count[15]``), which the
bench cannot reach, since time_us gets there only after 32,768 us.

What was not checked
====================

The top was not taken through its tree, route or sign-off timing, so the
post-route paths that started this work were not measured again. The
remaining long path is cmp_hold and the entry read pointers into the
``desc_`` port register through the winner's data select, and the entry
counts take 12 levels from the slice's desc_valid pin. The write_data
family keeps 13 gates for its 16-bit adder and select, with 359 ps of slack
before wires. gatesim, equiv, rtl and the other sign-off groups were not run.
