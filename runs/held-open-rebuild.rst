====================================================
Both levels rebuilt on the held open and flush wait
====================================================

One flow whose set had no other free way still lost a tx\_ cycle on every
context, and a probe found the same loss where a short packet of another
flow stood between a context's last packet and its reopen. Both were
mended in the slice's RTL, two clock gates of the top whose enables arrive
late were replaced by data enables, and both levels were built again with
the thread counts that flow/flow.mk pins.

RTL and checks
==============

* The lookup opened a new context in the way just flushed when every
  other way of the set was valid. The open packet then directly followed
  the last packet of the flushed context in the same slot, ordering rule 1
  held the flush until that packet's last beat was accepted and rule 2 held
  the open packet until the flush was accepted, so each context cost one
  tx\_ cycle. The lookup now keeps its slice's previous slot (the slot of
  the last packet, when that was an open or an append), never counts it as
  free, and sends a segment that would have to open there single
  (be2ed3a).
* With a packet of another slot between them, the flush made in the open
  packet's own lookup still waited for every packet made before it, left
  the slice together with the open packet's first beat and cost the same
  cycle whenever that packet was shorter than ten beats. A lookup's flush
  now waits only for the youngest unsent packet of its own slot
  (ab3f98d).
* At a trial global route of the top, desc_tready reached the descriptor
  port register's clock gate 106 ps late and the moderation table's match
  compare reached its entries' gates 104 ps late, the gates' clocks running
  237 and 250 ps ahead of the registers. Both now load through data
  enables (5815f9c).
* Repair could not upsize scan flops, since every SDF master was barred;
  the slice's worst path on RTL b3117e6 started at an SDFHx1 driving
  22.7 fF at 225 ps of slew. Scan flops may now be resized (f5afaca).
* The top's placement moved the ingress's control flops (synced,
  main_valid, skid_valid) to the rx\_ pins, 400 um from the 1,006-bit
  registers and gates they steer. They now stay beside them, and only the
  gates that feed the rx\_ port registers are pulled west (0f6d9be).

The bench on the final RTL (5815f9c):

.. list-table:: Bench runs that measure the mended cases
   :header-rows: 1

   * - Run
     - RTL b3117e6
     - RTL be2ed3a
     - RTL 5815f9c
   * - full_set, 1,467-byte payloads, 20,000 cycles
     - 19,925 beats (540.9 Gb/s), fails
     - 20,000 beats
     - 20,000 beats, 79 segments held
   * - full_set, 8,948-byte payloads
     - 19,859 beats (539.1 Gb/s), fails
     - 20,000 beats
     - 20,000 beats
   * - two_flows, 1,467-byte A, 62-byte D
     - not run
     - 19,953 beats (541.7 Gb/s), fails
     - 20,000 beats
   * - two_flows, 8,948-byte A, 62-byte D
     - not run
     - 19,861 beats (539.2 Gb/s), fails
     - 20,000 beats
   * - two_flows, 1,467-byte A, 62-byte new flows evicting
     - not run
     - 19,930 beats (541.0 Gb/s), fails
     - 20,000 beats
   * - two_flows, 8,948-byte A, 62-byte new flows evicting
     - not run
     - 19,861 beats (539.2 Gb/s), fails
     - 20,000 beats

The four two_flows runs with equal payloads took 20,000 beats on both
later RTLs. With A at 1,467 bytes, D segments of 2 to 9 beats cost a cycle
at every reopen of A on be2ed3a and none on ab3f98d (seed 23, D payloads of
62, 126, 190, 318 and 510 bytes). Every run in tb/tests.txt passes, and
tag_append still fails as listed. The Murphi pipeline model takes the new
way rule and passes in 1,245,008 states; its new variant without the
previous slot fails after 15,365 states (doc/model.rst, section 3).

Slice
=====

