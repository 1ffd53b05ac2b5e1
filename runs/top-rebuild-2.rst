=============================================
Top rebuilt on the new grid and floorplan
=============================================

The top was built again from its floorplan on flow commit 76720e4 (RTL
a96a712, the slice's final views of runs/slice-rebuild.rst): outer
channels without cells (b9fa889), M8 at 5.12 um (runs/top-power-grid.rst)
and the tree stage's gate balance. Placement and tree ran at 8 threads,
detailed route at 10, and the ECO round (repair on the routed database's
own extraction, incremental reroute) ran for the first time at the top.
A second ECO round, with eco.tcl of commit 08a2763, then moved two SRAM
clock chains off gated nets and put taps in bare rows; its command is at
the end.

.. image:: rsc_top_routed.png
   :width: 100%

Stages
======

.. list-table:: Stage figures (reports/*.summary.rpt, route.global.rpt and the ECO log)
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow, markers, cells
   * - Placement
     - -12.0
     - -0.012
     - ideal clocks
     - 61,177 cells with 17,835 taps
   * - Tree
     - -182.6
     - -23.9
     - +13.2 at SS, +3.1 at FF
     - insertion 811.1 ps, spread 160.7 ps at SS (173.7 before)
   * - Global route
     - -220.0
     - -64.2
     - -19.2 at SS, -29.3 at FF
     - no overflow (3,204 before)
   * - Detailed route (56 min)
     - -163.3 extracted
     -
     - -60.9 at SS, -54.9 at FF
     - 21,826 after pass 0, none after pass 21
   * - ECO round 1 (53 min)
     - -159.6
     - -18.5
     - +20.0 at SS, -16.3 at FF
     - 1,861 new cells, 3,409 nets rerouted, 681 router markers left
   * - ECO round 2 (47 min)
     - -157.6
     - -6.7
     - +24.1 at SS, -33.2 at FF
     - 173 new cells, 1,249 nets rerouted, no router marker
   * - Finish
     - -157.6
     - -6.7
     - +24.1 at SS, -33.2 at FF
     - 71,008 cells, cell area 13,775.8 um2, utilisation 48.8%

The gate balance delayed 4 clock gates by 7 buffers; the tree's spread
fell from 173.7 to 160.7 ps, so most of the spread is inside the free
register tree and not between gated branches.

A trial placement with the merge registers that drive the slices' tx_grant,
tx_stop and desc_credit pins left out of the merge region read -204.1 ps
and -139.2 ns after the tree and -307.6 ps and -187.5 ns at global route,
its descriptor paths longer, so it was dropped (commit 9470904).

Faults found by sign-off
========================

Sign-off's equiv and rtl checks failed on two SRAM clock pins:

.. code-block:: text

   fail macros: 2 of 3456 macro inputs differ from the synthesised netlist:
        u_intmod.gen_bank[3].u_bank.u_macro/clk, u_intmod.gen_bank[0].u_bank.u_macro/clk

The tree stage hangs each SRAM's clock chain on the trunk net of the
closest arrival, and it counted nets behind clock gates as trunk: bank 0
hung on the clock of u_merge.u_tx.u_buf entry 0 and bank 3 on the
ingress skid clock, so both memories would have stopped with those enables.
The tree stage now takes only ungated nets, and the ECO stage moves any
chain found on a gated net (bank 3 to sram_clock_net_1_1 at 589.2 ps for
587.0, bank 0 to clknet_leaf_10_clk at 552.9 ps for 554.4).

Placement failed on taps: 567 cells in the middle channel's rows by the
north and south edges stood in rows whose taps the outer-channel change
had removed (lvs: 12 n-wells reach no tap). The floorplan now puts a tap
in each of those rows at the channel's middle, and the ECO gives any row
with cells and no tap one (19 rows on this database).

The moved chain of bank 0 starts 106.7 um from its new source, and the
chain's first wire was not counted in the choice: its clock now leads the
registers that drive it by 2.4 ps at SS and trails them by 9.0 ps at FF,
against the 70 ps planned, and its write data misses hold by 33.2 ps at FF
(finish report). The tree stage's own fix avoids this on the next build.

Worst paths after the second round at SS (final.timing.rpt):

.. code-block:: text

   u_slice2/desc_credit (rsc_slice)                      -157.59
   u_slice0/desc_credit (rsc_slice)                       -73.39
   u_merge.u_desc.gen_slice[3].hold_data[49]/D            -66.38
   u_merge.u_tx.u_buf.gen_entry[0].u_gate.u_icg/ENA       -66.25

The desc_credit misses come from inside the slice: its desc_credit pin
feeds logic to u_outq.send_ok as well as its own register, so the slice
asks for the signal early, and the wire from the merge region to slice 2
takes most of the rest. The descriptor paths are the ones that the RTL
change of runs/top-rtl-depth.rst shortens; this layout is on the RTL
before it.

Sign-off by groups
==================

Sign-off ran on the final database in four runs of single groups, from a
checkout of commit 3d8b183, whose RTL (bc17ec3) is the layout's; drc was
left out (about three and a half hours on this die).

.. code-block:: text

   PASS  size, structure, equiv, crossings, rtl       logic group
   PASS  parasitics, corners, exceptions, constrained, sdc
   OPEN  slack       setup/func/SS -0.15759 ns, sl_desc_credit[2] to u_slice2/desc_credit;
                     hold/func/FF -0.033245 ns, to u_intmod.gen_bank[0].u_bank.u_macro/wd_in[14]
   OPEN  clocks      port_skew/func/SS/clk 0.055672 ns (at most 0.04715), 1 of 3471 port registers
   OPEN  electrical  slew/func/SS: 916 pins over; worst wire12232/A 0.4961 ns
   PASS  power       power_mw=270.7
   PASS  gatesim     24 of 24 items
   PASS  ir          drop/VDD 2.1454 % (15 mV at u_slice2), drop/VSS 2.0283 % (at most 2.5)
   PASS  grid, macros
   FAIL  placement   taps: 334 cells lie on a well with no tap cell
   OPEN  lvs         wells: 1 n-well reaches no tap; shorts: 4 (net4471 to net4567 and three more)
   FAIL  routing     shorts: 2 shorts: VDD to the obstruction of u_slice2 on M6 at 10.832 11.408 um,
                     VDD to the obstruction of u_slice3 on M6 at 342.480 11.408 um

The two routing shorts come from the new grid. An M8 strap of the 5.12 um
pitch spans y 10.29 to 11.89 um, across the south end of the slices' M5
pins (from y 10.62 um in slices 2 and 3, which are mirrored), and pdngen
puts its single stack at the middle of the clipped crossing, snapped to an
M6 track at y 11.41 um. That track is not one of the slices' reserved
tracks (the reserved phase there is 0.080 um modulo 0.256 um, the landing
0.144 um), so its M6 landing lies on the slice's obstruction. The trial of
runs/top-power-grid.rst did not run the routing check. The grid stage
now drops every stack whose M6 landing touches a slice's M6 obstruction:
127 stacks, all at y 11.41 um along the south ends of slices 2 and 3 (a
short is counted once for each net and slice). With the macros alone
drawing current, the drop at the slices' nodes stayed at 15.0 mV, as those
stacks lie at the pins' far ends. The top has not been routed on it.

The IR drop passes for the first time at the top, at 15.0 mV against
21.8 mV on the previous top, as the grid trial predicted. The 4 lvs shorts
are the slice's own: net4471 and net4567 are u_slice0's in_data[139] and
in_data[123], the pair of the slice's sign-off (runs/slice-rebuild.rst),
so each slice instance brings one.

The project's scripts on the same database: the Vt mix passes (SLVT 9.49%
of 71,008 cells), the scan shift simulation passes on all 33 chains
(3,618 cycles, over the final slice), the four-state reset simulation of
both final netlists passes with the readies low and high, and conformance
fails on 463 trunk nets with segments below the trunk layers (reserved
tracks and padding clean). Flat timing across both levels, from sign-off's
netlists and parasitics:

.. code-block:: text

   func  SS  setup -199.5 ps, hold  -5.1 ps, clk insertion 853.0 ps, skew 387.3 ps
   func  FF  setup +165.2 ps, hold -38.5 ps, clk insertion 524.9 ps, skew 231.5 ps
   shift SS  hold  -6.5 ps
   shift FF  hold -19.2 ps

Second ECO round
================

The round ran eco.tcl of commit 08a2763 on the first round's database,
with the first round's markers as the route stage's:

.. code-block:: text

   mkdir -p DIR/reports DIR/logs
   cp build/rsc_top/eco.odb DIR/routed.odb
   cp build/rsc_top/reports/eco.drc.rpt DIR/reports/route.drc.rpt
   BUILD_DIR=DIR LEVEL=rsc_top FLOW_THREADS=8 openroad -no_init -exit flow/scripts/eco.tcl

and its eco.odb replaced the first round's before the patch, finish and
GDS stages. A clean build from commit 08a2763 on runs the tree stage
with the SRAM fix and one ECO round, so it will not repeat this database
exactly.
