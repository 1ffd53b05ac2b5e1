# ==============================================================================
# checks.mk : the project's own checks and their planted bad cases
# ==============================================================================
# make -f scripts/checks.mk utilisation|vt_mix|conformance [LEVEL=..] [STAGE=..]
# make -f scripts/checks.mk scan_reorder [LEVEL=..] [STAGE=global]
# make -f scripts/checks.mk flat_timing|reset_sim|reset_sim-netlist|bad-cases

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
STA       ?= sta
IVERILOG  ?= iverilog
VVP       ?= vvp
THREADS   ?= 2

LEVEL ?= rsc_slice
STAGE ?= final
OUT   := build/checks

export FLOW_HOME

.DEFAULT_GOAL := all

# ------------------------------------------------------------------------------
# Result of one run: command, check name, log
# ------------------------------------------------------------------------------
# A run passes only with a zero exit and its own PASS line; a crash or a
# missing line is a failure.
define judge
	@mkdir -p $(dir $(3))
	@status=0; $(1) > $(3) 2>&1 || status=$$?; \
	  if ! grep -q "^$(2): " $(3); then echo "$(2): FAIL no result ($(3))"; exit 1; fi; \
	  grep "^FAIL\|^  [a-z]* " $(3) | head -20; \
	  grep "^$(2): " $(3); \
	  grep -q "^$(2): PASS" $(3) && [ $$status -eq 0 ]
endef

# ------------------------------------------------------------------------------
# Database checks
# ------------------------------------------------------------------------------
ODB_RUN = LEVEL=$(LEVEL) STAGE=$(STAGE) FLOW_THREADS=$(THREADS) BUILD_DIR=$(OUT)/$(LEVEL) \
          $(OPENROAD) -no_init -threads $(THREADS) -exit

utilisation:
	$(call judge,$(ODB_RUN) scripts/utilisation.tcl,utilisation,$(OUT)/$(LEVEL)/utilisation.$(STAGE).log)

vt_mix:
	$(call judge,$(ODB_RUN) scripts/vt_mix.tcl,vt_mix,$(OUT)/$(LEVEL)/vt_mix.$(STAGE).log)

conformance:
	$(call judge,$(ODB_RUN) scripts/conformance.tcl,conformance,$(OUT)/$(LEVEL)/conformance.$(STAGE).log)

# The tree stage's chain relink, run again on a database of the level
# (STAGE=global or later): it stops if any logic input changes its source.
REORDER_RUN = LEVEL=$(LEVEL) CHECK_DB=build/$(LEVEL)/$(STAGE).odb FLOW_THREADS=$(THREADS) \
              $(OPENROAD) -no_init -exit scripts/scan_reorder_check.tcl

scan_reorder:
	$(call judge,BUILD_DIR=$(OUT)/$(LEVEL)/reorder $(REORDER_RUN),scan_reorder,$(OUT)/$(LEVEL)/scan_reorder.$(STAGE).log)

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# Netlists and parasitics default to sign-off's outputs at both levels;
# PARASITICS=none times the netlists with ideal clocks, which always fails.
SIGNOFF_OUT      := build/signoff
SLICE_NETLIST    ?= $(SIGNOFF_OUT)/rsc_slice/layout/final.v
TOP_NETLIST      ?= $(SIGNOFF_OUT)/rsc_top/layout/final.v
SLICE_PARASITICS ?= $(SIGNOFF_OUT)/rsc_slice/parasitics
TOP_PARASITICS   ?= $(SIGNOFF_OUT)/rsc_top/parasitics
ifdef PARASITICS
SLICE_PARASITICS := $(PARASITICS)
TOP_PARASITICS   := $(PARASITICS)
endif
MODES   ?= func shift
CORNERS ?= SS FF
TIMING  ?= $(OUT)/flat_timing

STA_RUN = SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
          SLICE_PARASITICS=$(SLICE_PARASITICS) TOP_PARASITICS=$(TOP_PARASITICS) \
          $(STA) -no_init -no_splash -threads $(THREADS) -exit

TIMING_RUNS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),flat_timing-$(mode)-$(corner)))

flat_timing: $(TIMING_RUNS)

# Each mode and corner in a session of its own
flat_timing-%:
	$(call judge,SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) REPORTS=$(TIMING) \
	  $(STA_RUN) scripts/flat_timing.tcl,flat_timing,$(TIMING)/$*.log)