The slice was built from synthesis on RTL ab3f98d (its RTL has not changed
since) with flow f5afaca: 57,930 cells synthesised, a die of 321.576 x
100 um. Setup stayed close to zero up to the global route, and the routed
database missed by 32.4 ps, on 49 endpoints, with 327 hold misses.

.. list-table:: Slice stages at SS (hold at SS and FF)
   :header-rows: 1

   * - Stage
     - Setup (TNS)
     - Hold
     - Note
   * - Placement, estimate
     - +0.3 ps
     - not read
     -
   * - Tree
     - -5.4 ps (-11.8 ps)
     - -81.1, -72.4 ps before repair
     - insertion 492.3 ps, spread 94.7 ps
   * - Global route
     - -1.2 ps (-1.5 ps)
     - -2.8, -10.5 ps
     -
   * - Detailed route, extracted
     - -32.4 ps (-0.58 ns)
     - -14.5, -18.4 ps (327 endpoints)
     - no router marker
   * - ECO round 1, full reroute, extracted
     - -115.5 ps (-8.57 ns, 276 endpoints)
     - +8.2, -5.1 ps (1 endpoint)
     - 748 hold and 561 port buffers, no marker
   * - ECO round 2, full reroute, extracted
     - -138.9 ps
     - +13.6, -1.8 ps
     - not kept
   * - ECO round 1, guided reroute (trial)
     - -760.5 ps
     - -64.8, -100.8 ps
     - not kept

The first round's repair met setup on its estimate (+1.2 ps) and hold, and
then every signal net was routed again. Its worst path after that starts
at way 1's SRAM: rd_out[124] drives an INVx1 that now carries 28.7 fF at
318 ps of slew, and the path ends at u_lookup.c2_entry[95]::

    u_lookup.gen_way[1].u_way.u_macro/rd_out[124] (fakeram_256x128)  239.8  628.2
    _58634_/Y (INVx1_ASAP7_75t_SL)    28.7 fF  318.6 ps   111.9  740.1
    ...
    u_lookup.c2_entry[95]$_DFF_P_/D                               1379.1
    slack (VIOLATED)                                              -115.5

A second round repaired on that extraction and read -138.9 ps once routed
again, so a full reroute moves the critical wires further than a repair on
the previous wires can allow for. The guided mode (an incremental global
route of the changed nets, every wire then routed in detail along the kept
guides) detoured the new nets between port registers and the 561 port
buffers: scan_out[3]'s flop drove 80 fF at 1,041 ps of slew. It was taken
out again. The slice is finished from the first round, which leaves hold
met but for one endpoint and setup 115.5 ps short. The way SRAMs' output
nets and the weak drivers on them need margin before the detailed route
(a slew target well below the limit at the global route), which a next
pass from the global route must carry.

The finished slice's full sign-off run (``signoff run signoff/rsc_slice.toml
-j 8 --record``, 24 minutes) ends::

    SIGNOFF OPEN rsc_slice (not signed off): 24 passed; open: ir, slack, electrical
    fail setup/func/SS: -0.11546 ns, u_lookup.gen_way[1].u_way.u_macro/rd_out[124] to u_lookup.c2_entry[95]$_DFF_P_/D; 270 of 44743 endpoints miss
    fail output_setup/func/SS: -0.054721 ns, u_outq.u_desc.desc_data[95]$_DFF_P_/QN to desc_data[95]; 6 of 756 endpoints miss
    fail hold/func/FF: -0.005098 ns, u_aligner.out_user[36]$_DFF_P_/QN to u_outq.u_desc.gen_entry[1].stored[21]$_DFF_P_/SI; 1 of 44743 endpoints miss
    fail slew/func/SS: 84 pins over; worst slew_port_buffer_2827505/A 0.387 ns (at most 0.32)
    fail drop/VDD: 0.59171 % (at most 0.5), 4.14 mV at port_buffer_2098773 (214.083, 1.35)
    fail drop/VSS: 0.55414 % (at most 0.5), 3.88 mV at port_buffer_4218985 (230.607, 1.62)

