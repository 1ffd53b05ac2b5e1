# ==============================================================================
# config.mk : rsc_slice synthesis settings for ORFS
# ==============================================================================

REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME     = rsc_slice
export DESIGN_NICKNAME = rsc_slice
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
export VERILOG_FILES = $(REPO_ROOT)/rtl/rsc_pkg.sv \
                       $(filter-out %/rsc_pkg.sv,$(sort $(wildcard $(REPO_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(REPO_ROOT)/flow/constraints/rsc_slice.sdc
export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ------------------------------------------------------------------------------
# Library and mapping
# ------------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT. The stock adder map and
# the generic ABC pass in synth are left out, since both cost delay here.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
