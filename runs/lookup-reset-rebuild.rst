=========================================================
Both levels rebuilt on the lookup, reset and view changes
=========================================================

Three faults of the frozen RTL (8293c30) and two weak timing checks were
mended in one pass, and both levels were built again from synthesis with
the thread counts that flow/flow.mk pins.

RTL and checks
==============

* The lookup opened a new context in the way just flushed, else the lowest
  free way. A flow whose context closed or did not fit therefore reopened
  its own slot, and ordering rule 2 held the open packet a tx\_ cycle for
  the old flush. An open now takes the least recently used free way, and a
  hit that flushes and opens writes its old way invalid and the new context
  into a free way in the same write slot (23296c7).
* After a one-edge rst_n pulse the top's units left reset one edge before
  the slices' logic and took a tx\_ beat that a slice had sent before its
  reset. The slices' spine reset registers now take the synchroniser's
  output, so the slices' logic enters reset one edge after the units and
  leaves it at the same edge (b3117e6).
* Two flows whose hashes agree in bits 25:0 share a context, and a segment
  of one that matches the other's queue, sequence and acknowledge window is
  appended to it. The 128-bit entry has no room for the flow key, so this is
  not mended: the specification says what the block does, and the bench run
  tag_append stays in tb/misses.txt.
* write_timing_model takes no derate into any arc, and a derate of the
  level above reaches a view's delay arcs but never its setup and hold
  arcs. The view stage now raises each check arc by what the block's own
  derates cost the worst path through its pin (c3709eb). On the slice's
  views 1,546 check arcs were raised, by at most 32.1 ps at SS, 24.8 ps at
  TT and 20.6 ps at FF.
* The flat timing script judged setup at SS and hold at FF only. It now
  judges both at both corners, and the planted case flat_timing_slow_hold
  must fail on hold at SS (9e296fb). On the synthesised netlists it prints
  ``FAIL  hold: WNS -906.2 ps``; the script before the change read the same
  -906.2 ps there and failed only on the missing parasitics.

The bench figures on RTL b3117e6 and the bench of eeaaa5d:

.. list-table:: Bench runs before and after the RTL changes
   :header-rows: 1

   * - Run
     - RTL 8293c30
     - RTL b3117e6
   * - long_flow, 1,467-byte payloads, 20,000 cycles
     - 19,925 beats (540.9 Gb/s), fails
     - 20,000 beats (542.9 Gb/s)
   * - long_flow, 8,948-byte payloads, 20,000 cycles
     - 19,859 beats (539.1 Gb/s), fails
     - 20,000 beats (542.9 Gb/s)
   * - reset_pulse, ten one-edge pulses
     - a pre-reset tx\_ beat accepted 8 cycles after rst_n fell, fails
     - passes
   * - tag_append (listed miss)
     - second flow appended at offset 566, fails
     - the same, fails
   * - single_flow, 10,000 cycles
     - not run with this window
     - 9,998 beats (542.8 Gb/s)

Slice
=====

Synthesis gave 57,597 cells (57,517 on RTL 8293c30). The tree read
-10.6 ps setup at SS and -45.3 ps hold at FF, the global route -19.9 ps
and -21.3 ps with no overflow, and the routed extraction -25.8 ps setup,
-14.6 ps hold at SS and -35.9 ps at FF, with no router marker.

.. code-block:: text

   eco: 618 port buffers inserted, 0 ports still meet logic
   eco: full reroute, wires taken off 62226 nets, 2980 clock nets kept
   eco: after repair, extracted: setup_slow -19.3 ps, hold_slow 25.9 ps, setup_fast 175.1 ps, hold_fast -3.4 ps
   eco: 151 new cells, 156 new or changed, 0 nets to route again
   eco: full reroute, wires taken off 68025 nets, 2989 clock nets kept
   eco: 0 router DRC markers
   eco: after repair, extracted: setup_slow -49.3 ps, hold_slow 29.5 ps, setup_fast 178.9 ps, hold_fast 7.6 ps

