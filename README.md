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

The slice rebuilt on RTL 26e0e3e, after its ECO round: M4 to M7 and the
macro outlines, the way SRAMs along the west half and the logic to the
east. The top's placement on RTL 26e0e3e is in runs/rsc_top_placed.png and
the sixth top's routed layout in runs/rsc_top_routed.png.

## Status

The design is not signed off. The whole RTL at full size (WAYS = 4, 24
SRAMs), the specification, the reference and Murphi models, the
self-checking testbench, constraints by mode, and the flow of both levels
to GDS and hand-off views are in place.

The RTL is at commit 26e0e3e. Against the earlier freeze (8293c30) it
mends four faults. A context that closed or did not fit reopened its own
slot, so its open packet waited a tx_ cycle for the old flush: the lookup
now never opens a context in the slot of its slice's last packet (when that
was an open or an append), taking another free way or, in a full set,
sending that segment single, and a lookup's flush of an old context waits
only for the youngest unsent packet of its own slot (bench runs full_set
and two_flows). After a one-edge rst_n pulse the top took a tx_ beat that
a slice had made before its reset (bench run reset_pulse). A slice's
descriptors left in the order they were made: the descriptor queue now
sends the oldest descriptor whose packets have left, and an open packet
waits only for the flushes of its own slot (bench run mixed_flush). Each
descriptor entry now stays covered once its packets have left, so one that
waits for a credit while more packets of its slice leave is still sent
(bench run credit_wait, runs/credit-wait-rebuild.rst). A fifth fault is
not mended: two flows whose hashes agree in bits 25:0 share a context,
so a segment of one that matches the other's queue, sequence and
acknowledge window is delivered in the other's buffer. The 128-bit
flow-table entry has no room for the flow key, the specification says what
the block does, and the run tag_append stays in `tb/misses.txt` as a miss.
The top's moderation table, descriptor port register and tx_ output buffer
load through data enables, and the descriptor merge's slice entries have a
clock gate per 16-bit group, for timing (runs/held-open-rebuild.rst).

Each level's Liberty views carry the block's 5% OCV in their setup and hold
arcs (flow c3709eb), since a derate of the level above never reaches a
check arc. The flat timing script judges setup and hold at both corners
(9e296fb).

The slice was built again from synthesis on RTL 26e0e3e with the flow of
commit fa929b1 and its ECO's first round only (ECO_ROUNDS=1), whose full
reroute read +3.9 ps of setup at SS with no router marker
(runs/credit-wait-rebuild.rst). Its tree now evens out the port registers,
its M5 straps stand 4.32 um apart and its rails reach to 0.5 um of the
SRAMs. Its full sign-off run passed lock, placement, size, design, structure, grid, crossings, equiv, bench, coverage, lvs, parasitics, corners, routing, macros, power, exceptions, constrained, sdc, drc, gatesim (24 of 24), rtl and mutants (23 checks), and its ir and clocks checks held with nothing failing (static drop 0.37% on VDD and 0.38% on VSS against 0.670% and 0.659% on RTL 1518962, port-register spread within the limit), so their pending rows are removed. Slack is open on hold alone, -22.0 ps at FF on 16 endpoints inside one descriptor entry, with setup met at SS, and electrical on 5 input-register pins over the slew limit at SS (342.3 ps at worst, 79 pins on RTL 1518962). The run ended SIGNOFF FAIL on the two removed rows alone, with slack and electrical open. The second ECO round, which mends
the hold left inside the descriptor entries whose leaf clocks the first
round split, stopped twice in its slew repair with the global route
started incrementally and was not finished on this database.

The top was not built again on RTL 26e0e3e, and it has not been closed or
signed off against slice views that carry the slice's OCV on their check
arcs: that is a miss. The last top through a full sign-off run is the
fourth top (RTL 8293c30, flow 145da8f, runs/top-rebuild-4.rst), and the
sixth top (runs/clean-rebuild.rst) went through sign-off's slack, clocks
and electrical checks; both were timed against slice views without OCV in
their check arcs, and the top's figures below are theirs. As a trial, the
top synthesised and placed on RTL 26e0e3e read -0.4 ps of setup at SS
after placement. Against the slice's early views from its tree stage its
tree stage read -39.5 ps (TNS -1.07 ns), worst from slice 0's desc_valid
through the descriptor merge's entry gates, and its global route, which
leaves setup to the ECO, -147.0 ps (TNS -130.9 ns) with 31 overflows. The
slice's desc_valid now leaves 637.6 to 653.9 ps after its clock pin at SS
on its final view (764.5 ps before).

