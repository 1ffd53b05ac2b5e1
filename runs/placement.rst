=============================
Placement of both levels
=============================

Both levels were taken from ORFS synthesis through the project's stages
(floorplan, scan swap, power grid, global placement with scan stitching,
detailed placement) by ``make -f flow/flow.mk rsc_slice-report
rsc_slice-image rsc_top-report rsc_top-image``, on the RTL of commit c2e494b
with the flow of commit d347ecb. Timing is at SS with scan flops, clock gates,
5% OCV, 10% on the SRAMs, 28 ps uncertainty, ideal clocks and placement
parasitics.

1 Slice
=======

The slice is 320.904 x 100.000 um at 57.0% utilisation (cells other than
taps, plus macros, over the core), with the way macros in mirrored pairs at
the west end and the ports along the south edge from 159 to 320 um. It meets
the placement goal::

    slack levels  startpoint                                         endpoint
     -1.5     14  u_lookup.gen_way[0].u_way.u_macro/rd_out[119]      u_lookup.c2_entry[72]$_DFF_P_/D
      0.8     20  u_lookup.c1_same_set$_DFF_P_/QN                    u_lookup.c2_entry[55]$_DFF_P_/D
      8.0     19  u_lookup.u_scanner.wait_count[3]$_SDFFE_PP0P_/QN   u_lookup.gen_way[0].u_way.u_macro/addr_in[3]

The worst path is the SRAM read cycle C1: way 0's read data through the tag
compare and way select into the C2 register, as the specification budgets.

2 Top
=====

The top is a 3:2 die of 671.880 x 447.920 um with channels of 10 um, the four
slices at R0, MY, MX and R180, and a spine from 110 to 338 um. The first
placement missed by 373 ps; the flow then gave the slice view no clock
insertion (its Liberty had carried 1.85 ns from unbuilt gated trees), set a
320 ps slew limit that buffers the nets into the slices, and placed the port
registers beside their pins (530 violating endpoints on tx_tdata and tx_tkeep
went). The RTL then took tx_tready and desc_tready down to a final select and
made every port output come straight from a flip-flop.

.. list-table:: Top placement by step
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ns)
   * - First placement
     - -373.4
     - -151.5
   * - Slice view, slew limit
     - -269.0
     - -122.3
   * - Port registers beside their pins
     - -129.7
     - -9.5
   * - RTL of commit c2e494b
     - -279.7
     - -17.5
   * - Handshake pins together, cones pulled
     - -246.9
     - -1.1

With the RTL of commit c2e494b every miss started at an input port of the
east, west or north edge::

    slack levels  startpoint                                         endpoint
   -279.7      7  rx_tvalid                                          u_ingress.rx_tready$_SDFF_PP0_/D
   -210.2     13  desc_tready                                        u_merge.u_tx.tx_tvalid$_SDFF_PP0_/D
   -160.9     11  tx_tready                                          u_merge.u_desc.desc_tdata[17]$_DFF_P_/D

rx_tvalid to the rx_tready flip-flop was four gates and about 460 ps of wire,
because the rx\_ pins spanned the west edge and the ingress's control
flip-flops were placed away from rx_tvalid and rx_tready. The ready inputs of
tx\_, desc\_ and irq\_ passed up to 13 levels and a fan-out to the merge's
wide registers before a register.

The RTL stays as it is, so the cure was physical. The floorplan now puts the
handshake pins of each side side by side at the side's anchor (rx_tvalid,
rx_tready, rx_tlast and rx_tuser[0] at 224 um on the west edge, tx_tvalid,
tx_tready, desc_tvalid and desc_tready at 224 um on the east edge, irq_tvalid
and irq_tready at 336 um on the north edge), with the buses either side.
After the port registers are placed, the fan-out cone of each handshake
input up to its first registers is traced. The cone's control flip-flops
(those with a reset) go in rows beside the port registers at the pins, and
each gate of the cone goes halfway between the pins and the mean of the
placed registers it feeds. Gates that feed only wide data registers, and the
data registers themselves, stay where they were. The run placed 88 control
flip-flops and 723 gates in this way before the rest was placed again.

No port path misses any more. The worst path from each handshake input is
given in the table below.

.. list-table:: Worst path from each handshake input
   :header-rows: 1

   * - Input
     - Slack (ps)
     - Endpoint
   * - rx_tvalid
     - 80.7
     - u_ingress.u_main_gate.u_icg/ENA
   * - rx_tuser[0]
     - 44.2
     - u_ingress.u_main_gate.u_icg/ENA
   * - rx_tlast
     - 107.8
     - u_ingress.main_beat[576] D
   * - tx_tready
     - -1.0
     - u_merge.u_tx.u_buf.write_ptr[3] D
   * - desc_tready
     - 20.6
     - u_merge.u_tx.out_wait D
   * - irq_tready
     - 268.7
     - u_intmod.u_events.irq_tvalid D

Eleven endpoints miss, all in the tx merge::

    slack levels  startpoint                                         endpoint
   -246.9     23  u_merge.u_tx.land_slice[0]$_SDFF_PN0_/QN           u_merge.u_tx.left[1]$_SDFFE_PN0P_/D
   -243.1     24  u_merge.u_tx.land_slice[0]$_SDFF_PN0_/QN           u_merge.u_tx.left[0]$_SDFFE_PN0P_/D
   -227.6     22  u_merge.u_tx.land_slice[0]$_SDFF_PN0_/QN           u_merge.u_tx.left[2]$_SDFFE_PN0P_/D
   -218.4     24  u_merge.u_tx.land_slice[0]$_SDFF_PN0_/QN           u_merge.u_tx.unlocked$_SDFFE_PN0P_/D
    -73.2     16  unit_rst_n$_DFF_P_/QN                              u_merge.u_tx.u_buf.read_ptr[0]$_SDFFE_PN1P_/D
    -46.7     19  u_merge.u_tx.land_slice[0]$_SDFF_PN0_/QN           u_merge.u_tx.grant_beats_q[1]$_DFF_P_/D
     -1.0      8  tx_tready                                          u_merge.u_tx.u_buf.write_ptr[3]$_SDFFE_PN0P_/D

The land_slice paths are 22 to 24 levels, above the 14 to 18 of a cycle at
SS. They end at control flip-flops of the east ready cones (left, unlocked)
that the pull took to the east edge (left[1] at x = 647 um), while land_slice
stays in the spine (x = 339 um), so one wire on the way carries 114 ps. Two
things are left open. The pull should take only the flip-flops that a
handshake input reaches in a few levels and leave the merge's deep control
registers in the spine, and the land_slice cone is too deep for one cycle,
which is for the RTL. The top stays open at -246.9 ps.

The spine is 228 um tall because the 3:2 outline is fixed by two slices of
321 um across, and the top's cells fill it sparsely. Slices taller than the
plan's 100 um (about 134 um at the measured area) would give a die near
526 x 351 um with a spine of about 60 um; this is for the outline's next
derivation.
