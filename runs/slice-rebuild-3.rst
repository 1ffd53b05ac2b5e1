==============================================
Slice rebuilt with an input hold budget
==============================================

The slice was built again from synthesis on RTL 8293c30, in which the
desc_credit pin only selects between two send_ok values worked out a
cycle early, and with three changes to its flow:

- Every input keeps 80 ps for hold from the top register that launches it
  (``set_input_delay -min``, with the budget in signoff/rsc_slice.toml). A
  minimum of zero at the mean clock arrival had made the slice pay for its
  own OCV on the whole insertion at every input pin: 2,700 hold buffers by
  the in_data pins, 113 router markers and 16 shorts there.
- Repair at the global route keeps 20% of the slew and capacitance limits
  in hand (30% at the top).
- The ECO repairs slew where it is missed. Its old ``repair_design``, with
  only the extraction read, had no estimate for the nets it built and
  counted 300 nets mended by one buffer. Ports over the limit now get a
  buffer at the pin (the resizer does not buffer a net that ends at a
  port), and the repair runs on placement estimates with the margins.

Synthesis, placement and the tree ran at 4 and 8 threads, the detailed
route at 10, ECO round 1 at 12 (eco.tcl of commit 54cf7a7) and round 2 at
12 (eco.tcl of commit f177fbc, run by hand with ``ECO_ROUND=2`` on round 1's
database), the finish at 8. The committed flow runs both rounds with the
later script, so a clean rebuild will not repeat these figures to the
digit; it was not run.

Stages
======

