===============================================
Top on the routed slice: placement, tree, route
===============================================

The top was synthesised on RTL commit 1f130cf, then placed, and its tree
built, over the routed slice's views: its LEF abstract and Liberty written
one corner per session from the slice's final database
(runs/slice-signoff.rst). The stages ran from snapshot copies of the flow
at the commits named below, at 6 to 7 threads.

.. image:: rsc_top_placed.png
   :width: 100%

The placed top of the fourth run (commit c0d6a79): the four slices as
their merged obstructions in grey, the moderation SRAMs in the spine, the
rx\_ pins on the west edge, and the merge's cells along the tx\_ and desc\_
pins on the east edge.

1 First run: abstract with every routed shape
=============================================

``placed.summary.rpt``: WNS -15.2 ps and TNS -280.1 ps at SS with ideal
clocks; 63,088 cells with 18,688 taps, 27,065 buffers, SLVT 7.0% of cells;
cell area 13,317.5 um2, slices and SRAMs 131,170.6 um2, core 298,379.0 um2.

After the tree (``cts.summary.rpt``, registers of clk only): slice clock
pins at 208.6 to 243.9 ps (SS) and 115.1 to 152.4 ps (FF), registers at
702.5 ps on average with a spread of 153.1 ps and 817.6 ps of insertion at
SS; setup -98.2 ps (TNS -18,870 ps) at SS, hold +25.5 ps at SS and +1.2 ps
at FF; 88,780 cells. The worst endpoints were the slice input
``u_slice0/tx_stop`` and the descriptor merge's port register and skid
data through the round robin behind tx\_tready.

The global route read 3,840,204 blockages, since the slice abstract listed
every routed shape as an obstruction, and was stopped in its congestion
rounds.

2 Second run: merged abstract
=============================

Commits 878afba to 7e5810d. The slice abstract now merges its
obstructions (435 rectangles: M1 to M4 whole, M5 above its pins, M6 in
strips clear of every reserved track), and the top's global route reads
47,992 blockages. Placement and tree came out as in the first run (setup
-98.2 ps after the tree), so the abstract's obstructions do not steer the
placer.

- With the top's trunk at double spacing, the global route went on
  dropping the rule from three to five trunk nets after each set of
  congestion rounds (seven sets in 40 minutes, all around the merge
  region) and was stopped. The top's trunk now keeps the default rule, as
  the slice's does, and takes five congestion rounds, since each of 30
  had taken two to three and a half minutes.
- With the default rule the global route ended with 41,553 overflows and
  setup at -789 ps before repair. 30,648 of 41,311 listed overflows lay in
  the 22 um beside the east edge between y = 200 and 250 um: the 766 tx\_
  and desc\_ pins sat on every M4 and M6 track and filled 21 um of the
  edge (213.5 to 234.4 um), with their port registers and the merge's
  output logic beside them.

3 Third run: east pins one track in four
========================================

Commit 7a39d54 and 7e5810d, from the floorplan. The east pins stand on
one track in four of M4 and M6, over about 84 um.

- After the tree: setup -81.9 ps (TNS -3,610 ps) at SS, hold +12.0 ps at
  SS and +0.2 ps at FF, registers at 706.4 ps on average with a spread of
  138.3 ps and 810.2 ps of insertion at SS; 88,918 cells.
- Global route, five rounds: 11,192 overflows (M2 2,246, M3 3,797, M4
  1,645, M5 1,152, M6 1,662, M7 690), 2,846,617 um. 8,712 of 10,988
  listed overflows still lie beside the east edge (x 650 to 672 um, y 150
  to 250 um), and about 2,000 in the south spine between the south
  slices (x 400 to 550 um, y 0 to 150 um).
- Setup after the global route was -511.6 ps before repair. Setup repair
  on global-route parasitics had not finished its first pass over 1,560
  endpoints in 15 minutes, since every move reroutes its nets, so the top
  now goes to detailed routing after ``repair_design`` only
  (``route_setup_repair 0``): 420 buffers and 2 resized cells for 1,149
  slew misses, then setup -405.0 ps (TNS -214.8 ns) and hold -7.0 ps at
  SS, setup +48.1 ps and hold -3.8 ps at FF (``route.global.rpt``). The
  worst paths run through the merge's skid and descriptor data.
- The detailed route from that database reached 20% of its first pass in
  12 minutes at 7 threads with 1,979 markers, and was stopped, since it
  could not end before this record was written and the congestion beside
  the east edge is left.

4 Fourth run: east pins one track in eight, wider merge region
==============================================================

Commit c0d6a79, from the floorplan (7 threads). The east pins stand on
one track in eight (about 168 um of the edge), and the merge region spans
0.80 to 1.0 of the core's width and 0.26 to 0.74 of its height, the
spine's height.

- After the tree: setup -168.3 ps (TNS -26,174 ps) at SS, hold +9.8 ps at
  SS and 0.0 ps at FF, registers at 679.1 ps on average with a spread of
  146.7 ps and 790.8 ps of insertion at SS; 87,476 cells.
