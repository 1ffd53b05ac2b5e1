# Tyrannulet-RSC

Tyrannulet-RSC is the receive segment coalescing engine for one 400 Gb/s port
of a SmartNIC. It takes parsed packets on a 512-bit AXI4-Stream, merges
in-order TCP segments of one flow into one host buffer, and passes payload and
descriptors to the host DMA write engine. It sustains one beat a cycle for
packets of two beats or more. One-beat packets are limited by the lookup
slots of their slices and the moderation banks of their queues
(specification, section 1). It is built in ASAP7 for 943 ps at SS and signed
off at two levels: a slice (`rsc_slice`), hardened once and placed four
times, and the top (`rsc_top`).

<img src="runs/rsc_slice_routed.png" alt="rsc_slice routed after its ECO" width="640">

The slice rebuilt with the input hold budget, after its two ECO rounds: M4
to M7 and the macro outlines, the way SRAMs along the west half and the
logic to the east. The top's placement is in runs/rsc_top_placed.png and the sixth
top's routed layout in runs/rsc_top_routed.png.

## Status

The design is not signed off. The RTL is frozen at commit 8293c30: the
sign-off runs of the slice and of the fourth top leave no miss that an RTL
change would cure. The whole RTL at full size (WAYS = 4, 24 SRAMs), the
specification, the reference and Murphi models, the self-checking
testbench, constraints by mode, and the flow of both levels to GDS and
hand-off views are in place.

The build machine was replaced, and both levels were built again from the
committed files alone (runs/clean-rebuild.rst). The slice's stages repeat
its earlier record to the digit up to the routed extraction, and its ECO
stage now runs both rounds by itself. Its full sign-off run (flow b140fc2)
ends SIGNOFF FAIL only because the slack row found nothing to hold: setup
(+2.6 ps at SS) and hold (+9.0 ps at FF) pass at every corner, 24 checks
pass, among them routing, lvs, drc, rtl, equiv, gatesim (24 of 24), clocks
and mutants, and two stay open. 80 pins are over the slew limit at SS, on
nets whose weak drivers the second round's full reroute left with longer
wire than the estimate on which the ECO repairs slew, and static IR drop is
0.553% on VDD and 0.593% on VSS against 0.5%, at clock buffers at row ends
beside the SRAMs and at the port buffers by the in_data pins, which a
floorplan and grid change must cure. The slack row is gone.

The top has been through a full sign-off run for the first time
(runs/top-rebuild-4.rst). The fourth top is the third top's synthesis on
RTL 8293c30 placed with the handshake control flops spread over bands
three times as long (the third top's detailed route had stalled at 852
violations there), routed clean in 15 passes, and taken through one ECO
round, a patch stage with nothing to do, the finish stage and GDS. Its run
(flow 145da8f, 67 minutes with drc) ends SIGNOFF FAIL with 20 checks
passing, among them placement, routing, lvs, grid, ir, power, equiv, rtl,
gatesim (24 of 24), crossings, exceptions and sdc. Setup misses by 46.0 ps
at SS (63 endpoints), hold is met at every corner (+4.4 ps), port-register
skew is 78.1 ps against 47.2 at u_ingress.rx_tready, 28 pins are over the
slew limit, and drc fails four rules, all at the power grid's single M5
to M8 stacks. The project's scripts on it: scan shift through all 33
chains and the reset simulation pass, the Vt mix passes (SLVT 7.59%), and
flat timing (-81.6 ps setup, -19.8 ps hold at SS, clk skew 386.0 ps) and
conformance (472 trunk nets below the trunk layers) fail.

The sixth top (runs/clean-rebuild.rst) was built from synthesis on the
rebuilt slice with the changes that the fourth top's run called for: the
grid stage draws each M5-to-M8 stack's landings as one straight rectangle
(8e80fe2), the descriptor credit flops stand a quarter of the way from the
east pins to their slice pins (3b2ac73), the tree stage brings the port
registers within 30 ps of their mean (b140fc2, u_ingress.rx_tready from
136 ps late to 4.8 ps), and the ECO ties the constant outputs at their pins
(4488d7b) and sizes without buffering in its setup repair (0007003), whose
rebuffering had stopped on RSZ-0074. It routed clean in 19 passes and
through its ECO. Its finish report reads setup -40.8 ps at SS on the tx_
buffer entry gates' enables, hold +4.8 ps at SS and -24.1 ps at FF on one
scan input, insertion 745.8 ps and spread 131.5 ps at SS. It has not been
through a full sign-off run. Sign-off's slack, clocks and electrical checks on
it read setup -41.4 ps at SS (39 endpoints, TNS -329 ps, against -46.0 ps
and 63 endpoints on the fourth top), one scan input 24.1 ps short of hold
at FF, 7 pins over the slew limit at SS (28 on the fourth top), and
port-register skew 54.6 ps at SS against 47.2 (78.1 on the fourth top); its
drc, the other checks and the project's scripts have not run on it.

