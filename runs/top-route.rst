===============================================
Top on the routed slice: placement, tree, route
===============================================

The top was synthesised on RTL commit 1f130cf (the ingress and descriptor
merge clock gates on registered state), then placed, and its tree built,
over the routed slice's views: its LEF abstract and Liberty written one
corner per session from the slice's final database (runs/slice-signoff.rst).
Stages at 8 threads, as committed: ``make -f flow/flow.mk rsc_top-report
rsc_top-image rsc_top-cts rsc_top-global-route``.

.. image:: rsc_top_placed.png
   :width: 100%

The placed top: the four slices with their routed obstructions in grey,
the moderation SRAMs in the spine and the merge's region by the tx\_ and
desc\_ pins on the east edge.

1 Placement
===========

``placed.summary.rpt``: WNS -15.2 ps and TNS -280.1 ps at SS with ideal
clocks; 63,088 cells with 18,688 taps, 27,065 buffers, SLVT 7.0% of cells;
cell area 13,317.5 um2, slices and SRAMs 131,170.6 um2, core 298,379.0 um2.

2 Clock tree
============

``cts.summary.rpt`` (registers of clk only; SRAMs and slices aside):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Slice clock pins (ps)
     - 208.6 to 243.9
     - 115.1 to 152.4
   * - Mean register arrival (ps)
     - 702.5
     - 429.0
   * - Largest insertion (ps)
     - 817.6
     - 507.2
   * - Spread of register arrivals (ps)
     - 153.1
     - 102.9
   * - SRAM clock lead (ps)
     - 67.2 to 81.7
     - 38.3 to 44.9
   * - Setup WNS / TNS after repair (ps)
     - -98.2 / -18,870
     - +183.9 / 0
   * - Hold WNS after repair (ps)
     - +25.5
     - +1.2

88,780 cells after the stage. No clock gate enable is among the misses any
more. The worst endpoints at SS (``cts.timing.rpt``) are the slice input
``u_slice0/tx_stop`` (-98.2 ps) and the descriptor merge's port register
and skid data (``u_merge.u_desc.desc_tdata[*]``, ``skid_data[*]``, -74 to
-88 ps), through the round robin behind tx\_tready. Flat, the slice's
registers come at the slice pin plus the slice's own insertion (528.0 ps
routed), about 770 ps after the port against the target of 600 ps.

3 Global route
==============

The global route stage was started at 8 threads and was still in its
congestion rounds (8 of 30 after 25 minutes) when the run ended with this
record; it wrote no database. Its log reports 3,840,204 blockages: the
slice's abstract is written with every routed shape as its own
obstruction, so that the reserved M6 tracks stay open, and the top's
router reads four copies of it. An abstract that merges the shapes on
every layer but the reserved tracks would cut that by orders of
magnitude; it is the next change to the views stage.