.. list-table:: Stage figures (reports/*.summary.rpt and the stage logs)
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - Tree
     - -2.2
     - -41.0 at SS (TNS -1.3 ns), -42.8 at FF (TNS -5.9 ns)
     - before: -82.1 ps and -30.7 ns at SS, -59.6 ps and -23.8 ns at FF;
       spread 63.9 ps at SS (88.5 before)
   * - Global route
     - -64.6 before repair (-96.7 before)
     - -7.7 before repair
     - 4,196 hold buffers on placement parasitics (6,165 before)
   * - Detailed route (25 min)
     - -19.8 extracted
     - +9.9 at SS, -11.8 at FF
     - no marker after pass 5
   * - ECO round 1
     - -9.2 extracted
     - +6.4 at SS, -30.0 at FF
     - 455 ports buffered for slew, 924 repeaters, 835 hold buffers,
       630 port buffers, full reroute, no marker
   * - ECO round 2
     - -3.5 extracted
     - +26.9 at SS, +1.3 at FF
     - 2 leaf clock nets split, 375 hold buffers, 5 ports buffered for
       slew, full reroute with the 2,996 untouched clock nets kept, no
       marker
   * - Finish
     - -3.5 (TNS -0.009)
     - +26.9 at SS, +1.3 at FF
     - 69,099 cells with 3,570 taps; insertion 500.2 ps, spread 86.5 ps
       at SS (70.6 ps at FF)

Sign-off after round 1
======================

``signoff run signoff/rsc_slice.toml -j 6 --record`` on round 1's
database: SIGNOFF FAIL, 20 checks pass, drc among them (66 of 330
windows drawn).

.. code-block:: text

   FAIL  routing      nothing fails under the pending row rsc_slice:routing: remove the row
   FAIL  lvs          nothing fails under the pending row rsc_slice:lvs: remove the row
   FAIL  gatesim      0 of 24: rsc_merge_desc.sv:164: Assertion failed ... (seed2, seed3, ones)
   FAIL  clocks       slew/func/TT: 85.07 ps (at most 60), u_outq.u_desc.gen_entry[0].stored[95]/CLK; 14 of 22004 pins over
   OPEN  slack        setup/func/SS -0.009162 ns, u_outq.grant_q to u_outq.tx_data[9]; hold/func/FF -0.03 ns, 55 endpoints
   OPEN  electrical   slew/func/SS: 49 pins over; worst _69107_/A1 0.422 ns
   OPEN  ir           drop/VDD 0.56614 % at port_buffer_5068197 (230.229, 1.35); drop/VSS 0.60357 % at port_buffer_1637854 (192.915, 1.62)

Routing and lvs are clean: their failures only ask for the pending rows to
go. The gate-level runs stopped at time 0 on an assertion of the top's
descriptor merge, which the slice's bench runs around the slice's netlist:
from a random start the merge's registered reset is high before any reset
has acted. The bench now turns the design's assertions on at the first
release of its reset (tb/rsc_tb.sv). The clock-pin slew and the FF hold
miss lie on one leaf net of gated descriptor entries, which round 2 splits.

Static drop
===========

Of the nodes over 3.5 mV, most are port buffers in the first two rows by
the in_data pins (x 190 to 231 um), where some 1,100 port buffers now stand
in place of the hold buffers, and the rest are clock buffers at row ends
beside the SRAMs (x 80.8 um), the worst 3.87 mV. Those rows end 2.05 um
from the SRAM, short of the M5 strap at 81.78 um, so the cells there draw
from the strap 4.4 um away. A ``pdn_halo`` of 0.5 um had been meant to
carry the rails to that strap, but the rails follow the rows, which the
placement halo cuts, and the drop there was unchanged (3.87 against
3.86 mV); the setting was taken out. The cure is in the floorplan and grid:
straps placed against each SRAM's halo edge, or rows that reach the strap,
and port buffers spread over more rows. Both change the slice's power
pins, and with them the top's grid, so neither is in this build.

Second round
============

Round 2 needed three tries. Run on round 1's database with the global
route started incrementally, its setup repair stopped with GRT-0703 (no
segment reaching a pin position). A bisection on copies of the database
showed the trigger: a port buffer inserted before the repair. The repair
now comes first. The incremental route then stopped on a fourth pin without
access point (DRT-1231), so later rounds route as the level's
``eco_reroute`` says, every net again in the slice. That round met hold on
its estimates and read -34.0 ps at FF once extracted (TNS -25.2 ns): the
gated branch of input-queue entry 5 came out about 30 ps later, because
every clock net had been routed again too. The third try kept the wires of
the 2,996 clock nets that the repair left alone, and its hold after the
full reroute came within 9 ps of its repair's margin.

Sign-off after round 2
======================

``signoff run signoff/rsc_slice.toml -j 12 --record`` on the finished
slice, in 18 minutes: SIGNOFF OPEN, nothing fails, 24 checks pass, among
them routing, lvs, drc (66 of 330 windows drawn), rtl, equiv, gatesim (24
of 24), clocks, crossings, power (47.00 mW) and mutants.

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.00347 ns, u_outq.grant_q to u_outq.tx_data[93]; 5 of 44701 endpoints miss, by 0.009155 ns in all
   OPEN  electrical   slew/func/SS: 73 pins over; worst _69124_/A1 0.4588 ns (at most 0.32)
   OPEN  ir           drop/VDD: 0.588 % at port_buffer_5068197 (230.229, 1.35); drop/VSS: 0.59971 % at port_buffer_1637854 (192.915, 1.62)

Hold passes at every corner (+1.3 ps at FF). The slew misses are at SS
only, on nets that the round's full reroute lengthened past the estimates
it was repaired on; a round that reads them from the extraction and sizes
their drivers is the next step. The setup miss is the tx_grant pin
register's path to the beat stream's data registers. Both want one more
ECO round, and the static drop wants the floorplan and grid change above.

The project's checks on the finished slice: utilisation PASS, 62.58% =
(13,607.5 cells + 104.1 taps + 5,969.0 macros) / 31,450.0 um2 of core;
Vt mix PASS, SLVT 10.60% of 69,099 cells; conformance FAIL on 647 clock
trunk nets with segments on M3 and M4 (the longest 9.7 um), reserved
tracks and padding clean; scan shift simulation PASS, 8 of 8 chains
shift their pattern in 3,263 cycles (``make -f scripts/scan_sim.mk
scan-sim LEVEL=rsc_slice NETLIST=build/rsc_slice/final.odb``). Flat
timing and the reset simulation of the netlists were not run on this
slice, since the top has no routed database on its views.

The slice's die is 321.096 x 100.000 um (32,110 um2) and its core
320.004 x 98.280 um (31,450 um2); at 56% utilisation by the plan's
definition its cells, taps and macros (19,680.6 um2) would need a core of
about 35,144 um2, 357.6 x 98.28 um.

.. image:: rsc_slice_routed.png
   :width: 100%