The second round met hold, but its full reroute built new wires that its
repair had never seen, and setup fell from -19.3 to -49.3 ps. The misses
are 13 register endpoints of the lookup's picked entry (c2_entry) and one
descriptor output. The worst starts at the scanner's
``u_lookup.u_scanner.hold_now[11]``, an SDFHx1 whose output drives 22.7 fF
at 224.9 ps of slew into an INVx1 (165.7 ps), through the expiry compare and
the way pick, and its launch clock is 48 ps later than the capture clock.
The spread at SS is 95.1 ps (59.1 ps on RTL 8293c30).

A third round that repaired on the second round's extraction and routed
only the nets it changed was tried on the routed database. Its repair
resized five cells and swapped pins on six and read +3.5 ps on its
estimate, but the incremental detailed route stopped twice on pins without
access point, cleared their nets and ended with 182 router markers, and
the extraction read -38.5 ps. The trial was dropped and the second round's
database kept.

The finished slice (reports/final.summary.rpt) has 70,018 cells with 3,570
taps, 13,683.1 um2 of cells (62.8%), setup -49.3 ps at SS, hold +26.7 ps at
SS and +7.6 ps at FF, and an insertion of 508.4 ps with a spread of
95.1 ps at SS.

Top
===

Synthesis gave 38,249 cells. The tree read -176.6 ps setup at SS (TNS
-916.6 ps) with a spread of 77.2 ps and an insertion of 724.3 ps, and the
global route -253.0 ps (TNS -4,711 ps) with no overflow, against -139.0 and
-129.7 ps on the sixth top. The worst path runs from the ingress's
``skid_valid`` register by the rx\_ pins through seven repeaters to the
skid clock gate ``u_ingress.u_skid_gate`` in the middle of the die
(402.3, 228.2 um) and back west through two gates to the gate's enable:

.. code-block:: text

   Startpoint: u_ingress.skid_valid$_SDFF_PN0_
   Endpoint: u_ingress.u_skid_gate.u_icg (rising clock gating-check end-point clocked by clk)
                         683.0  683.0   clock network delay (propagated)
     7   28.6   23.2   44.0 1074.6 v wire27836/Y (BUFx16f_ASAP7_75t_R)
     1   26.8  128.3   81.7 1491.6 v _54872_/Y (NOR2x2_ASAP7_75t_SL)
                         394.4 1337.4   clock network delay (propagated)
                              -253.0   slack (VIOLATED)

The gate stands among the skid registers that it clocks rather than by
the logic of its enable, and it takes its clock 289 ps ahead of the
register that launches the enable.

