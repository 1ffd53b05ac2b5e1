# Tyrannulet-RSC

Tyrannulet-RSC is the receive segment coalescing engine for one 400 Gb/s port
of a SmartNIC. It takes parsed packets on a 512-bit AXI4-Stream, merges
in-order TCP segments of one flow into one host buffer, and passes payload and
descriptors to the host DMA write engine. It is built in ASAP7 for 943 ps at
SS and signed off at two levels: a slice (`rsc_slice`), hardened once and
placed four times, and the top (`rsc_top`).

<img src="runs/rsc_top_placed.png" alt="rsc_top after detailed placement" width="560">

The top after detailed placement on the routed slice's abstract: the four
slices with their routed obstructions in grey, the moderation SRAMs in the
spine, rx\_ on the west edge, and tx\_ and desc\_ on the east with the
merge's region beside them. The routed slice is in runs/rsc_slice_routed.png.

## Status

The design is not signed off, and the RTL is not frozen. The whole RTL at
full size (WAYS = 4, 24 SRAMs), the specification, the reference and Murphi
models, the self-checking testbench, constraints by mode, and the flow of
both levels through global routing are in place.

The slice is routed to GDS and has had its first full sign-off run
(runs/slice-signoff.rst, runs/signoff.csv): detailed routing ended with no
marker at pass 22, and drc, lvs, routing (reserved tracks free), grid,
macros, placement, crossings, parasitics, corners, sdc, constrained,
exceptions, bench, coverage and mutants pass. That run was on the routed
database with the ECO stage skipped; it misses setup by 23.2 ps at SS and
hold by 46.3 ps at FF, has 317 pins over the slew limit and 26 ports
without a buffer, and clock-pin slew at TT reaches 99.9 ps against 60 ps on
42 pins. Two nets that kept the names of scan ports made the written
netlist drive those ports twice, which failed structure, equiv, rtl,
gatesim, power and ir; the finish stage now renames such nets, and on the
renamed netlist structure, equiv, rtl, gatesim and power (46.7 mW) pass
(`signoff run --only`, each failing only on its then pending row), the
project's scan shift simulation passes on all 8 chains, and the static IR
drop reads 0.552% on VDD against 0.5%. The ECO stage (slew, hold, setup and port
buffers, then incremental routing) was run on the routed slice but stopped
in its detailed route on pins without access points (scan enables), so no
ECO database exists yet.

The top was placed and its tree built on the routed slice's views (setup
-98.2 ps at SS after repair, hold met at both corners; runs/top-route.rst).
Its global route was started but did not finish in this run: the slice's
abstract lists every routed shape as an obstruction (3.8 million
blockages at the top). The top is not routed, so it has no GDS and no
sign-off run. Every open item stands in `signoff/pending` with its figure.

## Targets and results

Figures are from the runs listed in `runs/index.rst`, on the commits named
there (the slice placed on RTL commit c2e494b with flow commit d347ecb; the
slice routed and signed off on commit 1f130cf, ECO stage skipped; the top
placed and its tree built on the routed slice views on commit 1f130cf; the
bench on that commit too).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, workload | at least 542.5 Gb/s | 542.8 Gb/s (542.9 on seeds 2 to 10) | bench workload | met |
| Throughput, one flow of two-beat segments; long packets from one slice | one beat a cycle | 542.9 and 542.9 Gb/s | bench single_flow, long | met |
| Placed timing, slice, SS, 943 ps | WNS no worse than -47 ps | -1.5 ps (TNS -2.2 ps) | placement.rst | met |
| Placed timing, top, SS, 943 ps | WNS no worse than -47 ps | -15.2 ps (TNS -280 ps) on RTL 1f130cf over the routed slice views; -5.6 ps on RTL 40454eb | top-route.rst, top-merge-region.rst | met |
| Slice utilisation | at least 56% | 61.53% routed by the plan's definition, (13,263.6 cells + 104.1 taps + 5,969.0 macros) / 31,428.8 um2 (`make -f scripts/checks.mk utilisation STAGE=final`, ECO stage skipped) | slice-signoff.rst | met |
| Outline | 3:2, channels at most 12 um | 671.880 x 447.920 um, channels 10 um | placement.rst | met; spine sparse |
| SLVT share | at most 25% per level | slice 11.21% of cells routed (`make -f scripts/checks.mk vt_mix STAGE=final`); top 7.0% placed | slice-signoff.rst, top-route.rst | slice met; top placed only |
| Cells | about 24,000 per slice, 111,000 placed | slice 67,504 routed with 3,570 taps (57,405 synthesised, ceiling 72,000); top 88,780 after its tree (38,193 synthesised) | slice-signoff.rst, top-route.rst | above the estimate |
| Mutants | 85% of 30, 70% of 20 in control | top 30/30 and 20/20, slice 30/30 and 17/20 (commit 263a66b); both pass again on commit 1f130cf | mutants-yosys.rst, slice-signoff.rst | met |
| Coverage | 90% of lines and branches | passes at both levels | `make test` | met |
| Clock skew, insertion delay | 100 ps, 600 ps | slice routed: 94.4 ps spread, 528.0 ps insertion at SS; top tree on the routed slice views: slice clock pins at 208.6 to 243.9 ps, top registers spread 153.1 ps, so slice registers come about 770 ps after the port; flat measurement not run | slice-signoff.rst, top-route.rst | open |
| Routing | no router marker, reserved tracks free | slice: no marker after pass 22; sign-off's routing check passes (reserved tracks free); top: global route not finished | slice-signoff.rst | slice met; top open |
| Hold at FF, IR drop, DRC, LVS, conformance | per the limits | slice: drc and lvs pass; setup -23.2 ps at SS, hold -46.3 ps at FF (ECO stage skipped); static IR drop 0.552% on VDD and 0.509% on VSS against 0.5% (renamed netlist); conformance fails on 610 of 613 clock trunk nets with short M2 to M4 segments, reserved tracks and padding clean | slice-signoff.rst | open |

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
| `make test` | The test command, run by CI: lint, reference-model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through detailed placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections), `signoff run --early` on both levels, the floorplan check, the four-state reset simulation, the scan shift simulation of the placed slice, and the planted bad case of every project check that needs no routing |
| `make bench` | The testbench's runs, outside sign-off |
| `make model` | Both Murphi models and their failing variants (outside CI) |
| `make place` | Both levels through detailed placement, with reports and pictures |
| `make signoff` | Both levels to GDS, the full sign-off run of each, and the project's checks on the final databases (utilisation, Vt mix, conformance, flat timing, reset and scan shift simulations) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, parasitics and constraints of both levels in `build/handoff/` |

The project's own checks are in `scripts/` (`make -f scripts/checks.mk` and
`make -f scripts/scan_sim.mk`); each prints one line with its name and PASS or
FAIL, and each has a planted bad case in `tests/cases/` that must fail.

`make test` took 38 minutes on this machine from a clean checkout with an
empty HOME (commit 9a47133), with other runs sharing the cores.
