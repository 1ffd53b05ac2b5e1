=========================================
Top rebuilt on the final slice, routed
=========================================

The top was built again from synthesis on flow commit cf7ebf5 with RTL
a96a712 (the interrupt moderator's register names and the masks of the
slices' constant outputs), over the slice rebuilt in runs/slice-rebuild.rst:
its final LEF abstract and its Liberty views, one corner per session.
Placement used the settings chosen in runs/top-placement-density.rst
(density 0.35, a 30% cap beside the east pins, 28 um SRAM channels) and
ABC's delay script. Placement and tree ran at 8 threads, detailed route at
10, and the ECO stage was passed with ``ECO_ROUNDS=0``, so no repair ran on
the routed database.

.. image:: rsc_top_routed.png
   :width: 100%

Stages
======

.. list-table:: Stage figures (reports/*.summary.rpt and route.global.rpt)
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow or markers
   * - Placement
     - -2.1
     - -0.003
     - ideal clocks
     - 61,430 cells with 18,770 taps
   * - Tree
     - -184.3
     - -47.6
     - +13.0 at SS, +2.4 at FF
     - insertion 830.9 ps, spread 173.7 ps at SS
   * - Global route
     - -248.8
     - -60.3
     - -35.6 at SS, -42.1 at FF
     - 3,204 (M3 2,630, M5 351, M6 223)
   * - Detailed route (33 min)
     - not timed
     -
     -
     - 25,831 after pass 0, 4,064, 2,880, 505, then none after pass 13
   * - Finish
     - -251.5
     - -61.1
     - -55.7 at SS, -46.3 at FF
     - 69,692 cells, cell area 13,709.9 um2, utilisation 48.7%

Against the first routed top (runs/top-route.rst) the global route's
overflow fell from 5,653 to 3,204 and the detailed route ended clean where
the first one still had 16,046 markers after four passes.

Almost all of the 3,204 overflows lay on M3 and M5 over the east slices
(x 400 to 500 um, y 0 to 100 and 350 to 448 um). The south pins (clk,
rst_n, scan) stand in the middle channel, but repair_design put the
repeaters of their nets in the channel between slice 3 and the south edge
(for instance ``wire18514`` at x 398.7, y 8.6 um on scan_in[24]), from
where their wires cross the slice on the few tracks its abstract leaves
open. Commit b9fa889 keeps cells out of those outer channels; a trial
global route of the placed top then reads no overflow against 2,981 on
the same measure without it. The top was not routed again on it.

The worst setup path at SS runs from ``u_timebase.time_us[7]`` to
``u_intmod.gen_bank[0].u_slots.write_data[10]``, whose launch clock
arrives about 129 ps after its capture clock; the tree's spread of 181.5 ps
at SS is most of the miss. Hold misses at FF are scan inputs of the
ingress skid entries.

Sign-off by groups
==================

The drc deck needs about three hours on this die, so no whole run was
made. ``signoff run signoff/rsc_top.toml --only ...`` ran on the finished
database in four groups side by side (3 to 4 cores each):

.. code-block:: text

   PASS  size, structure, equiv                 logic group
   FAIL  rtl, crossings    only on their pending rows, which no longer fail
   PASS  placement, grid, macros                layout group
   PASS  routing     all rules but its pending row (reserved tracks free, no open or short in the database), 2,141 s
   PASS  parasitics, corners                    timing group
   OPEN  slack       setup/func/SS -0.25146 ns, hold/func/FF -0.046336 ns
   OPEN  electrical  slew/func/SS 1025 pins over; port_buffers 24 scan ports
   FAIL  power       only on its pending row, which no longer fails
   PASS  gatesim (24 of 24), exceptions, sdc
   FAIL  constrained  only on its pending row, which no longer fails
   OPEN  clocks      port_skew/func/SS 110.4 ps at u_intmod.u_events.skid_valid (4 of 3,470 port registers over)
   OPEN  lvs         4 shorts: net4584 to net4686, net4586 to net4688, and two more
   OPEN  ir          drop/VDD 3.1149 % at u_slice0, drop/VSS 2.7094 % at u_slice1 (at most 2.5), power 269.58 mW

The project's scripts on the same database: the scan shift simulation
passes on all 33 chains over the final slice (3,618 cycles), the Vt mix
passes (SLVT 7.15% of cells), and the conformance report fails on 451 clock
trunk nets with segments below M6 (clk on M3 by the south pins); reserved
tracks and padding are clean. Flat timing and the gate-level reset
simulation were not run on the rebuilt pair, and neither was drc.

Not run or not finished
=======================

- drc: left out, about three hours on this die.
- An ECO round on the routed database, and a route of the floorplan with
  the outer channels kept empty (commit b9fa889).
