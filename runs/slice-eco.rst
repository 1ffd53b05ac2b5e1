===================================
Slice: ECO with a full reroute
===================================

The ECO stage (``eco.tcl``, flow commit 878afba, RTL commit 1f130cf, 8
threads, ``eco_reroute full``) ran on the routed slice of
runs/slice-signoff.rst, then the finish, GDS and views stages, and
``signoff run signoff/rsc_slice.toml -j 6 --record`` on the result.

1 Repair
========

From the routed database's own extraction (separate session): setup
-23.2 ps and hold -31.7 ps at SS, setup +125.5 ps and hold -46.3 ps at FF.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Leaf clock nets over 50 ps at SS
     - 17 split (all ``u_outq.u_desc`` entry leaves; worst 102.2 ps, the
       net behind sign-off's 99.9 ps clock-pin slew at TT)
   * - ``repair_design``
     - 460 slew violations: 44 cells resized, 48 buffers
   * - ``repair_timing -hold`` (margin 10 ps)
     - 8,064 endpoints: 3,019 hold buffers (+1.1% area), WNS +10.0 ps
   * - ``repair_timing -setup``
     - 38 endpoints: 16 cells resized, WNS +0.4 ps
   * - Port buffers
     - 12, no port left meeting logic
   * - Legalisation
     - 3,154 cells moved, largest move 15.6 um

2 Reroute
=========

The incremental route of the first ECO attempts had stopped on scan-enable
pins without access point (DRT-1231). Here every signal net (66,880) lost
its wires and both routes ran again from the repaired placement: the global
route with 30 congestion rounds ended without overflow in 4 min 50 s
(955,567 um of guides), and the detailed route ended clean:

.. list-table:: Router markers by pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 3
     - 8
     - 13
     - 17
     - 21
     - 26
     - 28
     - 32
   * - Markers
     - 40,277
     - 10,862
     - 2,085
     - 541
     - 206
     - 299
     - 36
     - 18
     - 4
     - 0

It took 2 h 33 min at 8 threads (18.4 GB at peak): 793.9 mm of wire (M2
105.6, M3 222.6, M4 231.7, M5 110.0, M6 124.0 mm) and 991,039 vias.

3 Timing after the reroute
==========================

The new routes moved the parasitics that the repair had worked on.
``final.summary.rpt`` (extracted, both corners): setup -103.8 ps at SS (TNS
-3,189 ps), hold +0.4 ps at SS and -24.8 ps at FF (TNS -265 ps); register
arrivals spread 89.2 ps with 506.1 ps insertion at SS; 70,600 cells with
3,570 taps.

- Worst setup: the input ``in_info[57]`` through four hold buffers to
  ``u_inq.pin_info[57]``; after the reroute one of them drives 28.1 fF at
  235.6 ps of slew, so the path that hold repair lengthened now misses its
  port budget.
- Worst hold: the scan path ``u_inq.u_beat.gen_entry[6].stored[15]`` to
  ``gen_entry[0].stored[15]/SI``, whose capture clock comes 79 ps after the
  launch at FF.

A full reroute therefore needs a further incremental round of its own. One
was started from this database by hand (``BUILD_DIR`` and ``SETTINGS``
pointing at a copy with ``eco_reroute incremental``, 3 threads): 53 slew
buffers and 39 resized cells for 448 slew misses, 811 hold buffers for 549
hold misses (to +10 ps), 21 resized and 2 cloned cells for 119 setup misses
(to +0.6 ps), 964 nets to route again. Its pin access passed this time, but
its first detailed-routing pass read 31,034 markers at 60%, and it was
stopped, since it could not end before this record.

4 Sign-off run
==============

``signoff run signoff/rsc_slice.toml -j 6 --record`` on the finished
database (62 minutes, ``runs/signoff.csv``): SIGNOFF FAIL, with 23 checks
passed.

- Pass: lock, placement, size, structure, grid, design, crossings, lvs,
  equiv, macros, coverage, parasitics, corners, bench, power (47.46 mW on
  the workload at TT), routing, exceptions, constrained, sdc, gatesim (24
  items), drc (258 rules of the deck, GDS against the database), rtl,
  mutants.
- clocks: every item passes, clock-pin slew at TT now 40.7 ps against 60
  (99.9 ps before the leaf split); the check fails only because its
  pending row was still listed, which is now removed.
- electrical: port buffers pass (26 ports met logic before); slew still
  fails on 320 pins at SS (14 at TT, 5 at FF), worst 541 ps at
  ``u_inq.pin_info[100]/D`` behind hold buffers.
- slack: setup -100.6 ps at SS (124 of 44,701 endpoints), hold -24.8 ps at
  FF (44 endpoints) and -17.1 ps at TT (6), as in section 3.
- ir: VDD 0.553% (3.87 mV at ``sram_clock_buffer_1_2``, 80.8, 99.1 um)
  against 0.5%; VSS 0.485% passes.

5 Project checks on the finished database
=========================================

- ``make -f scripts/checks.mk utilisation STAGE=final``: PASS, 62.27% =
  (13,496.6 cells + 104.1 taps + 5,969.0 macros) / 31,428.8 um2.
- ``vt_mix``: PASS, SLVT 10.72% of 70,600 cells (5.10% of area).
- ``conformance``: FAIL, 610 of 613 trunk nets with segments off the trunk
  layers (M4 1,877, M3 1,920, M2 429; the longest, 86.9 um on M4, on the
  port net ``clk``); reserved tracks and padding clean.
- ``make -f scripts/scan_sim.mk scan-sim LEVEL=rsc_slice
  NETLIST=build/rsc_slice/final.odb``: PASS, 8 of 8 chains, 3,263 cycles.
