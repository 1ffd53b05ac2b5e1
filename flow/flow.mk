# ==============================================================================
# flow.mk : physical flow targets by level and stage
# ==============================================================================
# make -f flow/flow.mk rsc_slice-place, rsc_top-synth, ci, ... from the root.

FLOW_HOME     ?= /opt/orfs/flow
OPENROAD      ?= openroad
KLAYOUT       ?= klayout
SYNTH_THREADS ?= 4
PLACE_THREADS ?= 8
FLOW_THREADS  ?= 8
# Detailed routing is most of a level's run time; it runs on its own.
ROUTE_THREADS ?= 12
# The top's ECO reroutes a level of 70,000 cells and runs on its own too.
rsc_top_ECO_THREADS ?= 14
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The kit's fakeram macros ship a LEF and no GDS, so their cells stay empty
# in the stream.
GDS_ALLOW_EMPTY := fakeram.*

CHECK_STAGE   ?= placed

RTL    := $(wildcard rtl/*.sv)
COMMON := flow/scripts/setup.tcl flow/scripts/rules.tcl

# ------------------------------------------------------------------------------
# Stage recipe: level, stage, script, threads
# ------------------------------------------------------------------------------
define run_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1) $(2)"
	@LEVEL=$(1) STAGE=$(CHECK_STAGE) FLOW_THREADS=$(4) $(OPENROAD) -no_init -exit $(3) > build/$(1)/logs/$(2).log 2>&1 \
	  || (tail -20 build/$(1)/logs/$(2).log; exit 1)
endef

# ------------------------------------------------------------------------------
# Level rules: level, extra synthesis inputs, macro LEFs, layers for pictures,
# macro GDS and the macro views that the stages from the clock tree on read
# ------------------------------------------------------------------------------
define level_rules
# The netlist is replaced only when it changes, so that an unchanged
# synthesis result leaves the later stages alone.
build/$(1)/synth.stamp: $(RTL) $(wildcard flow/$(1)/config.mk flow/$(1)/synth_*.tcl) flow/constraints/$(1).sdc $(2)
	@mkdir -p build/$(1)/logs
	@echo "$(1) synth"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	  WORK_HOME=build/$(1)/orfs DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(SYNTH_THREADS) \
	  clean_synth synth > build/$(1)/logs/synth.log 2>&1 || (tail -20 build/$(1)/logs/synth.log; exit 1)
	@cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt
	@touch $$@

# A rule without a recipe counts its target as remade, so the copy is the
# recipe: make then reads the netlist's own date, which an unchanged result
# leaves alone.
build/$(1)/synth.v: build/$(1)/synth.stamp
	@cmp -s build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@ \
	  || cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@

build/$(1)/floorplan.odb: build/$(1)/synth.v flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl \
                          flow/constraints/$(1).sdc $(COMMON) $(2)
	$$(call run_stage,$(1),floorplan,flow/$(1)/floorplan.tcl,$(SYNTH_THREADS))

build/$(1)/scan.odb: build/$(1)/floorplan.odb flow/scripts/scan_swap.tcl
	$$(call run_stage,$(1),scan,flow/scripts/scan_swap.tcl,$(SYNTH_THREADS))

build/$(1)/pdn.odb: build/$(1)/scan.odb flow/$(1)/pdn.tcl flow/$(1)/settings.tcl
	$$(call run_stage,$(1),pdn,flow/$(1)/pdn.tcl,$(SYNTH_THREADS))

build/$(1)/global.odb: build/$(1)/pdn.odb flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/port_registers.tcl \
                       flow/$(1)/settings.tcl $(COMMON)
	$$(call run_stage,$(1),global_place,flow/scripts/global_place.tcl,$(PLACE_THREADS))

build/$(1)/placed.odb: build/$(1)/global.odb flow/scripts/detail_place.tcl
	$$(call run_stage,$(1),detail_place,flow/scripts/detail_place.tcl,$(PLACE_THREADS))

build/$(1)/reports/placed.summary.rpt: build/$(1)/placed.odb flow/scripts/report_place.tcl
	$$(call run_stage,$(1),report_place,flow/scripts/report_place.tcl,$(SYNTH_THREADS))

build/$(1)/$(1).png: build/$(1)/placed.odb flow/scripts/image.py
	@echo "read_db build/$(1)/placed.odb; write_def build/$(1)/placed.def" \
	  | $(OPENROAD) -no_init -exit > build/$(1)/logs/image.log 2>&1
	@$(KLAYOUT) -zz -r flow/scripts/image.py -rd def_file=build/$(1)/placed.def \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(3)" \
	  -rd layers="$(4)" -rd png=$$@ >> build/$(1)/logs/image.log 2>&1

build/$(1)/$(1)_routed.png: build/$(1)/final.odb flow/scripts/image.py
	@$(KLAYOUT) -zz -r flow/scripts/image.py -rd def_file=build/$(1)/final.def \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(3)" \
	  -rd layers="$(ROUTED_LAYERS)" -rd png=$$@ > build/$(1)/logs/image_routed.log 2>&1

build/$(1)/cts.odb: build/$(1)/placed.odb flow/scripts/cts.tcl flow/scripts/scan_reorder.tcl \
                     flow/$(1)/settings.tcl $(COMMON) $(6)
	$$(call run_stage,$(1),cts,flow/scripts/cts.tcl,$(FLOW_THREADS))

build/$(1)/global_route.odb: build/$(1)/cts.odb flow/scripts/global_route.tcl flow/scripts/port_buffers.tcl
	$$(call run_stage,$(1),global_route,flow/scripts/global_route.tcl,$(FLOW_THREADS))

build/$(1)/routed.odb: build/$(1)/global_route.odb flow/scripts/route.tcl flow/scripts/reserved_tracks.tcl
	$$(call run_stage,$(1),route,flow/scripts/route.tcl,$(ROUTE_THREADS))

build/$(1)/eco.odb: build/$(1)/routed.odb flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/reserved_tracks.tcl flow/scripts/port_buffers.tcl
	$$(call run_stage,$(1),eco,flow/scripts/eco.tcl,$$(or $$($(1)_ECO_THREADS),$(FLOW_THREADS)))

# The patch stage spreads crowded windows of the ECO's database and routes
# them again. No level needs it now, so it stands outside the chain: the
# finish stage reads the ECO's database.
build/$(1)/patch.odb: build/$(1)/eco.odb flow/scripts/patch.tcl
	$$(call run_stage,$(1),patch,flow/scripts/patch.tcl,$(FLOW_THREADS))

build/$(1)/final.odb: build/$(1)/eco.odb flow/scripts/finish.tcl
	$$(call run_stage,$(1),finish,flow/scripts/finish.tcl,$(FLOW_THREADS))

build/$(1)/final.gds: build/$(1)/final.odb flow/scripts/stream.py
	@echo "$(1) gds"
	@$(KLAYOUT) -zz -r flow/scripts/stream.py -rd design=$(1) -rd def_file=build/$(1)/final.def \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(3)" \
	  -rd gds_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(5)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -rd gds_file=$$@ > build/$(1)/logs/gds.log 2>&1 || (tail -20 build/$(1)/logs/gds.log; exit 1)

# Hand-off views, one openroad session each: the LEF abstract and one
# Liberty view per corner
build/$(1)/views.stamp: build/$(1)/final.odb flow/scripts/views.tcl $(6)
	@for view in $(VIEWS); do \
	  echo "$(1) views $$$$view"; \
	  LEVEL=$(1) VIEW=$$$$view FLOW_THREADS=$(SYNTH_THREADS) $(OPENROAD) -no_init -exit flow/scripts/views.tcl \
	    > build/$(1)/logs/views_$$$$view.log 2>&1 || { tail -20 build/$(1)/logs/views_$$$$view.log; exit 1; }; \
	done
	@touch $$@

$(1)-synth:     build/$(1)/synth.v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-scan:      build/$(1)/scan.odb
$(1)-pdn:       build/$(1)/pdn.odb
$(1)-global:    build/$(1)/global.odb
$(1)-place:     build/$(1)/placed.odb
$(1)-report:    build/$(1)/reports/placed.summary.rpt
$(1)-image:     build/$(1)/$(1).png
$(1)-routed-image: build/$(1)/$(1)_routed.png
$(1)-cts:       build/$(1)/cts.odb
$(1)-global-route: build/$(1)/global_route.odb
$(1)-route:     build/$(1)/routed.odb
$(1)-eco:       build/$(1)/eco.odb
$(1)-patch:     build/$(1)/patch.odb
$(1)-final:     build/$(1)/final.odb
$(1)-gds:       build/$(1)/final.gds
$(1)-views:     build/$(1)/views.stamp build/$(1)/final.gds
$(1)-check: build/$(1)/$$(CHECK_STAGE).odb
	$$(call run_stage,$(1),check_floorplan,scripts/check_floorplan.tcl,$(SYNTH_THREADS))
	@grep "^check_floorplan" build/$(1)/logs/check_floorplan.log

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-global $(1)-place $(1)-report $(1)-image $(1)-check
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-patch $(1)-final $(1)-gds $(1)-views $(1)-routed-image
endef

VIEWS := lef slow fast typical

# Routed pictures show the outline, the macros and the upper wiring.
ROUTED_LAYERS := OUTLINE M4.OBS M5.OBS M4 M5 M6 M7

SLICE_VIEWS := build/rsc_slice/rsc_slice.lef build/rsc_slice/rsc_slice.lib
# SLICE_TIMING=build/rsc_slice/early puts the early views in their place.
SLICE_TIMING ?= build/rsc_slice
ifneq ($(SLICE_TIMING),build/rsc_slice)
export SLICE_TIMING
endif
SLICE_ROUTED_VIEWS := $(foreach corner,slow fast typical,$(SLICE_TIMING)/rsc_slice_$(corner).lib)
SLICE_LEFS  := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
TOP_LEFS    := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(abspath build/rsc_slice/rsc_slice.lef)

$(eval $(call level_rules,rsc_slice,,$(SLICE_LEFS),OUTLINE M1.PIN M4.OBS M5 M5.PIN,))
$(eval $(call level_rules,rsc_top,$(SLICE_VIEWS),$(TOP_LEFS),OUTLINE M1.PIN M4.OBS M5.OBS M4.PIN M6.PIN,build/rsc_slice/final.gds,$(SLICE_ROUTED_VIEWS)))

# ------------------------------------------------------------------------------
# Placed slice views for the top
# ------------------------------------------------------------------------------
# The top is placed from these with ideal clocks. Its stages from the clock
# tree on read the routed slice's views (rsc_slice-views), whose LEF takes
# the place of the placed one.
$(SLICE_VIEWS) &: build/rsc_slice/placed.odb flow/scripts/abstract.tcl
	$(call run_stage,rsc_slice,abstract,flow/scripts/abstract.tcl,$(SYNTH_THREADS))

rsc_slice-abstract: $(SLICE_VIEWS)

# Early timing views of the slice from its tree stage, for a trial of the
# top's tree: make rsc_slice-early-views, then the top's tree stage with
# SLICE_TIMING=build/rsc_slice/early.
build/rsc_slice/early/views.stamp: build/rsc_slice/cts.odb flow/scripts/views.tcl
	@mkdir -p build/rsc_slice/early
	@for view in slow fast typical; do \
	  echo "rsc_slice early views $$view"; \
	  LEVEL=rsc_slice VIEW=$$view VIEW_STAGE=cts FLOW_THREADS=$(SYNTH_THREADS) $(OPENROAD) -no_init -exit flow/scripts/views.tcl \
	    > build/rsc_slice/logs/early_views_$$view.log 2>&1 || { tail -20 build/rsc_slice/logs/early_views_$$view.log; exit 1; }; \
	done
	@touch $@

rsc_slice-early-views: build/rsc_slice/early/views.stamp

# ------------------------------------------------------------------------------
# CI: the slice through global placement
# ------------------------------------------------------------------------------
ci: CHECK_STAGE = global
ci: build/rsc_slice/global.odb
	$(call run_stage,rsc_slice,ci_check,flow/scripts/ci_check.tcl,$(SYNTH_THREADS))
	@grep "^ci_check" build/rsc_slice/logs/ci_check.log
	@$(MAKE) --no-print-directory -f flow/flow.mk CHECK_STAGE=global rsc_slice-check

# ------------------------------------------------------------------------------
# Floorplan checks: the slice as CI places it, and the planted bad case,
# which must fail
# ------------------------------------------------------------------------------
checks: CHECK_STAGE = global
checks: build/rsc_slice/global.odb
	@$(MAKE) --no-print-directory -f flow/flow.mk CHECK_STAGE=global rsc_slice-check
	@echo "rsc_slice check_floorplan on tests/cases/floorplan_wrong_pin_side.tcl"
	@if LEVEL=rsc_slice STAGE=global SETTINGS=tests/cases/floorplan_wrong_pin_side.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > build/rsc_slice/logs/check_floorplan_bad.log 2>&1; \
	  then echo "the bad case passed"; exit 1; \
	  else grep "^check_floorplan\|FAIL  settings" build/rsc_slice/logs/check_floorplan_bad.log; fi

.PHONY: ci checks rsc_slice-abstract rsc_slice-early-views
