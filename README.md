# Tyrannulet-RSC

Tyrannulet-RSC is the receive segment coalescing engine for one 400 Gb/s port
of a SmartNIC. It takes parsed packets on a 512-bit AXI4-Stream, merges
in-order TCP segments of one flow into one host buffer, and passes payload and
descriptors to the host DMA write engine. It is built in ASAP7 for 943 ps at
SS and signed off at two levels: a slice (`rsc_slice`), hardened once and
placed four times, and the top (`rsc_top`).

<img src="runs/rsc_slice_routed.png" alt="rsc_slice routed after its ECO" width="640">

The slice after its ECO and full reroute: M4 to M7 and the macro outlines,
the way SRAMs along the west half and the logic to the east. The top's
placement on the slice's merged abstract is in runs/rsc_top_placed.png.

## Status

The design is not signed off, and the RTL is not frozen. The whole RTL at
full size (WAYS = 4, 24 SRAMs), the specification, the reference and Murphi
models, the self-checking testbench, constraints by mode, and the flow of
both levels through routing are in place.

The slice is routed to GDS and has had its second full sign-off run, after
its ECO stage (runs/slice-eco.rst, runs/signoff.csv). The ECO split 17 leaf
clock nets, added 3,019 hold buffers, 48 slew buffers and 12 port buffers,
and then routed every net again (no global-route overflow, no router marker
after pass 32). 23 checks pass, among them drc, lvs, routing (reserved
tracks free), gatesim, equiv, structure, power (47.46 mW) and mutants;
every item of the clocks check passes (clock-pin slew 40.7 ps at TT against
60 ps), and every port has its buffer. Still failing: setup -100.6 ps at
SS and hold -24.8 ps at FF, because the reroute moved the parasitics that
the repair had worked on; 320 pins over the slew limit at SS; and static
IR drop 0.553% on VDD against 0.5%. A second, incremental ECO round was
started and stopped in its first detailed pass (31,034 markers). The
project's scan shift simulation passes on all 8 chains of the final
database; the conformance report fails on clock trunk segments below the
trunk layers.

The top is routed to GDS for the first time and has had its first full
sign-off run (runs/top-route.rst). Its detailed route was ended after four
passes (`ROUTE_ITERATIONS=3`) with 16,046 router markers, 12,524 of them
within 16 um of the east edge and 3,467 by the moderation SRAMs, where the
global route's overflow was too. That run found a fault in the flow: the
tree stage's scan relink had moved a buffer that served both a chain's end
and logic, so that the top's final netlist differs from synthesis in 33
registers of the interrupt event queue, two of the descriptor merge and
one slice input, and
gatesim, equiv, power and the gate-level reset simulation fail on it. The
relink is mended and now stops the run if any logic input changes its
source (commit 23a39d6, with a planted case in `make test`); the top has
not yet been rebuilt on it. Setup is -373.5 ps at SS on the descriptor
merge's arbitration and data select, and flat timing across both levels
reads 865.8 ps of clock insertion with 409.6 ps of skew at SS. The
sign-off run was stopped in its drc, which had read 191 of the die's 612
windows in 68 minutes, so it recorded no figures. A trial that placed the
slice's port registers beside their pins made the slice worse and stays
out of its settings (runs/slice-port-trial.rst). Every open item stands in
`signoff/pending` with its figure.

## Targets and results

Figures are from the runs listed in `runs/index.rst`, on the commits named
there (the slice placed on RTL commit c2e494b with flow commit d347ecb; the
slice routed on commit 1f130cf, then through its ECO and second full
sign-off run on flow commit 878afba with RTL 1f130cf; the top placed, its
tree built and globally routed on the routed slice views on flow commits
7a39d54 to c0d6a79 with RTL 1f130cf, then detail-routed, finished and run
through sign-off on flow commit 1d05aac; the bench on RTL 1f130cf too).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, workload | at least 542.5 Gb/s | 542.8 Gb/s (542.9 on seeds 2 to 10) | bench workload | met |
| Throughput, one flow of two-beat segments; long packets from one slice | one beat a cycle | 542.9 and 542.9 Gb/s | bench single_flow, long | met |
| Placed timing, slice, SS, 943 ps | WNS no worse than -47 ps | -1.5 ps (TNS -2.2 ps) | placement.rst | met |
| Placed timing, top, SS, 943 ps | WNS no worse than -47 ps | -15.2 ps (TNS -280 ps) on RTL 1f130cf over the routed slice views; -5.6 ps on RTL 40454eb | top-route.rst, top-merge-region.rst | met |
| Slice utilisation | at least 56% | 62.27% after the ECO by the plan's definition, (13,496.6 cells + 104.1 taps + 5,969.0 macros) / 31,428.8 um2 (`make -f scripts/checks.mk utilisation STAGE=final`) | slice-eco.rst | met |
| Outline | 3:2, channels at most 12 um | 671.880 x 447.920 um, channels 10 um | placement.rst | met; spine sparse |
| SLVT share | at most 25% per level | slice 10.72% of cells after the ECO, top 6.51% of 69,288 cells routed (`make -f scripts/checks.mk vt_mix LEVEL=... STAGE=final`) | slice-eco.rst, top-route.rst | met |
| Cells | about 24,000 per slice, 111,000 placed | slice 70,600 after the ECO with 3,570 taps (57,405 synthesised, ceiling 72,000); top 69,288 routed with 18,688 taps (38,193 synthesised) | slice-eco.rst, top-route.rst | above the estimate |
| Mutants | 85% of 30, 70% of 20 in control | top 30/30 and 20/20, slice 30/30 and 17/20 (commit 263a66b); both pass again on RTL 1f130cf, the slice in its second full run | mutants-yosys.rst, slice-eco.rst | met |
| Coverage | 90% of lines and branches | passes at both levels | `make test` | met |
| Clock skew, insertion delay | 100 ps, 600 ps | slice after the ECO: 89.2 ps spread, 506.1 ps insertion at SS, clock-pin slew 40.7 ps at TT; flat across both routed levels (`make -f scripts/checks.mk flat_timing`): clk insertion 865.8 ps and skew 409.6 ps at SS, 548.3 and 257.5 ps at FF | slice-eco.rst, top-route.rst | open |
| Routing | no router marker, reserved tracks free | slice after the ECO's full reroute: no marker after pass 32; sign-off's routing check passes (reserved tracks free); top: 16,046 markers after four passes (12,524 by the east edge), lvs 374 shorts | slice-eco.rst, top-route.rst | slice met; top open |
| Hold at FF, IR drop, DRC, LVS, conformance | per the limits | slice after the ECO: drc and lvs pass; setup -100.6 ps at SS, hold -24.8 ps at FF; 320 pins over the slew limit at SS; static IR drop 0.553% on VDD and 0.485% on VSS against 0.5%; conformance fails on 610 of 613 clock trunk nets with M2 to M4 segments, reserved tracks and padding clean; top routed: setup -373.5 ps at SS, hold -42.0 ps at SS and -65.7 ps at FF, 1,054 pins over the slew limit at SS, conformance 466 of 472 trunk nets, reserved tracks and padding clean | slice-eco.rst, top-route.rst | open |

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