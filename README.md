# Tyrannulet-RSC

Tyrannulet-RSC is the receive segment coalescing engine for one 400 Gb/s port
of a SmartNIC. It takes parsed packets on a 512-bit AXI4-Stream, merges
in-order TCP segments of one flow into one host buffer, and passes payload and
descriptors to the host DMA write engine. It is built in ASAP7 for 943 ps at
SS and signed off at two levels: a slice (`rsc_slice`), hardened once and
placed four times, and the top (`rsc_top`).

<img src="runs/rsc_slice_routed.png" alt="rsc_slice routed after its ECO" width="640">

The slice rebuilt with the input hold budget, after its two ECO rounds: M4
to M7 and the macro outlines, the way SRAMs along the west half and the
logic to the east. The top's placement is in runs/rsc_top_placed.png and its routed
layout in runs/rsc_top_routed.png.

## Status

The design is not signed off, and the RTL is not frozen. The whole RTL at
full size (WAYS = 4, 24 SRAMs), the specification, the reference and Murphi
models, the self-checking testbench, constraints by mode, and the flow of
both levels to GDS are in place.

The slice was rebuilt from synthesis on RTL 8293c30 and run through
sign-off in full (runs/slice-rebuild-3.rst). Its inputs now keep 80 ps for
hold from their launching top register (specification, 3.7), which took
the 2,700 hold buffers away from the in_data pins, and the ECO repairs slew
where it is missed and runs two rounds, keeping the untouched clock nets'
wires. The run ends SIGNOFF OPEN with nothing failing: 24 checks pass,
among them routing, lvs, drc, rtl, equiv, gatesim (24 of 24), clocks and
mutants, hold passes at every corner (+1.3 ps at FF), and three stay open.
Setup misses by 3.5 ps at SS on 5 endpoints, 73 pins are over the slew
limit at SS, and static IR drop is 0.588% on VDD and 0.600% on VSS against
0.5%, at the port buffers by the in_data pins and at clock buffers at row
ends beside the SRAMs, which a floorplan and grid change must cure.

The latest routed top is still the second rebuild on RTL bc17ec3
(runs/top-rebuild-2.rst): setup -157.6 ps at SS, hold -33.2 ps at FF, and
sign-off by groups passing size, structure, equiv, rtl, crossings, gatesim,
power, ir, constrained, sdc, exceptions, parasitics, corners, grid and
macros, with slack, clocks and electrical open, placement failing on 334
cells in rows without a tap, routing on two grid stacks at slice corners
and lvs on the old slice's in_data shorts. The floorplan, grid and tree
fixes for those three faults and the new RTL were built into a third top
(runs/top-rebuild-3.rst), which reached -98.9 ps at SS after its
global-route stage (-220.0 ps on the second rebuild). Its detailed route
did not converge: run on the slice's final views it was stopped after 19
passes at 852 violations, the later passes on one core and up to 33
minutes each. The router's markers after three passes lie two thirds in
one place, the block of 126 handshake control flops that the placement
stage packs beside the east port registers at the four east handshake
pins (y = 224 um). The same synthesis placed with that block at a third
of its density routed clean in 15 passes and 58 minutes
(runs/top-rebuild-4.rst): -142.5 ps after its global-route stage and
-105.8 ps (hold -42.5 ps at SS) on its own extraction before the ECO,
and -46.0 ps setup with hold met at both corners (+5.8 ps at SS, +1.0 ps
at FF) on the extraction after its ECO round, with no router marker; its
finish, GDS and sign-off have not run. The
top's drc has never been run (about three hours on this die), so the top
has no whole sign-off run, and its figures stand in `signoff/pending`.

The ECO can lag a clock gate whose enable misses setup, as far as its
registers' paths out allow (on the third top's global-route database the
worst descriptor-entry gate enable went from -89.5 to -24.0 ps on
placement estimates). On the routed fourth top it lagged 16 gates and the
setup repair after it stopped with GRT-0703, as it had after a port
buffer, so the step is off until its buffers are placed and routed ahead
of the repair. A
trial that took the descriptor merge's per-slice entries out of the
merge's placement box was better after the tree and worse after the
global route, so the entries stay in the box
(runs/top-merge-entries-trial.rst).

The RTL changed twice since the second top: the descriptor merge keeps two
entries per slice written from the pins (runs/top-rtl-depth.rst), and the
slice's desc_credit pin only selects between two send_ok values worked out
a cycle early (8293c30; the same registers and outputs by Yosys
`equiv_induct`). The bench, coverage and mutants pass on it.

## Targets and results

