# ==============================================================================
# Makefile : tests, model checks, flow and sign-off
# ==============================================================================

SHELL   := /bin/bash
SIGNOFF ?= signoff
PYTHON  ?= python3
SIGNOFF_CORES ?= 8
LEVELS  := rsc_slice rsc_top
FLOW    := $(MAKE) --no-print-directory -f flow/flow.mk
CHECKS  := $(MAKE) --no-print-directory -f scripts/checks.mk
SCAN    := $(MAKE) --no-print-directory -f scripts/scan_sim.mk

.PHONY: test lint model model-test bench bench-misses function early flow-ci checks \
        synth place signoff handoff clean

# ------------------------------------------------------------------------------
# CI set
# ------------------------------------------------------------------------------
test: lint model-test function bench bench-misses flow-ci early checks

lint:
	verilator --lint-only -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH \
	  rtl/rsc_pkg.sv $(filter-out rtl/rsc_pkg.sv,$(wildcard rtl/*.sv)) tb/models/*.v \
	  --top-module rsc_top

model-test:
	$(MAKE) --no-print-directory -C model test

# Murphi models, outside CI
model:
	$(MAKE) --no-print-directory -C model model

# Lock, design description, bench, coverage and mutants at both levels
function:
	$(SIGNOFF) run signoff/rsc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/rsc_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)

bench:
	$(MAKE) --no-print-directory -f tb/bench.mk bench

# Runs that the design fails as listed; one that passes must leave the list
bench-misses:
	$(MAKE) --no-print-directory -f tb/bench.mk bench-misses

flow-ci:
	$(FLOW) ci

early: flow-ci
	$(SIGNOFF) run signoff/rsc_slice.toml --early build/rsc_slice/global.odb
	$(FLOW) rsc_top-synth
	$(SIGNOFF) run signoff/rsc_top.toml --early build/rsc_top/synth.v

# Floorplan check, reset simulation, scan shift of the placed slice and the
# planted bad cases of the project's checks that run before routing
checks: early
	$(FLOW) checks
	$(SCAN) scan-sim LEVEL=rsc_slice NETLIST=build/rsc_slice/placed.odb
	$(SCAN) scan-sim-bad
	$(CHECKS) reset_sim
	$(CHECKS) STAGE=global bad-utilisation bad-vt_mix bad-conformance bad-reset_sim scan_reorder bad-scan_reorder
	$(CHECKS) SLICE_NETLIST=build/rsc_slice/synth.v TOP_NETLIST=build/rsc_top/synth.v bad-flat_timing-open_clock bad-flat_timing-slow_hold

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------
synth:
	$(FLOW) rsc_slice-synth rsc_top-synth

place:
	$(FLOW) rsc_slice-place rsc_slice-report rsc_slice-image
	$(FLOW) rsc_top-place rsc_top-report rsc_top-image

# ------------------------------------------------------------------------------
# Sign-off from a clean checkout
# ------------------------------------------------------------------------------
# Each level is built to GDS and judged, the slice first, since the top is
# built on the slice's routed views. The project's own checks follow on the
# final databases and sign-off's netlists and parasitics. Every step runs,
# and the target fails at the end if any did.
signoff:
	@failed=0; \
	  $(FLOW) rsc_slice-gds rsc_slice-views || exit 1; \
	  $(SIGNOFF) run signoff/rsc_slice.toml -j $(SIGNOFF_CORES) || failed=1; \
	  $(FLOW) rsc_top-gds || exit 1; \
	  $(SIGNOFF) run signoff/rsc_top.toml -j $(SIGNOFF_CORES) || failed=1; \
	  $(CHECKS) all || failed=1; \
	  $(SCAN) scan-sim LEVEL=rsc_slice NETLIST=build/rsc_slice/final.odb || failed=1; \
	  $(SCAN) scan-sim LEVEL=rsc_top NETLIST=build/rsc_top/final.odb BLOCK_NETLIST=build/rsc_slice/final.odb || failed=1; \
	  exit $$failed

# ------------------------------------------------------------------------------
# Hand-off views of both levels
# ------------------------------------------------------------------------------
# GDS, LEF abstract, Liberty per corner, netlist, parasitics and
# constraints, gathered in build/handoff/<level>/. The kit has one set of
# extraction rules, so one SPEF serves every corner.
HANDOFF := build/handoff

handoff: $(foreach level,$(LEVELS),handoff-$(level))

handoff-%:
	@mkdir -p $(HANDOFF)/$*
	$(FLOW) $*-views
	cp build/$*/final.gds $(HANDOFF)/$*/$*.gds
	cp build/$*/$*.lef build/$*/$*_slow.lib build/$*/$*_fast.lib build/$*/$*_typical.lib $(HANDOFF)/$*/
	cp build/$*/final.v $(HANDOFF)/$*/$*.v
	cp build/$*/final.spef $(HANDOFF)/$*/$*.spef
	cp flow/constraints/$*.sdc $(HANDOFF)/$*/

clean:
	rm -rf build/*
