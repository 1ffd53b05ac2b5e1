# Tyrannulet-RSC

Tyrannulet-RSC is the receive segment coalescing engine for one 400 Gb/s port
of a SmartNIC. It takes parsed packets on a 512-bit AXI4-Stream, merges
in-order TCP segments of one flow into one host buffer, and passes payload and
descriptors to the host DMA write engine. It is built in ASAP7 for 943 ps at
SS and signed off at two levels: a slice (`rsc_slice`), hardened once and
placed four times, and the top (`rsc_top`).

<img src="runs/rsc_slice_routed.png" alt="rsc_slice routed after its ECO" width="640">

The slice rebuilt from clean, after its ECO and full reroute: M4 to M7 and
the macro outlines, the way SRAMs along the west half and the logic to the
east. The top's placement is in runs/rsc_top_placed.png and its routed
layout in runs/rsc_top_routed.png.

## Status

The design is not signed off, and the RTL is not frozen. The whole RTL at
full size (WAYS = 4, 24 SRAMs), the specification, the reference and Murphi
models, the self-checking testbench, constraints by mode, and the flow of
both levels to GDS are in place.

The slice was rebuilt from a clean checkout through GDS and its views and
run through sign-off in full (runs/slice-rebuild.rst, commit 9d56c34 with
RTL 1f130cf). 22 checks pass, among them drc, rtl, equiv, gatesim,
crossings, structure, clocks, power (47.39 mW), coverage and mutants. The
run fails on routing and lvs, because the ECO's full reroute left 113
router markers and 16 shorts in one 5 x 10 um patch by the in_data pins.
Setup is -76.2 ps at SS and hold -38.4 ps at FF, 247 pins are over the
slew limit at SS, and static IR drop is 0.552% against 0.5%. The rebuild
repeats the same build made on another machine to the last figure, but not
the older record in runs/slice-eco.rst, whose database was built in stages
from several flow commits.

The top was rebuilt on the slice's final views with the RTL that keeps the
interrupt moderator's register names and masks the slices' constant
outputs, with ABC's delay script in synthesis, and with a new placement:
target density 0.35, a density cap beside the east pins and 28 um channels
between the moderation SRAMs (runs/top-placement-density.rst). Its global
route had 3,204 overflows against 5,653 on the first routed top, and its
detailed route ended clean after pass 13 (no router marker, against 16,046
before). Setup is -251.5 ps at SS after the finish stage, with no ECO
round; hold is -55.7 ps at SS and -46.3 ps at FF. Sign-off checks run on
it by groups pass routing, rtl, crossings, equiv, structure, size, gatesim, power,
constrained, sdc, exceptions, placement, grid, macros, parasitics and
corners; lvs finds 4 shorts (374 before), static IR drop is 3.11% on VDD
against 2.5% at 269.6 mW, and slack, clocks and electrical stay open. The project's scan shift simulation passes on every chain of
both final databases (8 in the slice, 33 at the top). The remaining
overflow lay over the east slices, from repair buffers of the south pins'
nets in the outer channels; the floorplan now keeps those channels empty,
and a trial global route of the placed top then reads no overflow (commit
b9fa889), but the top has not been routed again on it. The top's drc was
not run (its deck needs about three hours on this die), so the top has no
whole sign-off run, and its figures stand in `signoff/pending`.

## Targets and results

Figures are from the runs listed in `runs/index.rst`, on the commits named
there. The slice's figures come from its clean rebuild and full sign-off
run on commit 9d56c34 (RTL 1f130cf). The top's come from its rebuild on
flow commit cf7ebf5 (RTL a96a712, the slice's final views), routed and
finished without an ECO round, and from sign-off runs of single groups on
that database; the trial placements are on flow commit 9d56c34 with each
change. The bench figures are on RTL a96a712.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, workload | at least 542.5 Gb/s | 542.8 Gb/s (542.9 on seeds 2 to 10) | bench workload | met |
| Throughput, one flow of two-beat segments; long packets from one slice | one beat a cycle | 542.9 and 542.9 Gb/s | bench single_flow, long | met |
| Placed timing, slice, SS, 943 ps | WNS no worse than -47 ps | -1.5 ps (TNS -2.2 ps) | placement.rst | met |
| Placed timing, top, SS, 943 ps | WNS no worse than -47 ps | -2.1 ps (TNS -3.0 ps) on RTL a96a712 with ABC's delay script, -76.9 ps with the other script | top-placement-density.rst | met |
| Slice utilisation | at least 56% | 62.19% of the rebuilt slice by the plan's definition, (13,473.5 cells + 104.1 taps + 5,969.0 macros) / 31,428.8 um2 (`make -f scripts/checks.mk utilisation STAGE=final`) | slice-rebuild.rst | met |
| Outline | 3:2, channels at most 12 um | 671.880 x 447.920 um, channels 10 um | placement.rst | met; spine sparse |
| SLVT share | at most 25% per level | slice 10.77% of 70,283 cells, top 7.15% of 69,692 cells (`make -f scripts/checks.mk vt_mix LEVEL=... STAGE=final`) | slice-rebuild.rst, top-rebuild.rst | met |
| Cells | about 24,000 per slice, 111,000 placed | slice 70,283 with 3,570 taps (57,405 synthesised, ceiling 72,000); top 69,692 routed with 18,770 taps (38,949 synthesised) | slice-rebuild.rst, top-rebuild.rst | above the estimate |
| Mutants | 85% of 30, 70% of 20 in control | top 30/30 and 20/20, slice 30/30 and 17/20 (commit 263a66b); both pass again on RTL 1f130cf, the slice in its second full run | mutants-yosys.rst, slice-eco.rst | met |
| Coverage | 90% of lines and branches | passes at both levels | `make test` | met |
| Clock skew, insertion delay | 100 ps, 600 ps | rebuilt slice: 119.2 ps spread, 551.4 ps insertion at SS; rebuilt top: 181.5 ps spread, 830.1 ps insertion at SS (its registers, slices included through their views); flat across both levels not run on the rebuilds (first routed pair: 409.6 ps skew, 865.8 ps insertion at SS) | slice-rebuild.rst, top-rebuild.rst, top-route.rst | open |
| Routing | no router marker, reserved tracks free | rebuilt slice: 113 markers after the ECO's reroute, in one patch by the in_data pins; rebuilt top: none after pass 13, and sign-off's routing check passes (global route 3,204 overflows, none in a trial with the outer channels kept empty) | slice-rebuild.rst, top-rebuild.rst | slice open; top met |
| Hold at FF, IR drop, DRC, LVS, conformance | per the limits | rebuilt slice: drc passes, lvs 16 shorts; setup -76.2 ps at SS, hold -38.4 ps at FF; 247 pins over the slew limit at SS; IR drop 0.552% on VDD against 0.5%; conformance fails on 612 clock trunk nets with M2 to M4 segments, reserved tracks and padding clean; rebuilt top, no ECO round: setup -251.5 ps at SS, hold -56.7 ps at SS and -46.3 ps at FF, 1,025 pins over the slew limit at SS, conformance 451 trunk nets, reserved tracks and padding clean, IR drop 3.11% on VDD and 2.71% on VSS against 2.5%, lvs 4 shorts, drc not run | slice-rebuild.rst, top-rebuild.rst | open |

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