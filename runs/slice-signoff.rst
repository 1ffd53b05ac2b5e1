===========================================
Slice: detailed route and first sign-off run
===========================================

The slice was routed from its global-route database (``route.tcl``, commit
edf3615, 12 threads) and finished with the ECO stage skipped
(``ECO_ROUNDS=0 make -f flow/flow.mk -o build/rsc_slice/routed.odb
rsc_slice-views``), so that the top could start on its views while the
ECO was worked on. ``signoff run signoff/rsc_slice.toml -j 6 --record`` then
ran in full on that database and its GDS (commit 1f130cf for RTL and flow,
``runs/signoff.csv``).

.. image:: rsc_slice_routed.png
   :width: 100%

The routed slice: M4 to M7 and the macro outlines; the SRAMs of the ways
along the west half, the logic to the east.

1 Detailed route
================

From the global-route database with no overflow, the router's markers
after each pass (``route.log``, DRT-0199):

.. list-table:: Markers by pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 3
     - 6
     - 11
     - 16
     - 17
     - 20
     - 22
   * - Markers
     - 35,667
     - 8,587
     - 914
     - 278
     - 82
     - 12
     - 209
     - 7
     - 0

The route ended clean at pass 22 in 93 minutes at 12 threads (16.8 GB at
peak), with 782 mm of wire (M2 105, M3 219, M4 229, M5 106, M6 123 mm) and
952,084 vias. The 391 reserved M6 tracks were held by blockages throughout.
The earlier route from a global route with 288 overflows had held three
markers from pass 32 to pass 42 (slice-route.rst).

2 Finish without the ECO
========================

``final.summary.rpt`` (extracted parasitics, both corners):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS / TNS (ps)
     - -23.2 / -299
     - +143.6 / 0
   * - Hold WNS / TNS (ps)
     - -31.7 / -2,122
     - -46.3 / -41,493
   * - Largest insertion (ps)
     - 528.0
     - 343.4
   * - Spread of register arrivals (ps)
     - 94.4
     - 74.0
   * - SRAM clock lead (ps)
     - 66.4 to 81.6
     - 37.1 to 51.5

Cells 67,504 with 3,570 taps and 102,228 fill and decap cells; cell area
13,263.6 um2 on a core of 31,428.8 um2.

3 Sign-off run
==============

Verdict SIGNOFF FAIL. Results by check:

* Passed on their own items, failing only because their pending rows no
  longer had anything under them: size, crossings, placement, macros,
  grid, routing (reserved tracks free), antenna (the kit has no antenna
  rules), drc (66 of 330 windows; 43,191 markers in 14 rules that stock
  blocks break too are not judged), lvs (metal and vias traced to the
  cells' pins; the kit has no LVS deck), corners, parasitics, sdc,
  constrained, exceptions, record.
* Passed: lock, design, coverage, bench (15 of 15), mutants.
* equiv: 2 of 774 outputs (tx_data[329], tx_data[389]) and 2 registers
  differ from the synthesised netlist. The cause is in the netlist text:
  two nets kept the names scan_out[5] and scan_out[7] after the scan
  reorder moved those ports to other flops, so write_verilog gave each port
  wire two drivers (structure: drivers). The same fault fails gatesim (12
  of 24: tx lane 41 and 48 wrong), power and ir (the workload fails on the
  netlist) and rtl (2 outputs differ; 1,018 registers and 5 SRAM address
  inputs unmatched). The finish stage now renames such nets.
* structure: also 26 constant outputs and 11 unread inputs, now listed
  under [[allow]] with their reasons.
* slack: setup -23.2 ps at SS (45 endpoints), hold -31.7 ps at SS, -39.7
  ps at TT and -46.3 ps at FF (4,082 endpoints at FF), on the input queue's
  gated beat entries.
* electrical: 317 pins over the 320 ps slew limit at SS (worst 526 ps), and
  26 ports that meet logic without a buffer.
* clocks: clock-pin slew at TT up to 99.9 ps against 60 ps on 42 of 22,004
  pins (``u_outq.u_desc.gen_entry[0].stored[89]``); spread and insertion
  items passed.

The ECO stage (repair of slew, hold and setup, port buffers, incremental
route) addresses slack and electrical; clock-pin slew needs the tree's leaf
drivers resized and is not in it.

4 ECO stage on the routed slice
===============================

The ECO stage (``flow/scripts/eco.tcl``) was run on the routed database
several times in this run; none reached an ECO database.

* Extracting in the ECO's own session dropped the router's patches from
  every wire, and its first detailed-routing pass read 1.5 to 2.5 million
  markers. Extraction now runs in a session of its own
  (``flow/scripts/extract.tcl``); with the SPEF read back, the same pass read
  3,680 markers half way.
* With extraction apart (``eco: routed, extracted``: setup -23.2 ps at SS,
  hold -31.7 ps at SS and -46.3 ps at FF), repair of slew (460 violations:
  44 cells resized, 48 buffers on 453 nets), hold (3,009 buffers, estimated
  WNS +10.0 ps with the 10 ps margin) and setup (38 endpoints, 16 cells
  resized, estimated +0.4 ps), and 12 port buffers, gave 3,069 new cells
  and 1,925 nets to route again.
* Counting inverters as logic at the ports put in 749 port buffers, and the
  incremental global route then ran for over half an hour; a port now
  counts as buffered when it meets a buffer or an inverter.
* The incremental detailed route stopped three times on scan-enable pins
  of the output queue's beat entries with no access point (DRT-1231:
  ``u_outq.u_beat.gen_entry[5].stored[196]/SE``, then ``gen_entry[10]
  .stored[118]/SE``). Each time the stage cleared the wires of that cell's
  five nets and routed again, as its retry allows; with the scan-enable
  nets to route afresh the first pass rose to 28,509 markers, and the run
  was stopped there.

A route that keeps the hold repair out of the output queue's scan-enable
pins, or a repair before detailed routing, is the next attempt.

5 Netlist names after the finish fix
====================================

The finish stage was run again on the same routed database (ECO stage
skipped) with the net renaming in place: it renamed 2 nets off a port's
name, and ``make -f scripts/scan_sim.mk scan-sim LEVEL=rsc_slice
NETLIST=build/rsc_slice/final.odb`` then passed (8 of 8 chains shift their
pattern, 3,263 cycles), where it had failed on the two drivers of
scan_out[5] and scan_out[7] before.

``signoff run signoff/rsc_slice.toml --only structure,equiv -j 10 --out
build/signoff/slice_rename`` on that netlist: structure passes its items (26
constant outputs and 11 unread inputs listed, no net with two drivers) and
equiv passes its items (outputs and registers against the synthesised
netlist, scan_en and test_mode at 0); each failed only on its pending row,
which is now removed.

``--only gatesim`` (same folder) passed its 24 items: every bench test on
the final netlist from random, all-ones and seeded start states. ``--only
rtl`` (``build/signoff/slice_rename2``) passed its 6 items: the final
netlist matches the RTL register by register, with scan_en and test_mode
at 0. Their pending rows are removed.

``--only power,ir`` (``build/signoff/slice_rename2``): power passes at
46.7 mW (activity from the workload without cell delays; the SRAMs' power
is what their Liberty states, so an estimate). The static drop misses: VDD
0.552% (3.86 mV at ``sram_clock_buffer_1_2``, 80.8, 99.1 um, by the
north edge) and VSS 0.509% (3.57 mV at ``clkbuf_5_10__f_clk_regs``),
against 0.5%, with each supply fed over its 60 pin shapes on M5.