- Global route, five rounds: 5,653 overflows (M2 172, M3 2,354, M4 869, M5
  566, M6 1,423, M7 269). Of 5,230 listed, 622 lie beside the east edge;
  2,638 lie in the spine's middle (x 450 to 550 um, y 200 to 250 um, by
  the moderation SRAMs) and 1,877 over and beside the south-east slice
  (x 400 to 500 um, y 0 to 150 um).
- Setup -259.7 ps before repair; after ``repair_design``, setup -256.2 ps
  (TNS -147.0 ns) and hold -20.8 ps at SS, setup +118.0 ps and hold -51.9
  ps at FF (``route.global.rpt``). Hold at FF is left to the ECO stage.

Against the third run this halves the overflow and takes 149 ps off the
worst setup after the global route, for 86 ps more at the tree.

The detailed route from this database (``route.tcl``, 8 threads) ended its
first pass with 35,681 markers in 35 minutes (16.5 GB at peak), about as
many as the slice's first pass (35,667 and 40,277), which then cleared
them by pass 22 and 32. It was in its second pass when this record was
written and did not end in this run, so it wrote no database.

5 Fifth run: detailed route, finish and a first sign-off run
============================================================

From the fourth run's ``global_route.odb`` (flow commits c0d6a79 to
1d05aac; the route, ECO and finish scripts as of 1d05aac).

Detailed route
--------------

A route with the top's 64 passes ran at 10 threads and was stopped in its
fourth pass, since at about 20,000 markers a pass it could not end in
the time this run had:

.. list-table:: Router markers by pass (10 threads)
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3 (60% done)
   * - Markers
     - 35,681
     - 20,236
     - 19,658
     - 18,128
   * - Minutes
     - 31
     - 32
     - 22
     - 19 (part)

The route then ran again with ``ROUTE_ITERATIONS=3`` at 14 threads, which
ends it after pass 3, markers and all. Its passes 0 to 2 read the same
counts as at 10 threads, and pass 3 ended at 16,011 (1 h 31 min in all,
17.9 GB at peak). The routed database has 16,046 markers in the router's
final report, 2,580.7 mm of wire (M2 767.0, M3
554.6, M4 608.0, M5 274.3, M6 300.6, M7 76.1 mm), 870,076 vias. The
markers are Lef58EolKeepOut 6,946, Short 4,645, Lef58SpacingEndOfLine
1,510, Metal Spacing 1,488, Lef58CutSpacingTable 1,202, Cut Short 220 and
Recheck 35, and they stand in two places (``route.drc.rpt``):

- 12,524 beside the east edge, all within 16 um of it (x 656 to 669 um),
  and mostly between y = 170 and 220 um: the tx\_ and desc\_ pins with
  their port registers and the merge's output logic.
- 3,467 in the spine's middle (x 480 to 500 um, y 200 to 250 um), by the
  moderation SRAMs.

Elsewhere the route is clean but for about 60 markers. The next floorplan
work is therefore at those two places, which are also where the global
route's overflow was (section 4).

Finish
------

``ECO_ROUNDS=0`` carried the routed database through the ECO stage, and
the finish stage extracted it (``final.summary.rpt``): setup -373.5 ps (TNS
-235.1 ns) and hold -42.0 ps at SS, setup +90.7 ps and hold -65.7 ps at FF;
registers at 695.6 ps on average with a spread of 155.4 ps and 799.9 ps of
insertion at SS; slice clock pins at 191.7 to 222.2 ps (SS); 69,288 cells
with 18,688 taps, cell area 13,833.3 um2, utilisation 48.8% of the core.
The worst path runs from ``u_merge.u_desc.last_source[2]`` through 15
gates of the descriptor merge's arbitration and data select to
``desc_tdata[110]``, with its capture clock 110 ps ahead of its launch.

.. image:: rsc_top_routed.png
   :width: 100%

The routed top: the four slices in grey, the spine between them with its
M6 and M7 wiring, and the east edge's pins and port logic on the right.

6 First full sign-off run of the top
====================================

``signoff run signoff/rsc_top.toml -j 13 --record`` on the finished top
over the ECO'd slice's GDS and views (runs/slice-eco.rst). Its drc runs
the deck over 612 windows of the die; after 68 minutes it had read 191 of
them, and at that rate it needed about 100 minutes more, so the run was stopped there,
and it wrote no figures to runs/signoff.csv. The checks that had ended by
then:

- Pass: lock, bench (16 items), design, coverage, mutants, and the
  checks that failed only on a pending row written before the top was
  routed, which this run shows to pass: rebuilt, size, antenna (the kit
  has no antenna rules), placement, grid, parasitics, corners and macros.
- structure: only the four constant outputs irq_tdata[12] to [15], which
  the interface specification sets to zero; they are now listed under
  ``[[allow]]``.
