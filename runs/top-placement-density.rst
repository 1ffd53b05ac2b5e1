===========================================
Top placement: density, east band, SRAMs
===========================================

The first routed top left 16,046 router markers, most of them beside the
east pins and in the moderation SRAMs' channel (runs/top-route.rst). This
run looked for the cause on the placed top, before any clock tree, and
judged each change by a trial global route of the placed database.

Every variant was placed from the same synthesis (RTL 1f130cf) over the
placed slice's abstract, with flow/scripts/global_place.tcl and the
settings of flow commit 9d56c34 but for the change named. The trial route
ran ``global_route`` with five congestion rounds on M2 to M7 and the flow's
layer adjustments, without the tree or the reserved tracks, so its
overflow counts compare the variants with one another and not with the
flow's own global route after the tree.

Cause
=====

The top's cells fill under a tenth of the free core. At a target density
of 0.60 the global placer packed the merge into a band of about 56 x 170 um
beside the east pins at 50 to 80% cell area in 8 um windows, and the
moderation logic around the SRAMs in the same way, while most of the merge
region stayed empty. The channel between banks 2 and 3, 16 um wide with
the pins of both memories, then held most of the overflow:

.. code-block:: text

   base   gcells 1264  overflow 2275  spine middle (SRAMs) 1631  east edge x > 640 um 644

Variants
========

Each row adds one change to the row named in its first column.

.. list-table:: Trial global route of the placed top
   :header-rows: 1

   * - Variant
     - Change
     - Placed WNS (ps)
     - Overflow
     - East edge
     - SRAM channel
   * - base
     - density 0.60, channel 16 um, east pins one track in eight
     - +1.5
     - 2,275
     - 644
     - 1,631
   * - v1 (base)
     - density 0.35
     - +10.2
     - 489
     - 300
     - 189
   * - v2 (v1)
     - cap of 30% at x 645 to 671 um, y 110 to 335 um
     - -10.2
     - 358
     - 217
     - 141
   * - v3 (v2)
     - SRAM channels 28 um
     - +3.1
     - 282
     - 267
     - 1
   * - v4 (v3)
     - east pins one track in ten
     - -37.5
     - 200
     - 198
     - 0
   * - v5 (v3)
     - density 0.30
     - +2.8
     - 273
     - 269
     - 2

The flow takes v3 (commit 29c114e). The east pins stay on one track in
eight, since one in ten cost 40 ps of placed slack for 69 overflows. What
overflow is left lies at x 664 to 672 um and y 160 to 200 um, where the tx\_
port registers (``u_merge.u_tx.out_word``) and the descriptor skid stand
with their select logic (about 600 gates in 16 x 28 um); the cap does not
reach cells that the port-register placement fixes there first.

Not run
=======

The clock tree, the flow's global route and detailed routing on these
variants; the flow's run on v3 and the new RTL follows in its own record.

Synthesis script
================

On the RTL that masks the slices' constant outputs (commits 3939467 and
bc17ec3) the flow's synthesis, placed with v3's settings, missed setup by
76.9 ps at SS (TNS -24.3 ns). The worst paths ran from the descriptor
entries' ``in_valid`` and ``hold_valid`` through 18 to 21 gates of the
arbitration to ``desc_tdata`` and ``hold_data``, where the same placement
on RTL 1f130cf had 15. With ``ABC_AREA = 1``, whose ABC script maps for
delay, the placed top reads -2.1 ps (TNS -3.0 ps) for 38,949 synthesized
cells against 37,317, and SLVT 7.4% of cells (commit cf7ebf5).

.. code-block:: text

   ABC_AREA 0   wns -76.9 ps   tns -24345.8 ps   cells 59,867
   ABC_AREA 1   wns  -2.1 ps   tns     -3.0 ps   cells 61,430

Trial tree and route
====================

The same placement (cf7ebf5) was carried through the flow's tree, global
route and detailed route while the slice's ECO ran, with the slice's early
timing views (tree stage) in place of the final ones. Its slice master was
the placed abstract, which has no M6 obstructions, so the top's wiring is
free over the slices on M6 and the run is a congestion trial only. It was
stopped while it wrote its database, and the top was then placed again on
the final slice LEF.

.. list-table:: Trial on the placed abstract
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Overflow or markers
   * - Tree
     - -100.1
     - -42.2
     - +2.4
     - spread 175.9 ps, insertion 782.5 ps at SS
   * - Global route
     - -165.9
     - -49.0
     - -23.6
     - 313 overflows (M6 306), against 5,653 on the first routed top
   * - Detailed route
     - not timed
     -
     -
     - 19,618 markers after pass 0, none after pass 14 (32 min at 12 threads)

The worst path at global route runs from ``u_timebase.time_us[12]`` to
``u_intmod.gen_bank[0].u_slots.write_data[10]`` through 14 gates, with its
launch clock at 692.0 ps and its capture clock at 563.2 ps: 129 ps of the
166 ps miss is the tree's skew between the timebase and the moderation
banks.