The ECO can also lag a clock gate whose enable misses setup, or move a
clock pin to an earlier or later branch of the tree; both steps are off.
The lag's buffers stopped the setup repair after them (GRT-0703), and the
moved pins, as a second ECO round, met all but one endpoint on estimates
and then cost 12.6 ps of setup and 44 ps of hold at FF once their leaf
nets were routed again. A trial that took the descriptor merge's per-slice
entries out of the merge's placement box was better after the tree and
worse after the global route, so the entries stay in the box
(runs/top-merge-entries-trial.rst).

The RTL changed twice since the second top: the descriptor merge keeps two
entries per slice written from the pins (runs/top-rtl-depth.rst), and the
slice's desc_credit pin only selects between two send_ok values worked out
a cycle early (8293c30; the same registers and outputs by Yosys
`equiv_induct`). The bench, coverage and mutants pass on it, and it is the
frozen RTL.

## Targets and results

Figures are from the runs listed in `runs/index.rst`, on the commits named
there. The slice's figures come from its clean rebuild on RTL 8293c30 (flow
b140fc2) and its full sign-off run (runs/clean-rebuild.rst). The top's, and the flat timing, reset and
clock figures across both levels, come from the fourth top (flow 145da8f,
RTL 8293c30, the slice's final views), its full sign-off run and the
project's scripts on it (runs/top-rebuild-4.rst). The bench figures are on
RTL b3117e6 with the bench of commit eeaaa5d.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, workload | at least 542.5 Gb/s | 542.8 Gb/s (542.9 on seeds 2 to 10) | bench workload | met |
| Throughput, one flow of two-beat segments into one slice | at least 542.5 Gb/s | 542.8 Gb/s (9,998 beats in a window of 10,000 cycles) | bench single_flow | met |
| Throughput, long packets from one slice | at least 542.5 Gb/s | 542.9 Gb/s (9,000 beats in 9,000 cycles) | bench long | met |
| Throughput, one flow of 1,467- and 8,948-byte payloads into one slice | at least 542.5 Gb/s | 542.9 Gb/s for both (20,000 beats in 20,000 cycles) | bench long_flow | met |
| Segments of two flows whose hashes agree in bits 25:0 | a host buffer holds one flow's segments only; a collision costs at most an early flush | a segment of the second flow that matches the context's queue, sequence and acknowledge window is appended to it | tb/misses.txt, tag_append | missed |
| Placed timing, slice, SS, 943 ps | WNS no worse than -47 ps | -1.5 ps (TNS -2.2 ps) | placement.rst | met |
| Placed timing, top, SS, 943 ps | WNS no worse than -47 ps | -1.1 ps on RTL a339ac2; -12.0 ps on RTL bc17ec3 with the outer channels empty (-2.1 ps before them) | top-rtl-depth.rst, top-rebuild-2.rst | met |
| Slice utilisation | at least 56% | 62.52% of the slice by the plan's definition, (13,589.3 cells + 104.1 taps + 5,969.0 macros) / 31,450.0 um2 (`make -f scripts/checks.mk utilisation STAGE=final`) | clean-rebuild.rst | met |
| Outline | 3:2, channels at most 12 um | 671.880 x 447.920 um, channels 10 um | placement.rst | met; spine sparse |
| SLVT share | at most 25% per level | slice 10.64% of 68,857 cells, top 7.59% of 70,631 cells (`make -f scripts/checks.mk vt_mix LEVEL=... STAGE=final`) | clean-rebuild.rst, top-rebuild-4.rst | met |
| Cells | about 24,000 per slice, 111,000 placed | slice 68,857 with 3,570 taps (57,517 synthesised, ceiling 72,000); top 70,631 routed on the fourth top (38,039 synthesised on RTL 8293c30 in the clean rebuild) | clean-rebuild.rst, top-rebuild-4.rst | above the estimate |
| Mutants | 85% of 30, 70% of 20 in control | top 30/30 and 20/20 (commit 263a66b); the slice's mutants check passes in its full run on RTL 8293c30 | mutants-yosys.rst, slice-rebuild-3.rst | met |
| Coverage | 90% of lines and branches | passes at both levels | `make test` | met |
| Clock skew, insertion delay | 100 ps, 600 ps | slice: 59.1 ps spread, 494.3 ps insertion at SS (clean rebuild); sixth top's own registers: 131.5 ps spread, 745.8 ps insertion at SS; flat across the slice and the fourth top (`make -f scripts/checks.mk flat_timing`): 386.0 ps skew and 826.3 ps insertion at SS, 225.5 and 500.3 ps at FF; top port-register skew 78.1 ps at SS against 47.2 on the fourth top | clean-rebuild.rst, top-rebuild-4.rst | open |
| Routing | no router marker, reserved tracks free | slice: no marker, sign-off's routing check passes; top: the fourth top routed with no router marker in 15 passes and after its ECO route, and sign-off's routing check passes | slice-rebuild-3.rst, top-rebuild-4.rst | met |
| Hold at FF, IR drop, DRC, LVS, conformance | per the limits | slice (clean rebuild): drc and lvs pass; setup +2.6 ps at SS, hold +9.0 ps at FF; 80 pins over the slew limit at SS; IR drop 0.553% on VDD and 0.593% on VSS against 0.5%; conformance fails on 644 clock trunk nets with M2 to M4 segments, reserved tracks and padding clean; top (fourth): setup -46.0 ps at SS, hold met at every corner (+4.4 ps), 28 pins over the slew limit at SS, ir and power pass (266.6 mW, an estimate since the SRAMs' power is), lvs passes, drc fails V7.M7.EN.1, M6.S.1, M6.AUX.3 and M6.S.2 at the grid's M5-to-M8 stacks, conformance 472 trunk nets, reserved tracks and padding clean | clean-rebuild.rst, slice-trunk-trial.rst, top-rebuild-4.rst | open |

The cell counts are far above the plan's estimate because the estimate left
out the slice's queue storage (about 19,000 flip-flops in the input and output
queues); WAYS moves a slice by under 1%, so it stays at the planned 4
(specification, 3.4).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; field layouts in `rtl/rsc_pkg.sv` |
| `tb/` | Self-checking top-level testbench, its make fragment and run list; behavioural SRAM and clock-gate models in `tb/models/` |
| `model/` | Python reference model and its tests; Murphi models in `model/murphi/` |
| `doc/` | Specification, interface specification, interconnect, models, design review |
| `flow/` | Constraints, synthesis settings and the project's Tcl stages by level |
| `scripts/` | The project's own checks |
| `signoff/`, `design.json`, `designs/` | Sign-off configuration; the `*.limits.toml` files are the specification's locked limits |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/cases/` | Inputs written for tests, each naming its generator |

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator 5,
Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, KLayout, Python 3 with pytest, and
Rumur for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: lint, reference-model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, every run of the testbench's list and its listed misses, the slice flow through detailed placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections), `signoff run --early` on both levels, the floorplan check, the four-state reset simulation, the scan shift simulation of the placed slice, the tree stage's scan relink run again on the slice's global placement (every logic input must keep its source), and the planted bad case of every project check that needs no routing |
| `make bench` | The testbench's 15 runs in `tb/tests.txt`; sign-off's bench check takes the 12 that `design.json` lists, its most |
| `make bench-misses` | The runs in `tb/misses.txt`, each a requirement that the design misses; it fails when a listed run passes or gives no result |
| `make model` | Both Murphi models and their failing variants (outside CI) |
| `make place` | Both levels through detailed placement, with reports and pictures |
| `make signoff` | Both levels to GDS, the full sign-off run of each, and the project's checks on the final databases (utilisation, Vt mix, conformance, flat timing, reset and scan shift simulations) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, parasitics and constraints of both levels in `build/handoff/` |

The project's own checks are in `scripts/` (`make -f scripts/checks.mk` and
`make -f scripts/scan_sim.mk`); each prints one line with its name and PASS or
FAIL, and each has a planted bad case in `tests/cases/` that must fail.

`make test` took 37 minutes on this machine from a clean checkout with an
empty HOME (commit 32905c1), with other runs sharing the cores.