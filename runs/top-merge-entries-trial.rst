=====================================================
Top trial: descriptor entries out of the merge region
=====================================================

After the third top's tree (runs/top-rebuild-3.rst), its worst setup
endpoints were the enables of the descriptor merge's entry clock gates
for the west slices (u_merge.u_desc.gen_slice[0] and [2]), -142.6 ps at
SS. On a placement-estimate reading of that top's global-route database,
the path from u_slice2/desc_valid runs 687 ps inside the slice, crosses
about 300 um of the spine in four repeaters, and meets a gate whose clock
arrives 170 ps before the registers' mean (512.6 against 682.0 ps), with
a setup of 73 ps at a 127 ps enable slew.

Two changes were tried on the same synthesis (RTL 8293c30), at four
threads in a build folder of their own, placed and built to the global
route with the flow of this commit:

* the per-slice entries and credit registers kept out of the merge's
  placement box (``place_region_except {merge
  {u_merge.u_desc.gen_slice* u_merge.u_desc.sl_desc_credit*}}``, which
  took 948 named instances out of 5,546), so that they stand between
  their slice and the merge;
* and, on top of that, the four west entry gates lagging the tree by
  about 100 ps (``gate_lag`` of 100 ps on
  ``u_merge.u_desc.gen_slice*0*.gen_entry*.u_gate.u_icg`` and the same
  for slice 2: 16 buffers). The stored registers' paths out had 136 and
  174 ps to spare for slices 0 and 2 (38.8 ps for slice 1, which was not
  lagged), and their paths in 95 ps and more.

.. list-table:: Setup at SS (reports/cts.summary.rpt, logs/global_route.log)
   :header-rows: 1

   * - Build
     - Tree WNS (ps)
     - Tree TNS (ns)
     - Spread at SS (ps)
     - Global route, before repair (ps)
     - Global-route TNS (ns)
   * - Third top (entries in the box)
     - -142.6
     - -1.28
     - 147.3
     - -98.3
     - -10.1
   * - Entries out of the box
     - -90.3
     - -0.71
     - 178.2
     - -159.7
     - -23.1
   * - Out of the box, west gates lagged
     - -71.0
     - -0.88
     - not read
     - -131.2
     - -18.3

On placement estimates both trials were better, but once globally routed
both were worse than the third top by 33 to 61 ps and twice the TNS: the
entries spread over the spine and lengthened the merge's own paths (the
worst after the tree moved to u_ingress.u_skid_gate's enable, -71.0 ps,
and u_merge.u_desc.u_out_gate's, -54.5 ps). Both were stopped in the
global route's repair. The entries stay in the box. The lag became a step
of the routed database's ECO instead (eco_gate_lag), where each missed
gate enable is measured on the extraction and lagged only as far as its
registers' paths out allow; on its first routed top it stopped the setup
repair after it (runs/top-rebuild-4.rst) and is off.
