=============================================
Slice: patch of the in_data window (failed)
=============================================

The rebuilt slice's ECO route left 113 markers and sign-off's lvs 16
shorts, all at x 200 to 205 um, y 0 to 10 um by the in_data pins
(runs/slice-rebuild.rst). This run tried to clear them on the routed
database with a scripted stage (flow/scripts/patch.tcl, commit e7f06ce).

Cause
=====

Cells by window on the rebuilt slice's eco.odb, fill left out:

.. code-block:: text

   window 200 0 205 10 um:   350 cells,  48.7 of  50 um2
   window 196 0 210 14 um: 1,176 cells, 175.1 of 196 um2 (686 BUFx2, 257 SDFHx1)
   window 190 0 216 20 um: 2,687 cells, 446.7 of 520 um2 (1,316 BUFx2, 722 SDFHx1)

The port registers of in_data stand beside their pins, and the ECO put
2,700 hold buffers in front of them. The slice's SDC gives its inputs a
minimum delay of zero from the clock's mean arrival, and the port
registers there are clocked later than the mean at FF, so each needs about
two buffers. With the rows near 90% full the router has no room, and the
via stacks of the M5 straps at x 200.7 and 206.1 um take the rest (most
shorts lie on their M3 landings).

Trial
=====

The stage gave the 2,645 movable cells touching the 26 x 20 um window one
site of padding on each side and legalised them with every other cell
locked (1,591 moved, 375 of them out of the window, at most 16.2 um), took
the wires off the 3,630 nets of the cells touching the window and of the
ECO's marker nets, and ran the global route incrementally and the detailed
route on the whole slice at 5 threads.

.. list-table:: Router violations by pass (eco_detailed_route.log and the patch stage's log)
   :header-rows: 1

   * - Pass
     - ECO full reroute
     - Patch
   * - 0
     - 39,309
     - 57,242
   * - 3
     - 1,795
     - 28,151
   * - 12
     - 288
     - 25,511

Twice the router stopped on a pin without access point (DRT-1231) on
u_outq flops near the window, and the stage cleared their nets and started
again. After twelve passes the count held at about 25,500, against 288 at
the same pass of the ECO's full reroute, so the run was stopped (about 95
minutes) and its database dropped. The moved cells landed under wires of
nets that kept their routes, and the router did not clear those
conflicts. The window setting was taken out of the slice's settings; the
stage stays in the flow and passes the database on unchanged without one.

Next
====

The cure is upstream of routing: the port registers' clock at or before
the mean arrival, or a hold budget at the slice's inputs that matches the
top's launch, so that the ECO needs few hold buffers there, and placement
that leaves room beside the in_data pins. Both need a slice rebuild.
