# ==============================================================================
# rsc_slice.sdc : slice constraints, func and shift modes
# ==============================================================================

# SIGNOFF_MODE selects the mode. Without it the flow times func with the
# scan controls left free, so that their nets are buffered and shift paths
# are repaired along with the functional ones.
set mode func
set held 0
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
  set held 1
}
if {$mode ni {func shift}} {
  error "rsc_slice.sdc: unknown mode '$mode'"
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
set period [expr {$mode eq "func" ? 943.0 : 10000.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# Function holds both scan controls low; shift holds both high, which also
# opens every clock gate through its test enable.
set test_value [expr {$mode eq "shift" ? 1 : 0}]
if {$held} {
  set_case_analysis $test_value [get_ports scan_en]
  set_case_analysis $test_value [get_ports test_mode]
} else {
  # Flow only: a change of scan_en or test_mode is timed in no mode, since
  # every mode holds both, so their own paths are left out here.
  set_false_path -from [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they carry 10% each way.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# Every slice port is registered inside the slice and again at the top, so the
# cycle is split about evenly at the pin. Shift gives every port 30%.
#
# An input is launched by a top register, clocked near the slice's mean
# arrival, so it changes at least that register's clock-to-output and wire
# after the mean. The inputs therefore keep 80 ps in hand for hold, and the
# top's own hold repair supplies what the flat timing needs beyond that:
# with a minimum of zero, the slice's OCV on its whole insertion put 2,700
# hold buffers beside the input pins, where the rows had no room for them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {$mode eq "func" ? 0.5 * $period : 0.3 * $period}]
set input_hold 80.0

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  {*}$outside -max $budget     $inputs
set_input_delay  {*}$outside -min $input_hold $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0       $outputs
