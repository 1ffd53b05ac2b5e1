==========
Runs
==========

Each row is a run that decided something. Figures come from the named
commit; placement timing is at SS with ideal clocks. Routing, DRC and the
later columns stay empty until the first routed run.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Slice synthesis, WAYS 4 and 3
     - d3495db
     - synthesis
     -
     -
     -
     -
     -
     - 16,224 and 14,805
     - slice-synthesis-ways.rst
   * - Slice placement
     - c2e494b, flow d347ecb
     - detailed placement
     - -1.5
     - -0.002
     - not run
     - not run
     - not run
     - die 32,090; cells 11,955; macros 5,969
     - placement.rst
   * - Top placement
     - c2e494b, flow b6ca7d8
     - detailed placement
     - -246.9
     - -1.09
     - not run
     - not run
     - not run
     - die 300,948; cells 11,522; macros and slices 131,171
     - placement.rst
   * - Top placement, merge region
     - 40454eb
     - detailed placement
     - -5.6
     - -0.007
     - not run
     - not run
     - not run
     - die 300,948; cells 13,285; macros and slices 131,171
     - top-merge-region.rst
   * - Slice clock tree and global route
     - c2e494b, flow e648daa
     - global route
     - -16.8 (tree), -67.8 (global route)
     - -0.13 (tree)
     - -56.1 ps at SS, -47.7 ps at FF, after repair
     - 453
     - not run
     - 86,146 cells after the tree
     - slice-clock-tree.rst
   * - Slice tree with chains along the leaves, global route, first full detailed route
     - RTL 40454eb, flow 6bff4ae
     - detailed route, stopped at pass 43 with no database
     - -4.4 (tree), 0.0 (global route, after repair)
     - -0.02 (tree)
     - -0.6 ps at SS, -12.5 ps at FF (global route)
     - 288
     - 3 router markers from pass 32
     - 64,850 cells after the tree, 67,440 after hold repair
     - slice-route.rst
   * - Slice route again, 30 congestion rounds
     - RTL 40454eb, flow b8af42a
     - detailed route, stopped in pass 1 with no database
     - +0.2 (global route, after repair)
     - 0.0
     - -27.6 ps at SS, -46.4 ps at FF (global route)
     - 0
     - 35,667 markers after pass 0
     - 67,440 cells after hold repair
     - slice-route.rst
   * - Top tree, trial on early slice views
     - RTL 40454eb, flow 6bff4ae
     - clock tree
     - -169.1
     - -3.15
     - +16.7 ps at SS, -1.4 ps at FF
     - not run
     - not run
     - 88,690 cells after the tree
     - top-clock-tree-trial.rst
   * - Top tree, second trial on early slice views
     - RTL 61a1b38 (3 threads)
     - clock tree
     - -103.1
     - -12.22
     - +25.0 ps at SS, -1.6 ps at FF
     - not run
     - not run
     - 88,113 cells after the tree
     - top-clock-tree-trial.rst
   * - Slice route, ECO skipped, first full sign-off run
     - 1f130cf
     - GDS, signoff run --record
     - -23.2
     - -0.30
     - -31.7 ps at SS, -46.3 ps at FF
     - 0
     - 0 router markers (pass 22); sign-off drc and lvs pass
     - die 32,090; cells 13,264; 61.53% utilisation
     - slice-signoff.rst
   * - Top placement and tree on the routed slice views
     - 1f130cf
     - clock tree; global route unfinished
     - -98.2 (tree); -15.2 placed
     - -18.87
     - +25.5 ps at SS, +1.2 ps at FF
     - not run
     - not run
     - 88,780 cells after the tree
     - top-route.rst
   * - Slice ECO (leaf split, repair, full reroute), second full sign-off run
     - 878afba, RTL 1f130cf
     - GDS, signoff run --record
     - -100.6
     - -3.16
     - +0.4 ps at SS, -24.8 ps at FF
     - 0
     - 0 router markers (pass 32); sign-off drc and lvs pass
     - die 32,090; cells 13,497; 62.27% utilisation
     - slice-eco.rst
   * - Top on the merged slice abstract, east pins one track in four
     - 7a39d54 and 7e5810d, RTL 1f130cf
     - global route; detailed route stopped in its first pass
     - -81.9 (tree); -405.0 (global route, after repair_design)
     - -214.8
     - -7.0 ps at SS, -3.8 ps at FF
     - 11,192
     - 1,979 markers at 20% of the first pass
     - 88,918 cells after the tree
     - top-route.rst
   * - Top, east pins one track in eight, merge region over the spine's height
     - c0d6a79, RTL 1f130cf
     - global route
     - -168.3 (tree); -256.2 (global route, after repair_design)
     - -147.0
     - -20.8 ps at SS, -51.9 ps at FF
     - 5,653
     - not run
     - 87,476 cells after the tree
     - top-route.rst
   * - Slice trial: port registers beside their pins, rails to 0.5 um of the SRAMs
     - 1d05aac and 412bdc0 (settings_ports.tcl), RTL 1f130cf
     - global route (stopped)
     - -6.5 (tree); -630.8 (global route, before repair)
     -
     - -109.1 ps at SS after the tree
     - 960
     - not run
     - 2,254 port cells in 59 rows
     - slice-port-trial.rst
   * - Top detailed route (four passes), finish, first full sign-off run
     - 1d05aac, RTL 1f130cf
     - GDS; sign-off run stopped in its drc (191 of 612 windows)
     - -373.5
     - -235.1
     - -42.0 ps at SS, -65.7 ps at FF
     - 5,653
     - 16,046 router markers after pass 3
     - 69,288 cells, 48.8% of the core
     - top-route.rst
   * - Workload throughput
     - 66f4505
     - RTL bench
     - 542.8 Gb/s
     -
     -
     -
     -
     -
     - bench-throughput.rst
   * - Mutants, top and slice
     - 91c9b4b, then c39e490
     - RTL bench
     -
     -
     -
     -
     -
     -
     - mutants-yosys.rst
   * - Top synthesis, u_intmod register names and slice output masks
     - 3939467, bc17ec3
     - synthesis
     -
     -
     -
     -
     -
     - 38,193 cells before, 37,317 after
     - top-rtl-names.rst
   * - Top placement trials: density 0.35, east band cap, SRAM channels 28 um
     - flow 9d56c34 with each change, RTL 1f130cf
     - detailed placement, trial global route
     - +3.1 (v3)
     - 0.0
     - not run
     - 2,275 to 282 (trial route, no tree)
     - not run
     -
     - top-placement-density.rst
   * - Top synthesis with ABC's delay script
     - cf7ebf5
     - detailed placement
     - -2.1 (-76.9 with the other script)
     - -0.003 (-24.3)
     - not run
     - not run
     - not run
     - cells 61,430 with 18,770 taps; cell area 12,696.4
     - top-placement-density.rst
   * - Slice rebuilt from clean, full sign-off run
     - 9d56c34 (RTL 1f130cf)
     - GDS, views, sign-off (FAIL: routing, lvs; open: slack, electrical, ir)
     - -76.2
     - -0.855
     - -38.4 at FF
     - none
     - 113 router markers, 16 shorts
     - cells 13,473.5; macros 5,969.0; 70,283 cells
     - slice-rebuild.rst
   * - Top rebuilt on the final slice views, routed, sign-off by groups
     - flow cf7ebf5, RTL a96a712
     - GDS (no ECO round); sign-off groups without drc
     - -251.5
     - -61.1
     - -46.3 at FF
     - 3,204
     - none after pass 13
     - cells 13,709.9; 69,692 cells
     - top-rebuild.rst
   * - Top RTL: descriptor entries, order matrix, time copies
     - a339ac2 against e7f06ce
     - detailed placement
     - -1.1 (-12.0)
     - -0.001 (-0.012)
     - not run
     - not run
     - not run
     - cells 59,769 (61,177); cell area 12,423.1 (12,620.0)
     - top-rtl-depth.rst
   * - Top power grid: M8 at 5.12 um, macros alone drawing
     - 76720e4
     - power grid stage
     -
     -
     -
     -
     -
     - drop at the slices' nodes 21.8 -> 15.0 mV
     - top-power-grid.rst
   * - Slice: scripted patch of the in_data window
     - e7f06ce
     - ECO database, stopped after 12 router passes
     -
     -
     -
     -
     - 25,511 router violations, not converging
     -
     - slice-patch.rst
   * - Top rebuilt from its floorplan, two ECO rounds, sign-off by groups
     - flow 76720e4 and 08a2763, RTL bc17ec3
     - GDS; sign-off groups without drc
     - -157.6
     - -6.7
     - -33.2 at FF
     - none
     - none after both ECO routes; lvs 4 shorts from the slice
     - cells 13,775.8; 71,008 cells
     - top-rebuild-2.rst
   * - Slice rebuilt with an input hold budget, two ECO rounds, full sign-off run
     - 8293c30, ECO rounds 54cf7a7 and f177fbc
     - GDS, views, sign-off (OPEN: slack, electrical, ir; nothing fails)
     - -3.5
     - -0.009
     - +1.3 at FF
     - none
     - none; drc, lvs and routing pass
     - cells 13,607.5; macros 5,969.0; 69,099 cells
     - slice-rebuild-3.rst
   * - Top rebuilt on RTL 8293c30, stopped in detailed routing
     - 8293c30 to 52ae989
     - detailed route, stopped after 11 passes
     - -98.9 (global route)
     - -8.8
     - -23.6 at FF (global route)
     - none
     - 1,303 router violations when stopped
     - 59,955 cells placed
     - top-rebuild-3.rst
   * - Top trial, descriptor entries out of the merge box, west entry gates lagged
     - RTL 8293c30, flow of the commit that adds this row
     - global route (repair stopped)
     - -90.3 and -71.0 (tree); -159.7 and -131.2 (global route, before repair)
     - -0.71 and -0.88 (tree)
     - not read
     - not read
     - not run
     - 948 named instances out of the box
     - top-merge-entries-trial.rst
   * - Top, third top's detailed route run again on the slice's final views
     - 8293c30, flow 19e1041
     - detailed route, stopped after 19 passes
     - -98.9 (global route)
     - -8.8
     - -23.6 at FF (global route)
     - none
     - 852 router violations when stopped; 3,000 of 4,474 markers at the east handshake block after 3 passes
     - 59,955 cells placed
     - top-rebuild-3.rst
   * - Top rebuilt with the handshake block spread (and a trial with tx_tready's cone left to the placer)
     - 8293c30, flow 7a0ca3f and 6a8771b
     - detailed route (clean); ECO
     - -142.5 (global route), -105.8 (routed, extracted), -46.0 (after the ECO, extracted); -181.6 for the trial
     - -11.8 (global route); -23.4 for the trial
     - -42.5 at SS, -35.6 at FF (routed); +5.8 at SS, +1.0 at FF (after the ECO)
     - none
     - no router marker after 15 passes (16 for the trial) and after the ECO route
     - 2,483,432 um of wire
     - top-rebuild-4.rst
   * - Fourth top, full sign-off run
     - 145da8f
     - sign-off (SIGNOFF FAIL, 20 checks pass)
     - -46.0 (SS)
     - -0.83
     - +4.4 (worst corner)
     - none
     - 4 rules beyond the stock ones, at the grid's M5-to-M8 stacks
     - 301,809 die, 13,736 cells
     - top-rebuild-4.rst
   * - Fifth top: the fourth top's routed database with the constant outputs tied at their pins and slew repaired after the port buffers
     - 4488d7b
     - ECO, finish, GDS; sign-off started and cut off
     - -44.4 (after the ECO, extracted)
     - -0.87 (sign-off console)
     - +12.7 at SS, +4.3 at FF (after the ECO, extracted)
     - none
     - not read
     - 4 pins over the slew limit at SS (sign-off console)
     - top-eco-ties.rst
   * - Slice rebuilt from a clean tree, both ECO rounds in the ECO stage; full sign-off run
     - 8293c30, flow b140fc2
     - sign-off (SIGNOFF FAIL on the slack row only; electrical and ir open)
     - +2.6 (SS)
     - 0.0
     - +9.0 at FF
     - none
     - none beyond the stock rules
     - 62.52% utilisation, 80 pins over the slew limit at SS, drop 0.553/0.593%
     - clean-rebuild.rst
   * - Slice trial: trunk nets routed again on M5 and M6
     - 8293c30, flow b140fc2
     - detailed route of the trunk nets on a copy
     - not read
     - not read
     - not read
     - none
     - 0 router violations
     - 644 to 646 trunk nets off their layers, longest run 87.7 to 4.1 um
     - slice-trunk-trial.rst
   * - Sixth top: clean rebuild with the straight stack landings, credit flops toward their slice pins, port registers evened out at the tree and the ECO's tie cells; sign-off's slack, clocks and electrical checks only
     - 8293c30, flow 0007003
     - ECO, finish, GDS; three sign-off checks
     - -41.4 (SS, sign-off)
     - -0.33
     - -24.1 at FF (one scan input)
     - none
     - not run
     - 7 pins over the slew limit at SS; 2,459,695 um of wire
     - clean-rebuild.rst
   * - Slice rebuilt on RTL b3117e6 (lookup way choice, reset), views with OCV in their check arcs; full sign-off run
     - b3117e6, flow c3709eb
     - sign-off (SIGNOFF FAIL: slack; electrical and ir open)
     - -49.3 (SS)
     - -0.22
     - +7.6 at FF
     - none
     - none beyond the stock rules
     - 70,018 cells, 62.8%; 79 pins over the slew limit at SS; drop 0.551/0.542%
     - lookup-reset-rebuild.rst
   * - Slice trial: third ECO round, routing only its changes
     - b3117e6, flow c3709eb
     - ECO route on the finished slice's ECO database, dropped
     - -38.5 (SS)
     - not read
     - +7.6 at FF
     - none
     - 182 router markers
     - 5 cells resized, 6 pin swaps
     - lookup-reset-rebuild.rst
   * - Top rebuilt on RTL b3117e6 and the slice's new views
     - b3117e6, flow c3709eb
     - detailed route stopped at pass 12 (932 violations)
     - -253.0 (SS, global route)
     - -4.71
     - -11.2 at FF (global route)
     - none
     - not run
     - 38,249 cells synthesised
     - lookup-reset-rebuild.rst
   * - Top trial: clock gates lagged at the tree
     - b3117e6, flow c3709eb
     - global route on a copy
     - -80.4 (SS, global route)
     - -6.45
     - -10.3 at FF, -12.4 at SS
     - none
     - not run
     - 13 gates, 25 lag buffers
     - lookup-reset-rebuild.rst
   * - Slice rebuilt on RTL ab3f98d (held open, flush wait), scan flops resizable; one ECO round with a full reroute
     - ab3f98d, flow c5da2d9
     - sign-off (SIGNOFF OPEN: ir, slack and electrical)
     - -115.5 (SS, ECO extraction)
     - -8.57
     - -5.1 at FF (one endpoint)
     - none
     - none beyond the stock rules
     - 69,934 cells, 62.68%; routed before the ECO -32.4 ps (TNS -0.58 ns), hold -18.4 ps at FF
     - held-open-rebuild.rst
   * - Slice trials: second full-reroute ECO round; guided reroute
     - ab3f98d, flow 516ba9f
     - ECO on copies, not kept
     - -138.9; -760.5 (SS, extracted)
     - not read
     - -1.8; -100.8 at FF
     - none
     - no router marker
     - guided mode taken out again (c5da2d9)
     - held-open-rebuild.rst
   * - Top trials: west cones' control flops in place, data enables, gated groups of descriptor entries
     - b3117e6 to 9d5cf5c, flow 0f6d9be
     - tree and global route on copies of the placed top
     - -92.5 (SS, global route, 9d5cf5c)
     - -12.76
     - -40.1 at FF (global route)
     - none
     - not run
     - seven trials, table in the record
     - held-open-rebuild.rst
   * - Slice rebuilt on the reordering descriptor queue, full sign-off
     - 1518962, flow dcdf17a
     - ECO with a full reroute, sign-off
     - -25.5 (SS, sign-off)
     - -0.28
     - met (sign-off)
     - none
     - drc passes
     - 70,781 cells, 62.70%; routed before the ECO +20.5 ps, hold -35.7 ps at FF; clocks fail (port-register spread 52.7 ps)
     - descriptor-order-rebuild.rst
   * - Slice trials: incremental ECO reroute, second rounds, port registers by the pins
     - 1518962, flow dcdf17a and working tree
     - ECO and global route on copies, not kept
     - not read
     - not read
     - not read
     - overflow at the pins (port rows)
     - 2,394 markers (incremental)
     - second rounds stopped (RSZ-0074, signal 11)
     - descriptor-order-rebuild.rst
   * - Top on the new slice, gate lag on the descriptor entries
     - 1518962, flow 27289bc
     - tree and global route before repair
     - -143.4 (SS, tree); -200.9 (global route before repair)
     - -7.19; -137.7
     - +5.5 at FF (tree)
     - not read
     - not run
     - stopped before repair; gate lag alone read -22.2 on the earlier views
     - descriptor-order-rebuild.rst
   * - Slice ECO along the routed guides
     - 26e0e3e, flow f465de8
     - ECO, dropped
     - -175.0 (SS)
     - not read
     - -16.4 at FF
     - none
     - none (router)
     - 28 new nets on detours of three to four times their length
     - credit-wait-rebuild.rst
   * - Top trial on the slice's early views
     - 26e0e3e, flow fa929b1
     - tree and global route on a copy
     - -39.5 (SS, tree); -147.0 (global route, no setup repair at that stage)
     - -1.07; -130.9
     - +6.3 at FF (tree); -28.9 at FF (global route)
     - 31
     - not run
     - views from the slice's tree stage
     - credit-wait-rebuild.rst
   * - Slice rebuilt on RTL 26e0e3e, one ECO round with a full reroute; full sign-off run
     - 26e0e3e, flow fa929b1
     - GDS, views, sign-off (23 pass; FAIL only on the ir and clocks rows, since removed; open: slack, electrical)
     - +3.9 (SS)
     - 0.0
     - -22.0 at FF (16 endpoints in one descriptor entry)
     - none
     - drc passes
     - 69,071 cells, 62.25%; 5 slew pins at SS; drop 0.37/0.38%
     - credit-wait-rebuild.rst
