===========================================
Top power grid: M8 pitch and the slices' drop
===========================================

The rebuilt top read a static drop of 3.11% on VDD and 2.71% on VSS against
the specification's 2.5%, worst at the slices' supply pins
(runs/top-rebuild.rst). This run looked for the cause.

Method
======

Sign-off's drop script for that run (build/signoff/top_func/ir, VDD) was
run again unchanged but for the database it reads: the power grid stage's
output of the top (flow/rsc_top/pdn.tcl), which holds the slices and the
moderation SRAMs and no standard cells yet. Only the macros then draw
current, with the powers of the workload run. Each variant is a pdn stage
on the same scan database with one setting changed; the figures are the
drop at each macro's supply node.

Cause
=====

Sign-off's solver feeds a macro's current into one node in the middle of
each of its pin shapes. A slice's VDD pins are 61 M5 straps 0.12 um wide,
and the top's M8 straps cross each of them every 10.24 um through one
single-cut stack (V5, V6 and V7, about 28 ohm together, the cut count held
to one by the landing tracks that the slices' reserved M6 tracks leave).
On the strap at x 118.8 um of slice 2, the stack 2.34 um below the middle
carried 0.505 mA and the M5 segment from it to the middle 0.749 mA:

.. code-block:: text

   stack V5-V7 at y 57.42 um   0.505 mA x 28.2 ohm  = 14.2 mV
   M5 57.42 -> 59.76 um        0.749 mA x  9.0 ohm  =  6.8 mV

So the drop sits in the stacks into the slices and the last microns of
their straps, not in the M8 and M9 mesh.

Variants
========

.. list-table:: Drop at the macros' supply nodes, macros alone drawing current
   :header-rows: 1

   * - Variant
     - Slices (mV)
     - SRAMs (mV)
     - Worst (%)
   * - M8 and M9 at 10.24 um (flow cf7ebf5)
     - 21.8
     - 14.3
     - 3.11
   * - M8 at 5.12 um, M9 at 10.24 um
     - 15.0
     - 8.4
     - 2.15

The first row equals the full sign-off figure of the rebuilt top
(21.8 mV, 3.11%), so the standard cells add little at the slices' nodes.
With M8 at half the pitch, each slice strap has a stack on either side of
its middle within 2.8 um, and the current splits between them. Global
route of the top on the new grid read no overflow (runs/top-rebuild-2.rst).

The flow takes the second row: ``m8_pitch`` 5.12 um in
flow/rsc_top/settings.tcl. On the top routed with it, sign-off read
2.1454% on VDD (15.0 mV at u_slice2) and 2.0283% on VSS at 270.7 mW, so
the drop passes (runs/top-rebuild-2.rst). Two of the new stacks, at the
south ends of slices 2 and 3, land on the slices' M6 obstruction; sign-off's
routing check shows them as shorts. The moderation SRAMs' power
rests on their typical-only views, so their share is an estimate.