``signoff run signoff/rsc_slice.toml -j 6 --record`` (35 minutes, sharing
the machine with the top's route) ended SIGNOFF FAIL with 24 checks
passing, among them drc, lvs, routing, clocks, sdc, equiv, gatesim (24 of
24), rtl, bench, coverage and mutants:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.049349 ns, u_lookup.u_scanner.hold_now[11]$_DFF_P_/QN to u_lookup.c2_entry[102]$_DFF_P_/D; 13 of 44719 endpoints miss
                      fail output_setup/func/SS: -0.009155 ns, u_outq.u_desc.desc_data[92]$_DFF_P_/QN to desc_data[92]; 3 of 756 endpoints miss
   OPEN  electrical   fail slew/func/SS: 79 pins over; worst _69105_/A 0.4428 ns (at most 0.32); fail slew/func/TT: 4 pins over
   OPEN  ir           fail drop/VDD: 0.551 % (at most 0.5), 3.86 mV at sram_clock_buffer_1_2 (80.784, 99.09)
                      fail drop/VSS: 0.54214 % (at most 0.5), 3.8 mV at clkbuf_5_3__f_clk_regs (80.406, 34.56)

.. list-table:: The slice on RTL b3117e6 against the clean rebuild on 8293c30 (sign-off)
   :header-rows: 1

   * - Figure
     - RTL 8293c30
     - RTL b3117e6
   * - Setup at SS
     - +2.6 ps
     - -49.3 ps (13 endpoints), outputs -9.2 ps
   * - Hold at FF
     - +9.0 ps
     - +7.6 ps
   * - Pins over the slew limit at SS, TT, FF
     - 80, 19, 16
     - 79, 4, 0
   * - Static drop VDD, VSS
     - 0.553%, 0.593%
     - 0.551%, 0.542%
   * - Cells, utilisation
     - 68,857, 62.5%
     - 70,018, 62.8%
   * - Insertion, spread at SS
     - 494.3, 59.1 ps
     - 508.4, 95.1 ps

The project's scripts on the finished slice
(``make -f scripts/checks.mk utilisation vt_mix conformance LEVEL=rsc_slice STAGE=final``):

.. code-block:: text

   utilisation: PASS rsc_slice final 62.80% = (13683.1 cells + 104.1 taps + 5969.0 macros) / 31460.6 core um2
   vt_mix: PASS rsc_slice final SLVT 10.56% of 70018 cells (4.95% of area)
   conformance: FAIL rsc_slice final (offenders: trunk 632, reserved 0, padding 0)

The top's detailed route was started on that global route and stopped at
its twelfth pass with 932 violations left (19,492, 5,086, 4,164, 2,456,
1,836, 1,509, 1,349, 1,255, 1,151, 1,101, 999, 932), about 6 minutes a
pass on a shared machine, since its setup was far from met and its ECO
only sizes. Timed on placement estimates, the global-route database misses
setup on 43 endpoints (TNS -531 ps), almost all clock gate enables and the
descriptor merge behind them:

.. code-block:: text

   u_ingress.u_skid_gate.u_icg/ENA                                  -141.2 (VIOLATED)
   u_merge.u_desc.gen_slice[0].gen_entry[1].u_gate.u_icg/ENA         -54.5 (VIOLATED)
   u_merge.u_desc.gen_slice[2].gen_entry[1].u_gate.u_icg/ENA         -52.5 (VIOLATED)
   u_merge.u_desc.desc_tdata[94]$_DFF_P_/D                           -22.9 (VIOLATED)
   u_merge.u_tx.u_buf.gen_entry[2].u_gate.u_icg/ENA                  -22.9 (VIOLATED)

Each gate's own clock arrives as early as its subtree is deep: the skid
gate clocks 1,006 registers (322 to 481 um from the west edge, where the
rx\_ pins are) and takes its clock 289 ps ahead of them, so its enable,
from registers by the pins, loses that much of the cycle.

Trial: clock gates lagged at the tree
-------------------------------------

The tree stage's gate_lag step was tried on a copy of the placed top, with
the skid gate lagged by 140 ps, the descriptor merge's entry gates by
56 ps and the tx\_ buffer's entry gates by 28 ps (13 gates, 25 buffers):

.. list-table:: Top on RTL b3117e6, without and with the gate lag
   :header-rows: 1

   * - Stage
     - No lag
     - Lag
   * - Tree, setup at SS (TNS)
     - -176.6 ps (-0.92 ns)
     - -44.2 ps (-0.26 ns)
   * - Tree, hold at FF; spread at SS
     - +0.5 ps; 77.2 ps
     - +0.4 ps; 182.9 ps
   * - Global route, setup at SS (TNS)
     - -253.0 ps (-4.71 ns)
     - -80.4 ps (-6.45 ns)
   * - Global route, hold at SS and FF
     - +14.0, -11.2 ps
     - -12.4, -10.3 ps

The lag met the gates' enables but not the ingress: the worst path is now
``u_ingress.skid_valid`` back to itself, out through nine repeaters to
the pop logic among the skid and main registers in the middle of the die
and back to the register by the rx\_ pins (-80.4 ps), and the total grew.
The ingress's control registers stand by the pins while the 512-bit
stages they steer stand some 400 um east of them, so every loop of the
skid handshake crosses that distance twice. The lag was not kept; the
next step is the ingress's placement, with its stages held near the rx\_
pins.

Not run
-------

The top was not routed to the end, so its ECO, GDS, views and sign-off,
the flat timing across both levels, the top's scan and reset simulations
and its project scripts did not run on RTL b3117e6. The Murphi pipeline
model was not brought to the new way choice.
