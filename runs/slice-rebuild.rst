=====================================
Slice rebuilt from clean, sign-off run
=====================================

The slice was built from a clean checkout of commit 9d56c34 (RTL 1f130cf,
flow as recorded in runs/slice-eco.rst) through synthesis, placement, tree,
route, its ECO stage with a full reroute, finish, GDS and the hand-off
views, at the flow's default thread counts (placement, tree and ECO 8,
detailed route 12). It ran in 3 h 25 min. The same build on an earlier
machine gave the same summary figures to the last digit (70,283 cells,
setup -76.7 ps), so the flow repeats at fixed thread counts. The figures of
runs/slice-eco.rst (70,600 cells, spread 89.2 ps) came from a database
built in stages from several flow commits and are not reproduced by the
committed flow.

.. image:: rsc_slice_routed.png
   :width: 100%

Stages
======

.. list-table:: Rebuild figures (reports/*.summary.rpt and the stage logs)
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Markers
   * - Detailed route (33 min)
     - -23.1 (extracted)
     - -41.6
     - none after the route
   * - ECO: 17 leaf clock nets split, 49 slew buffers, 2,700 hold buffers, 13 port buffers, full reroute
     - -47.8 (extracted)
     - -38.4
     - 113 after 37 passes (104 from pass 22 on)
   * - Finish (final.summary.rpt)
     - -76.7 (TNS -855.3)
     - -38.4 (TNS -969.0)
     - 113

The finished slice has 70,283 cells with 3,570 taps, 13,473.5 um2 of
cells and 5,969.0 um2 of SRAMs, a clock insertion of 551.4 ps and a spread
of 119.2 ps at SS (93.3 ps at FF).

Sign-off
========

``signoff run signoff/rsc_slice.toml -j 5 --record`` on the finished
slice, in 32 minutes: SIGNOFF FAIL, 22 checks pass, among them drc (66 of
330 windows drawn), rtl, equiv, gatesim, crossings, structure, clocks,
power (47.39 mW) and mutants.

.. code-block:: text

   FAIL  routing   4 of 21 items passed   113 markers, all at x 200 to 205 um, y 0 to 10 um
   FAIL  lvs       6 of 7 items passed    16 shorts: in_data[123] to in_data[139], ...
   OPEN  slack     setup/func/SS -0.076239 ns, desc_credit to u_outq.send_ok; hold/func/FF -0.038377 ns
   OPEN  electrical slew/func/SS 247 pins over; worst u_inq.pin_info[96]/D 0.6458 ns
   OPEN  ir        drop/VDD 0.55186 % at sram_clock_buffer_1_2 (80.784, 99.09)

Every router marker and every short lies in one 5 x 10 um patch at the
south edge by the in_data pins, where the ECO put its port buffers and the
hold buffers of the port registers. The router's last 15 passes held
between 104 and 132 markers there. A scripted repair of that patch on the
routed database (its nets' wires taken off and routed again) is the next
step for routing and lvs; it was not run.
