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

The remaining misses all start at an input port of the east, west or north
edge::

    slack levels  startpoint                                         endpoint
   -279.7      7  rx_tvalid                                          u_ingress.rx_tready$_SDFF_PP0_/D
   -210.2     13  desc_tready                                        u_merge.u_tx.tx_tvalid$_SDFF_PP0_/D
   -160.9     11  tx_tready                                          u_merge.u_desc.desc_tdata[17]$_DFF_P_/D

rx_tvalid to the rx_tready flip-flop is four gates and about 460 ps of wire:
the rx\_ pins span the west edge, and the ingress's control flip-flops were
placed away from rx_tvalid and rx_tready. The ready inputs of tx\_, desc\_ and
irq\_ still pass logic and a fan-out to the merge's wide registers before a
register. The plan's cure is a registered ready with a skid buffer at each
port, so that a ready input reaches only a flip-flop, together with pins of
each handshake placed side by side beside its control flip-flops. Neither was
done in this run; the top stays open at -279.7 ps.

The spine is 228 um tall because the 3:2 outline is fixed by two slices of
321 um across, and the top's cells fill it sparsely. Slices taller than the
plan's 100 um (about 134 um at the measured area) would give a die near
526 x 351 um with a spine of about 60 um; this is for the outline's next
derivation.