# ------------------------------------------------------------------------------
# Reset simulation
# ------------------------------------------------------------------------------
# Each build runs twice, with the readies held low and held high.
RESET     := $(OUT)/reset_sim
RESET_TB  := scripts/reset_sim/reset_tb.sv
RTL_FILES := rtl/rsc_pkg.sv $(filter-out rtl/rsc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAMS     := $(sort $(wildcard tb/models/fakeram*.v))
READIES   ?= 0 1
IVERILOG_FLAGS := -g2012 -s reset_tb

# Build directory, files; runs the simulation once for each ready level
define reset_run
	@mkdir -p $(1)
	@$(IVERILOG) $(IVERILOG_FLAGS) -o $(1)/sim.vvp $(2) $(RESET_TB) > $(1)/build.log 2>&1 \
	  || { grep -v "sorry:" $(1)/build.log | tail -20; echo "reset_sim: FAIL the build stopped"; exit 1; }
	@failed=0; for ready in $(READIES); do \
	  $(VVP) -n $(1)/sim.vvp +ready=$$ready > $(1)/ready_$$ready.log 2>&1; \
	  grep "unknown in [1-9]" $(1)/ready_$$ready.log; \
	  grep "^reset_sim: " $(1)/ready_$$ready.log || echo "reset_sim: FAIL no result ($(1)/ready_$$ready.log)"; \
	  grep -q "^reset_sim: PASS" $(1)/ready_$$ready.log || failed=1; \
	done; exit $$failed
endef

reset_sim:
	$(call reset_run,$(RESET)/rtl,$(RTL_FILES) $(SRAMS) tb/models/ICGx1_ASAP7_75t_R.v)

# The kit models only the RVT flavour. The LVT and SLVT cells are the same
# functions under other names, so renamed copies are made here at run time.
KIT_MODELS  := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
FLAVOUR_DIR := $(RESET)/flavours

$(FLAVOUR_DIR)/stamp: $(KIT_MODELS)
	@mkdir -p $(FLAVOUR_DIR)
	@for vt in L SL; do for model in $(KIT_MODELS); do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(FLAVOUR_DIR)/$$(basename $$model .v)_$$vt.v; \
	done; done
	@touch $@

reset_sim-netlist: $(FLAVOUR_DIR)/stamp
	@for netlist in $(SLICE_NETLIST) $(TOP_NETLIST); do \
	  [ -r $$netlist ] || { echo "reset_sim: FAIL $$netlist is missing"; exit 1; }; done
	$(call reset_run,$(RESET)/netlist,rtl/rsc_pkg.sv $(SLICE_NETLIST) $(TOP_NETLIST) $(SRAMS) \
	  $(KIT_MODELS) $(wildcard $(FLAVOUR_DIR)/*.v))

# ------------------------------------------------------------------------------
# Planted bad cases
# ------------------------------------------------------------------------------
# Each must fail, and for its own reason: the run's output must show the
# planted fault.
BAD     := $(OUT)/bad
CASES   := tests/cases
BAD_RUN  = $(OPENROAD) -no_init -threads $(THREADS) -exit

# name, command, log, pattern that the planted fault prints
define expect_failure
	@mkdir -p $(dir $(strip $(3)))
	@echo "$(strip $(1))"
	@if $(2) > $(strip $(3)) 2>&1; then echo "  the bad case passed ($(strip $(3)))"; exit 1; fi; \
	  if ! grep -q "$(strip $(4))" $(3); then echo "  failed without showing the planted fault ($(strip $(3)))"; tail -5 $(3); exit 1; fi; \
	  grep "$(strip $(4))" $(3) | head -3 | sed 's/^/  /'
endef

bad-cases: bad-utilisation bad-vt_mix bad-conformance bad-flat_timing bad-reset_sim bad-scan_reorder

bad-scan_reorder:
	$(call expect_failure,scan_reorder_moved_load,BUILD_DIR=$(BAD)/reorder SCAN_REORDER_EDIT=$(CASES)/scan_reorder_moved_load.tcl \
	  $(REORDER_RUN),$(BAD)/scan_reorder_moved_load.log,^scan_reorder: FAIL .*logic inputs changed their source)

bad-utilisation:
	$(call expect_failure,utilisation_wide_core,LEVEL=rsc_slice STAGE=$(STAGE) CASE=$(CASES)/utilisation_wide_core.tcl \
	  $(BAD_RUN) scripts/utilisation.tcl,$(BAD)/utilisation_wide_core.log,^utilisation: FAIL .*% = )

bad-vt_mix:
	$(call expect_failure,vt_mix_slvt_repair,LEVEL=rsc_slice STAGE=$(STAGE) CASE=$(CASES)/vt_mix_slvt_repair.tcl \
	  $(BAD_RUN) scripts/vt_mix.tcl,$(BAD)/vt_mix_slvt_repair.log,^FAIL *SLVT is)

bad-conformance:
	$(call expect_failure,conformance_planted_faults,LEVEL=rsc_slice STAGE=$(STAGE) FLOW_THREADS=$(THREADS) \
	  BUILD_DIR=$(BAD)/rsc_slice CASE=$(CASES)/conformance_planted_faults.tcl $(BAD_RUN) scripts/conformance.tcl,\
	  $(BAD)/conformance_planted_faults.log,offenders: trunk [1-9][0-9]*. reserved [1-9][0-9]*. padding [1-9])

# An open clock pin on one slice copy, the slice's parasitics given as the
# top's, and a hold margin that only the slow corner's hold check can miss
bad-flat_timing: bad-flat_timing-open_clock bad-flat_timing-wrong_parasitics bad-flat_timing-slow_hold

bad-flat_timing-open_clock:
	@mkdir -p $(BAD)
	@[ -r $(TOP_NETLIST) ] || { echo "flat_timing_open_clock: FAIL $(TOP_NETLIST) is missing"; exit 1; }
	@sed -f $(CASES)/flat_timing_open_clock.sed $(TOP_NETLIST) > $(BAD)/open_clock.v
	$(call expect_failure,flat_timing_open_clock,SIGNOFF_MODE=func CORNER=SS REPORTS=$(BAD)/open_clock \
	  SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(BAD)/open_clock.v SLICE_PARASITICS=none TOP_PARASITICS=none \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl,$(BAD)/flat_timing_open_clock.log,\
	  ^FAIL *sdc: check_setup is not clean.*unclocked)

bad-flat_timing-slow_hold:
	@mkdir -p $(BAD)
	@[ -r $(TOP_NETLIST) ] || { echo "flat_timing_slow_hold: FAIL $(TOP_NETLIST) is missing"; exit 1; }
	@sed -f $(CASES)/flat_timing_slow_hold.sed flow/constraints/rsc_top.sdc > $(BAD)/slow_hold.sdc
	$(call expect_failure,flat_timing_slow_hold,SIGNOFF_MODE=func CORNER=SS REPORTS=$(BAD)/slow_hold SDC=$(BAD)/slow_hold.sdc \
	  SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) SLICE_PARASITICS=none TOP_PARASITICS=none \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl,$(BAD)/flat_timing_slow_hold.log,\
	  ^FAIL *hold: WNS)

bad-flat_timing-wrong_parasitics:
	$(call expect_failure,flat_timing_wrong_parasitics,SIGNOFF_MODE=func CORNER=SS REPORTS=$(BAD)/wrong_parasitics \
	  SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) SLICE_PARASITICS=$(SLICE_PARASITICS) \
	  TOP_PARASITICS=$(SLICE_PARASITICS) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl,\
	  $(BAD)/flat_timing_wrong_parasitics.log,^FAIL *parasitics: .* is for 'rsc_slice'. not rsc_top)

# The patch is applied to copies of the files that it names, and the
# simulation takes those copies in place of the originals.
RESET_PATCH := $(CASES)/reset_sim_unreset_count.patch

bad-reset_sim:
	@mkdir -p $(BAD)/reset_sim_patched/rtl
	@patched=$$(sed -n 's|^+++ b/||p' $(RESET_PATCH)); \
	  for file in $$patched; do patch -s -o - $$file $(RESET_PATCH) > $(BAD)/reset_sim_patched/$$file || exit 1; done; \
	  for file in $(RTL_FILES); do \
	    if echo "$$patched" | grep -qx "$$file"; then printf "%s " $(BAD)/reset_sim_patched/$$file; else printf "%s " $$file; fi; \
	  done > $(BAD)/reset_sim_patched/rtl_files.txt
	$(call expect_failure,reset_sim_unreset_count,$(MAKE) --no-print-directory -f scripts/checks.mk \
	  RESET=$(BAD)/reset_sim RTL_FILES="$$(cat $(BAD)/reset_sim_patched/rtl_files.txt)" reset_sim,\
	  $(BAD)/reset_sim_unreset_count.log,^irq_tvalid *unknown in [1-9])

# ------------------------------------------------------------------------------
# Every check on the final databases
# ------------------------------------------------------------------------------
# Runs them all, then fails if any failed.
all:
	@failed=0; \
	  for run in "utilisation LEVEL=rsc_slice" "vt_mix LEVEL=rsc_slice" "vt_mix LEVEL=rsc_top" \
	             "conformance LEVEL=rsc_slice" "conformance LEVEL=rsc_top" flat_timing reset_sim reset_sim-netlist; do \
	    $(MAKE) -k --no-print-directory -f scripts/checks.mk $$run || failed=1; \
	  done; exit $$failed

.PHONY: all utilisation vt_mix conformance flat_timing reset_sim reset_sim-netlist bad-cases bad-utilisation \
        bad-vt_mix bad-conformance bad-flat_timing bad-flat_timing-open_clock bad-flat_timing-wrong_parasitics bad-flat_timing-slow_hold \
        bad-reset_sim scan_reorder bad-scan_reorder