Figures are from the runs listed in `runs/index.rst`, on the commits named
there. The slice's figures come from its rebuild on RTL 8293c30 with ECO
rounds of commits 54cf7a7 and f177fbc and its full sign-off run
(runs/slice-rebuild-3.rst); flat timing, the reset simulation of the
netlists and the clock figures across both levels still come from the
previous slice with the second rebuilt top. The top's come from its second
rebuild (flow 76720e4 with the ECO of 08a2763, RTL bc17ec3, the slice's
final views), from sign-off runs of single groups on that database, and
from the project's scripts on it (runs/top-rebuild-2.rst). The bench
figures are on RTL 2e43dc8.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, workload | at least 542.5 Gb/s | 542.8 Gb/s (542.9 on seeds 2 to 10) | bench workload | met |
| Throughput, one flow of two-beat segments; long packets from one slice | one beat a cycle | 542.9 and 542.9 Gb/s | bench single_flow, long | met |
| Placed timing, slice, SS, 943 ps | WNS no worse than -47 ps | -1.5 ps (TNS -2.2 ps) | placement.rst | met |
| Placed timing, top, SS, 943 ps | WNS no worse than -47 ps | -1.1 ps on RTL a339ac2; -12.0 ps on RTL bc17ec3 with the outer channels empty (-2.1 ps before them) | top-rtl-depth.rst, top-rebuild-2.rst | met |
| Slice utilisation | at least 56% | 62.58% of the slice by the plan's definition, (13,607.5 cells + 104.1 taps + 5,969.0 macros) / 31,450.0 um2 (`make -f scripts/checks.mk utilisation STAGE=final`) | slice-rebuild-3.rst | met |
| Outline | 3:2, channels at most 12 um | 671.880 x 447.920 um, channels 10 um | placement.rst | met; spine sparse |
| SLVT share | at most 25% per level | slice 10.60% of 69,099 cells, top 9.49% of 71,008 cells (`make -f scripts/checks.mk vt_mix LEVEL=... STAGE=final`) | slice-rebuild-3.rst, top-rebuild-2.rst | met |
| Cells | about 24,000 per slice, 111,000 placed | slice 69,099 with 3,570 taps (57,512 synthesised, ceiling 72,000); top 71,008 routed with 17,854 taps (38,949 synthesised on RTL bc17ec3) | slice-rebuild-3.rst, top-rebuild-2.rst | above the estimate |
| Mutants | 85% of 30, 70% of 20 in control | top 30/30 and 20/20 (commit 263a66b); the slice's mutants check passes in its full run on RTL 8293c30 | mutants-yosys.rst, slice-rebuild-3.rst | met |
| Coverage | 90% of lines and branches | passes at both levels | `make test` | met |
| Clock skew, insertion delay | 100 ps, 600 ps | slice: 86.5 ps spread, 500.2 ps insertion at SS; top: 154.0 ps spread, 794.4 ps insertion at SS (its registers); flat across the previous slice and the second top (`make -f scripts/checks.mk flat_timing`): 387.3 ps skew and 853.0 ps insertion at SS, 231.5 and 524.9 ps at FF | slice-rebuild-3.rst, top-rebuild-2.rst | open |
| Routing | no router marker, reserved tracks free | slice: no marker, sign-off's routing check passes; top: no global-route overflow, no marker after either ECO route, but sign-off's routing check finds 2 shorts of VDD stacks with the M6 obstructions of slices 2 and 3 at their corners (fixed in the grid stage); the fourth top, on RTL 8293c30 with that grid, routed with no router marker in 15 passes and has not been through sign-off | slice-rebuild-3.rst, top-rebuild-2.rst, top-rebuild-4.rst | open |
| Hold at FF, IR drop, DRC, LVS, conformance | per the limits | slice: drc and lvs pass; setup -3.5 ps at SS, hold +1.3 ps at FF; 73 pins over the slew limit at SS; IR drop 0.588% on VDD and 0.600% on VSS against 0.5%; conformance fails on 647 clock trunk nets with M3 and M4 segments, reserved tracks and padding clean; top: setup -157.6 ps at SS, hold -33.2 ps at FF, 916 pins over the slew limit at SS, IR drop 2.15% on VDD and 2.03% on VSS at 270.7 mW (passes, an estimate since the SRAMs' power is), lvs the old slice's 4 in_data shorts (one in each slice) and one n-well without a tap, 334 cells in rows without a tap, conformance 463 trunk nets, reserved tracks and padding clean, drc not run | slice-rebuild-3.rst, top-rebuild-2.rst | open |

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
| `make test` | The test command, run by CI: lint, reference-model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through detailed placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections), `signoff run --early` on both levels, the floorplan check, the four-state reset simulation, the scan shift simulation of the placed slice, the tree stage's scan relink run again on the slice's global placement (every logic input must keep its source), and the planted bad case of every project check that needs no routing |
| `make bench` | The testbench's runs, outside sign-off |
| `make model` | Both Murphi models and their failing variants (outside CI) |
| `make place` | Both levels through detailed placement, with reports and pictures |
| `make signoff` | Both levels to GDS, the full sign-off run of each, and the project's checks on the final databases (utilisation, Vt mix, conformance, flat timing, reset and scan shift simulations) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, parasitics and constraints of both levels in `build/handoff/` |

The project's own checks are in `scripts/` (`make -f scripts/checks.mk` and
`make -f scripts/scan_sim.mk`); each prints one line with its name and PASS or
FAIL, and each has a planted bad case in `tests/cases/` that must fail.

`make test` took 37 minutes on this machine from a clean checkout with an
empty HOME (commit 32905c1), with other runs sharing the cores.