The patch stage (flow/scripts/patch.tcl), a metal change that no layout
needs now, stands outside the build and CI; it ran on the slice with the
window of commit 9470904.

## Targets and results

Figures are from the runs listed in `runs/index.rst`, on the commits named
there. The slice's timing, slew, drop, DRC and LVS figures come from its
rebuild on RTL 26e0e3e (flow fa929b1, one ECO round), its full sign-off run
and the project's utilisation and Vt scripts on it
(runs/credit-wait-rebuild.rst); its conformance figure is from the rebuild
on RTL ab3f98d
(runs/held-open-rebuild.rst). The top's, and the flat timing, reset and
clock figures across both levels, come from the fourth top (flow 145da8f,
RTL 8293c30, the slice's final views), its full sign-off run and the
project's scripts on it (runs/top-rebuild-4.rst). The bench figures are on
RTL 1518962 with the bench of commit 5a59530; on RTL 26e0e3e with the bench
of that commit every run of `tb/tests.txt` passes and tag_append fails as
listed.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, workload | at least 542.5 Gb/s | 542.9 Gb/s (10,000 beats in 10,000 cycles, seed 1) | bench workload | met |
| Throughput, one flow of two-beat segments into one slice | at least 542.5 Gb/s | 542.8 Gb/s in slice 2 (9,998 beats in a window of 10,000 cycles), 542.9 in slices 0, 1 and 3 | bench single_flow | met |
| Throughput, long packets from one slice | at least 542.5 Gb/s | 542.9 Gb/s (9,000 beats in 9,000 cycles) | bench long | met |
| Throughput, one flow of 1,467- and 8,948-byte payloads into one slice | at least 542.5 Gb/s | 542.9 Gb/s for both (20,000 beats in 20,000 cycles) | bench long_flow | met |
| Throughput, one flow of 1,467- and 8,948-byte payloads into a set whose other ways hold open contexts | at least 542.5 Gb/s | 542.9 Gb/s for both (20,000 beats in 20,000 cycles; 19,925 and 19,859 on RTL b3117e6) | bench full_set | met |
| Throughput, two flows alternating in a full set, with equal payloads, with 62-byte segments of the second flow, and with new flows evicting | at least 542.5 Gb/s | 542.9 Gb/s in all eight runs (20,000 beats in 20,000 cycles; with 62-byte second segments 19,861 to 19,953 on RTL be2ed3a) | bench two_flows | met |
| Throughput, mixed traffic: a context closed by PSH between long segments that flush their own context, the same into a full set, and 24 timer flushes a microsecond | at least 542.5 Gb/s | 542.9 Gb/s in all four runs (20,000 beats in 20,000 cycles; 19,940, 19,880, 19,983 and 19,971 on RTL 9d5cf5c) | bench mixed_flush | met |
| Segments of two flows whose hashes agree in bits 25:0 | a host buffer holds one flow's segments only; a collision costs at most an early flush | a segment of the second flow that matches the context's queue, sequence and acknowledge window is appended to it | tb/misses.txt, tag_append | missed |
| Placed timing, slice, SS, 943 ps | WNS no worse than -47 ps | -1.5 ps (TNS -2.2 ps) | placement.rst | met |
| Placed timing, top, SS, 943 ps | WNS no worse than -47 ps | -1.1 ps on RTL a339ac2; -12.0 ps on RTL bc17ec3 with the outer channels empty (-2.1 ps before them) | top-rtl-depth.rst, top-rebuild-2.rst | met |
| Slice utilisation | at least 56% | 62.25% of the slice by the plan's definition, (13,729.3 cells + 104.1 taps + 5,969.0 macros) / 31,810.9 um2 (`make -f scripts/checks.mk utilisation STAGE=final`) | credit-wait-rebuild.rst | met |
| Outline | 3:2, channels at most 12 um | 671.880 x 447.920 um, channels 10 um | placement.rst | met; spine sparse |
| SLVT share | at most 25% per level | slice 10.86% of 69,071 cells (RTL 26e0e3e), top 7.59% of 70,631 cells (`make -f scripts/checks.mk vt_mix LEVEL=... STAGE=final`) | credit-wait-rebuild.rst, top-rebuild-4.rst | met |
| Cells | about 24,000 per slice, 111,000 placed | slice 69,071 (59,016 synthesised on RTL 26e0e3e, ceiling 72,000); top 70,631 routed on the fourth top | credit-wait-rebuild.rst, top-rebuild-4.rst | above the estimate |
| Mutants | 85% of 30, 70% of 20 in control | top 27/30 and 20/20, slice 30/30 and 17/20 (RTL and bench 26e0e3e); the survivors are equivalent at the ports or, for one time-base bit, not reached in a short run | mutants-yosys.rst | met |
| Coverage | 90% of lines and branches | passes at both levels | `make test` | met |
| Clock skew, insertion delay | 100 ps, 600 ps | slice: 63.0 ps spread, 475.1 ps insertion at SS after the tree stage (RTL 26e0e3e); sixth top's own registers: 131.5 ps spread, 745.8 ps insertion at SS; flat across the slice and the fourth top (`make -f scripts/checks.mk flat_timing`): 386.0 ps skew and 826.3 ps insertion at SS, 225.5 and 500.3 ps at FF; top port-register skew 78.1 ps at SS against 47.2 on the fourth top | credit-wait-rebuild.rst, top-rebuild-4.rst | open |
| Routing | no router marker, reserved tracks free | slice: no marker, sign-off's routing check passes; top: the fourth top routed with no router marker in 15 passes and after its ECO route, and sign-off's routing check passes | slice-rebuild-3.rst, top-rebuild-4.rst | met |
| Hold at FF, IR drop, DRC, LVS, conformance | per the limits | slice (RTL 26e0e3e, one ECO round): lvs, routing, ir (0.37% on VDD, 0.38% on VSS) and clocks pass; setup met at SS, hold -22.0 ps at FF on 16 endpoints and -9.7 ps at TT on 4, all inside one descriptor entry; 5 pins over the slew limit at SS (342.3 ps at worst); drc passes; conformance (RTL ab3f98d) fails on 656 clock trunk nets below the trunk layers, reserved tracks and padding clean; top (fourth): setup -46.0 ps at SS, hold met at every corner (+4.4 ps), 28 pins over the slew limit at SS, ir and power pass (266.6 mW, an estimate since the SRAMs' power is), lvs passes, drc fails V7.M7.EN.1, M6.S.1, M6.AUX.3 and M6.S.2 at the grid's M5-to-M8 stacks, conformance 472 trunk nets, reserved tracks and padding clean | credit-wait-rebuild.rst, held-open-rebuild.rst, clean-rebuild.rst, slice-trunk-trial.rst, top-rebuild-4.rst | open |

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
| `make bench` | The testbench's 30 runs in `tb/tests.txt`; sign-off's bench check takes the 12 that `design.json` lists, its most |
| `make bench-misses` | The runs in `tb/misses.txt`, each a requirement that the design misses; it fails when a listed run passes or gives no result |
| `make model` | Both Murphi models and their failing variants (outside CI) |
| `make place` | Both levels through detailed placement, with reports and pictures |
| `make signoff` | Both levels to GDS, the full sign-off run of each, and the project's checks on the final databases (utilisation, Vt mix, conformance, flat timing, reset and scan shift simulations) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, parasitics and constraints of both levels in `build/handoff/` |

The project's own checks are in `scripts/` (`make -f scripts/checks.mk` and
`make -f scripts/scan_sim.mk`); each prints one line with its name and PASS or
FAIL, and each has a planted bad case in `tests/cases/` that must fail.

`make test` took 40 minutes on this machine from a clean checkout with an
empty HOME (commit 01ce605), with an ECO of the slice running beside it.
