# ==============================================================================
# config.mk : rsc_top synthesis settings for ORFS
# ==============================================================================

REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME     = rsc_top
export DESIGN_NICKNAME = rsc_top
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
export VERILOG_FILES = $(REPO_ROOT)/rtl/rsc_pkg.sv \
                       $(filter-out %/rsc_pkg.sv,$(sort $(wildcard $(REPO_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(REPO_ROOT)/flow/constraints/rsc_top.sdc
export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------------------
# Memories and the hardened slice
# ------------------------------------------------------------------------------
# The slice is a black box from its RTL ports. Its Liberty view stays out of
# synthesis, since that cell has none of the RTL's parameters and the
# hierarchy check stops on it; the placement stages read it. The slice's own
# memory views are read, because the front end parses every RTL file and
# stops at an unknown module even where the slice hides it.
export SYNTH_BLACKBOXES       = rsc_slice
export SYNTH_CANONICALIZE_TCL = $(REPO_ROOT)/flow/rsc_top/synth_canonicalize.tcl
export SLICE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(REPO_ROOT)/build/rsc_slice/rsc_slice.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(SLICE_MACRO_LIBS)

# ------------------------------------------------------------------------------
# Library and mapping
# ------------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT. The stock adder map and
# the generic ABC pass in synth are left out, since both cost delay here.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
# ABC_AREA = 1 selects the ABC script that maps for delay. With the other
# script the descriptor merge's arbitration came out 18 to 21 gates deep, and
# the placed top missed setup by 76.9 ps at SS; with this one, by 2.1 ps.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 943
