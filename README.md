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

The top was rebuilt from its floorplan on the slice's final views
(runs/top-rebuild-2.rst, flow 76720e4 to 08a2763, RTL bc17ec3): no cells
in the outer channels, M8 at half the M9 pitch (runs/top-power-grid.rst),
clock gates balanced in the tree stage, and two ECO rounds on the routed
database. Its global route had no overflow (3,204 on the previous top),
its detailed route and second ECO route ended with no router marker, and
setup is -157.6 ps at SS after the finish stage (-251.5 ps before), with
hold -33.2 ps at FF at one moderation SRAM's write data. Sign-off run by
groups on it passes size, structure, equiv, rtl, crossings, gatesim, power,
constrained, sdc, exceptions, parasitics, corners, grid and macros; slack,
clocks (one port register 55.7 ps against 47.2) and electrical (916 pins
over the slew limit at SS) stay open; placement fails on 334 cells in rows
without a tap at the middle channel's ends, which the floorplan now fixes
for the next build; routing finds two VDD via stacks of the new M8 straps
touching the M6 obstructions of slices 2 and 3 at their corners (the grid
stage now drops such stacks, not yet routed); lvs finds
the slice's own 4 in_data shorts, once in
each slice, and one n-well without a tap. Sign-off found two faults of the
flow on this build, both mended: SRAM clock chains hung on gated nets, and
bare rows. The top's drc has not been run (about three hours on this die),
so the top has no whole sign-off run, and its figures stand in
`signoff/pending`. The project's scan shift simulation passes on all 33
chains, the reset simulation of both final netlists passes, and flat timing
across both levels reads -199.5 ps of setup at SS and -38.5 ps of hold at
FF.

The RTL changed after that build (runs/top-rtl-depth.rst, commits 024b699
to 2e43dc8): the descriptor merge keeps two entries per slice written from
the pins, with registered head flags and order, and each moderation bank
reads a local copy of the time count. Cycle behaviour at every port and
slice pin is unchanged, the bench, coverage and mutants pass on it, and the
placed top improved from -12.0 to -1.1 ps with ideal clocks; the layout
has not yet been built on it.

## Targets and results

Figures are from the runs listed in `runs/index.rst`, on the commits named
there. The slice's figures come from its clean rebuild and full sign-off
run on commit 9d56c34 (RTL 1f130cf). The top's come from its second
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
| Slice utilisation | at least 56% | 62.19% of the rebuilt slice by the plan's definition, (13,473.5 cells + 104.1 taps + 5,969.0 macros) / 31,428.8 um2 (`make -f scripts/checks.mk utilisation STAGE=final`) | slice-rebuild.rst | met |
| Outline | 3:2, channels at most 12 um | 671.880 x 447.920 um, channels 10 um | placement.rst | met; spine sparse |
| SLVT share | at most 25% per level | slice 10.77% of 70,283 cells, top 9.49% of 71,008 cells (`make -f scripts/checks.mk vt_mix LEVEL=... STAGE=final`) | slice-rebuild.rst, top-rebuild-2.rst | met |
| Cells | about 24,000 per slice, 111,000 placed | slice 70,283 with 3,570 taps (57,405 synthesised, ceiling 72,000); top 71,008 routed with 17,854 taps (38,949 synthesised on RTL bc17ec3, 38,039 on a339ac2) | slice-rebuild.rst, top-rebuild-2.rst | above the estimate |
| Mutants | 85% of 30, 70% of 20 in control | top 30/30 and 20/20, slice 30/30 and 17/20 (commit 263a66b); both pass again on RTL 1f130cf, the slice in its second full run | mutants-yosys.rst, slice-eco.rst | met |
| Coverage | 90% of lines and branches | passes at both levels | `make test` | met |
| Clock skew, insertion delay | 100 ps, 600 ps | rebuilt slice: 119.2 ps spread, 551.4 ps insertion at SS; top: 154.0 ps spread, 794.4 ps insertion at SS (its registers); flat across both levels (`make -f scripts/checks.mk flat_timing`): 387.3 ps skew and 853.0 ps insertion at SS, 231.5 and 524.9 ps at FF | slice-rebuild.rst, top-rebuild-2.rst | open |
| Routing | no router marker, reserved tracks free | rebuilt slice: 113 markers after the ECO's reroute, in one patch by the in_data pins (a scripted patch did not converge, slice-patch.rst); top: no global-route overflow, no marker after either ECO route, but sign-off's routing check finds 2 shorts of VDD stacks with the M6 obstructions of slices 2 and 3 at their corners (the new M8 straps at y 10.29 um) | slice-rebuild.rst, top-rebuild-2.rst | open |
| Hold at FF, IR drop, DRC, LVS, conformance | per the limits | rebuilt slice: drc passes, lvs 16 shorts; setup -76.2 ps at SS, hold -38.4 ps at FF; 247 pins over the slew limit at SS; IR drop 0.552% on VDD against 0.5%; conformance fails on 612 clock trunk nets with M2 to M4 segments, reserved tracks and padding clean; top: setup -157.6 ps at SS, hold -33.2 ps at FF, 916 pins over the slew limit at SS, IR drop 2.15% on VDD and 2.03% on VSS at 270.7 mW (passes, an estimate since the SRAMs' power is), lvs the slice's 4 in_data shorts (one in each slice) and one n-well without a tap, 334 cells in rows without a tap, conformance 463 trunk nets, reserved tracks and padding clean, drc not run | slice-rebuild.rst, top-rebuild-2.rst | open |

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