drc, lvs, routing, clocks, gatesim (24 of 24), equiv, rtl, bench, coverage,
mutants, power (47.1 mW) and the others pass. The project's scripts on the
final database read utilisation 62.68% (PASS), SLVT 10.54% of 69,934 cells
(PASS) and conformance FAIL on 656 trunk nets, reserved tracks and padding
clean.

A trial on a copy of the slice's tree database then repaired at the global
route with 40% of the slew and capacitance limits and 40 ps of setup in
hand, in place of 20%, 20% and none, and routed again. Setup at SS read
+9.2 ps at the global route and +19.3 ps on the routed database's
extraction, against -1.2 and -32.4 ps, with hold at -4.2 ps at SS and
-14.2 ps at FF and no router marker. The settings were changed to these
margins; the trial's ECO round was still running when this record was
written, and the slice has not been finished or signed off with them.

Top trials
==========

The top was placed again on each RTL step, and each placement was taken
through the tree and the global route on a copy, against the earlier
slice's routed views (RTL b3117e6), since the new slice's views were not
yet written. Figures are setup at SS unless named otherwise.

.. list-table:: Top trials on copies of the placed top
   :header-rows: 1

   * - Trial
     - RTL, flow
     - Tree (TNS)
     - Global route (TNS)
     - Worst path at the last stage
   * - Last session's top, control flops by the rx\_ pins
     - b3117e6, c3709eb
     - -176.6 ps (-0.92 ns)
     - -253.0 ps (-4.71 ns)
     - skid_valid to the skid gate's enable
   * - rx\_ pins out of the handshake list
     - b3117e6
     - -111.0 ps (-0.89 ns)
     - not run
     - rx_tvalid through push logic in mid-die back to rx_tready
   * - Control flops of the west cones left in place (0f6d9be)
     - b3117e6
     - -110.5 ps (-0.84 ns)
     - -106.0 ps (-8.63 ns)
     - desc_tready to the descriptor port register's gate
   * - The same with the gate lag of the last session
     - b3117e6
     - -74.3 ps (-8.33 ns)
     - -126.9 ps (-15.36 ns)
     - not kept
   * - Data enables for the moderation table and the port register
     - 5815f9c, 0f6d9be
     - -112.3 ps (-1.13 ns)
     - stopped
     - slice 2's descriptor entries' gates
   * - The descriptor entries as data enables too
     - 9b9f16c
     - -151.0 ps (-155.8 ns)
     - stopped
     - 1,024 entry registers behind a 128-way select from the slice pins
   * - Descriptor entries gated per 16-bit group
     - 9d5cf5c
     - -82.2 ps (-3.14 ns)
     - -92.5 ps (-12.76 ns), hold -31.7 ps at SS and -40.1 ps at FF
     - rx_tvalid to skid_valid, then desc_tdata and slice 2's entries

Leaving the ingress's control flops beside their registers took the skid
gate's enable off the list of failing paths. The clock gates whose enables
come from far away (the descriptor entries, from the slice pins) or late
(desc_tready, tx_tready, the moderation table's match) remain the top's
main limit: a gate's clock leads its registers by the subtree below it,
about 240 ps for 128 registers. Data enables cured the late local ones, but
for the descriptor entries the 128-way select from a slice 400 um away
cost more than the gate's lead, and gates per 16-bit group recovered about
30 ps. With the worst path at -92.5 ps and 12.8 ns of negative slack at the
global route, the top was not routed in this pass. A trial that keeps the
descriptor entries out of the merge's placement region, so that they stand
nearer their slices, was stopped at placement to free the cores.

Not run
=======

The top was not routed on the new RTL, so its ECO, GDS, views and
sign-off, the flat timing across both levels, the top's scan and reset
simulations and its project scripts did not run in this pass. The slice's
views were written from the finished slice (one corner per session) but no
top stage has read them yet.
