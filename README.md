# Tyrannulet-RSC

Tyrannulet-RSC is the receive segment coalescing engine for one 400 Gb/s port
of a SmartNIC. It takes parsed packets on a 512-bit AXI4-Stream, merges
in-order TCP segments of one flow into one host buffer, and passes payload and
descriptors to the host DMA write engine. It is built in ASAP7 for 943 ps at
SS and signed off at two levels: a slice (`rsc_slice`), hardened once and
placed four times, and the top (`rsc_top`).

## Status

The design is not signed off. The whole RTL, the reference and Murphi
models, the testbench and both levels' constraints and flow through placement
exist; routing, GDS and the full sign-off run have not been done. Open items
stand in `signoff/pending` and in the table below.

## Targets and results

The table is filled from named runs in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (workload) | at least 542.5 Gb/s | 519.8 Gb/s, open | bench workload, commit 7b3f2c1 |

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
| `make test` | The CI set (the test command): lint, reference-model tests, `signoff run --only lock,design,bench` and mutants at both levels, the slice flow through global placement with its checks, `signoff run --early` on both levels, and the floorplan check |
| `make bench` | The testbench's runs, outside sign-off |
| `make model` | Both Murphi models and their failing variants (outside CI) |
| `make place` | Both levels through detailed placement, with reports and pictures |