- gatesim: all 12 tests fail on the final netlist from reset ("output
  valid during or right after reset": irq_tvalid high).
- equiv: 35 registers differ from the synthesised netlist, 33 of
  ``u_intmod.u_events`` (count, read_ptr, skid_valid, skid_data,
  out_data, irq_tvalid) and ``u_merge.u_desc``'s desc_tdata[23] and
  skid_data[23], and so does the slice input ``u_slice0/tx_grant``; the 32 slice
  scan inputs differ too, since the top's chains drive them.
- rtl: 869 of 11,508 registers differ from the RTL, and 80 RTL registers
  have no partner in the netlist (event and slot registers of
  ``u_intmod`` that synthesis merged or renamed).
- power and ir: not judged, since the workload fails on the final
  netlist.
- crossings: 100 slice outputs into the merge read as asynchronous
  (``u_slice*.desc_data``, ``u_slice*.tx_user``), and the other/rst_n entry
  matches nothing.
- slack: setup -373.5 ps at SS (1,177 of 26,479 endpoints, TNS -234.7 ns)
  and -45.8 ps at TT (tx_tready to the descriptor merge); hold -42.0 ps at
  SS, -58.3 ps at TT and -65.7 ps at FF (613 endpoints), worst on the scan
  path u_intmod...u_table.valid[7] to write_phase/SI.
- electrical: 1,054 pins over the 320 ps slew limit at SS, and 25 ports
  that meet logic with no buffer (desc_tready, scan_out[*]): no ECO round
  ran.
- lvs: 374 shorts, VDD to VSS among them, from the route's short markers.

The checks that the stopped run had not reached ran on their own
(``signoff run signoff/rsc_top.toml --only
routing,clocks,sdc,constrained,exceptions,levels,goals,faults -j 4 --out
build/signoff/rsc_top_rest``):

- sdc and exceptions pass (they failed only on pending rows written
  before the route).
- clocks: port-register skew 67.5 ps at SS against 47.2 ps
  (``u_ingress.rx_tready`` at 717.8 ps against a mean of 650.3 ps; 10 of
  3,550 port registers over) and 51.3 ps at TT; clock-pin slew 112.5 ps
  at TT against 60 ps on 22 pins (``u_merge.u_tx.out_word[88]``).
- constrained: 73 register inputs are timed in no mode, the
  ``u_merge.u_desc.gen_slice[*].in_data`` bits that take the slice's
  constant desc_data outputs, whose pins in the slice's Liberty view have
  no timing arc. The same outputs are crossings' 100 "asynchronous" slice
  outputs.

The fault behind gatesim, equiv and power is the flow's. In the tree
stage, ``scan_reorder.tcl`` found each chain's end by tracing the last
flop's output through buffers to a slice scan input, and moved the first
buffer of that path to the new last flop. Repair had buffered
``u_intmod.u_events.skid_valid``'s output for its logic and its chain
together, so the buffer that moved took skid_valid's six logic loads to
``out_data[0]``. The intermediate databases show it: skid_valid drives
those loads through ``wire18950`` after global placement, and only a scan
input after the tree. The relink now moves a buffer only where every net
after it serves the chain alone, else the scan input itself, and takes
only scan inputs and scan outputs for a chain's end. It stops the run if
any logic input has another source after relinking than before
(commit 23a39d6). Run again from the placed top with the mended relink,
the tree stage reports no logic input moved and the same slack as before
(setup -168.3 ps at SS). Its global route then read 5,644 overflows (M2
186, M3 2,378, M4 827, M5 574, M6 1,403, M7 276), and setup -251.5 ps (TNS
-123.0 ns) and hold -24.3 ps at SS, hold -52.7 ps at FF after
``repair_design``, as before the mend; its detailed route has not run.

The project's own checks on the first routed databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``make -f scripts/checks.mk flat_timing``), sign-off's
       netlists and parasitics of both levels
     - FAIL. func SS: setup -373.5 ps (TNS -251.7 ns), hold -72.3 ps; func
       FF: setup +97.4 ps, hold -65.7 ps; shift SS hold -42.0 ps, shift FF
       hold -65.7 ps. clk insertion 865.8 ps and skew 409.6 ps at SS,
       548.3 and 257.5 ps at FF; tb_clk 217.2 and 36.6 ps at SS
   * - Reset simulation of both netlists (``reset_sim-netlist``)
     - FAIL: tx_tvalid, desc_tvalid and irq_tvalid unknown after reset
       with the readies low and high; irq_tvalid is the relink fault's
       register, the others were not traced
   * - Scan shift simulation of the top's global-route netlist over the
       final slice (``scan_sim.mk``)
     - PASS: 33 of 33 chains, 3,624 cycles
   * - Vt mix (``vt_mix LEVEL=rsc_top STAGE=final``)
     - PASS: 6.51% SLVT of 69,288 cells (3.25% of area)
   * - Conformance (``conformance LEVEL=rsc_top STAGE=final``)
     - FAIL: 466 of 472 trunk nets have segments below M6 and M7 (M2 455,
       M3 1,054, M4 585, M5 440 segments); reserved M7 tracks (2,616) and
       padding (15,788 instances) clean
