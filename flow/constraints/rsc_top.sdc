# ==============================================================================
# rsc_top.sdc : top constraints, func and shift modes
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
  error "rsc_top.sdc: unknown mode '$mode'"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set period    [expr {$mode eq "func" ? 943.0  : 10000.0}]
set tb_period [expr {$mode eq "func" ? 4000.0 : 10000.0}]
create_clock -name clk    -period $period    [get_ports clk]
create_clock -name tb_clk -period $tb_period [get_ports tb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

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
set_load 4  [all_outputs]
set_load 10 [get_ports {irq_tdata[*] irq_tvalid}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The moderation SRAMs have a typical view only, so they carry 10% each way.
set srams [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams

# ------------------------------------------------------------------------------
# Crossings and asynchronous resets
# ------------------------------------------------------------------------------
# The microsecond toggle is the only signal from tb_clk into clk, and it
# enters through a two-flop synchroniser. Its wire is held to one clk period
# so that the first stage sees each edge within a cycle; hold between the two
# unrelated clocks has no meaning.
set_max_delay -ignore_clock_latency $period -from [get_clocks tb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks clk]

# Both resets are asserted asynchronously at the port and reach only the first
# stage of their domain's synchroniser. Each is bounded by one period of its
# own clock, and has no hold relation to it.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $tb_period -from [get_ports tb_rst_n]
set_false_path -hold -from [get_ports tb_rst_n]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside    [at_mean_arrival clk]
set tb_outside [at_mean_arrival tb_clk]

if {$mode eq "func"} {
  set rx_budget   330
  set tx_budget   377
  set irq_budget  470
} else {
  set rx_budget   [expr {0.3 * $period}]
  set tx_budget   [expr {0.3 * $period}]
  set irq_budget  [expr {0.3 * $period}]
}

# Ingress from the parser
set rx_inputs  [get_ports {rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser[*] rx_tvalid}]
set rx_outputs [get_ports rx_tready]
set_input_delay  {*}$outside -max $rx_budget $rx_inputs
set_input_delay  {*}$outside -min 0          $rx_inputs
set_output_delay {*}$outside -max $rx_budget $rx_outputs
set_output_delay {*}$outside -min 0          $rx_outputs

# Egress and descriptors to the DMA engine
set tx_inputs  [get_ports {tx_tready desc_tready}]
set tx_outputs [get_ports {tx_tdata[*] tx_tkeep[*] tx_tlast tx_tuser[*] tx_tvalid desc_tdata[*] desc_tvalid}]
set_input_delay  {*}$outside -max $tx_budget $tx_inputs
set_input_delay  {*}$outside -min 0          $tx_inputs
set_output_delay {*}$outside -max $tx_budget $tx_outputs
set_output_delay {*}$outside -min 0          $tx_outputs

# Interrupt events
set irq_inputs  [get_ports irq_tready]
set irq_outputs [get_ports {irq_tdata[*] irq_tvalid}]
set_input_delay  {*}$outside -max $irq_budget $irq_inputs
set_input_delay  {*}$outside -min 0           $irq_inputs
set_output_delay {*}$outside -max $irq_budget $irq_outputs
set_output_delay {*}$outside -min 0           $irq_outputs

# Scan, 30% of each chain's clock in both modes; chain 32 is in tb_clk. The
# ports carry nothing at speed in func, but a budget of zero against the mean
# clock arrival would leave them unjudged, so func keeps the shift share.
set scan_share     0.3
set scan_budget    [expr {$scan_share * $period}]
set tb_scan_budget [expr {$scan_share * $tb_period}]
set clk_scan_in    {}
set clk_scan_out   {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set scan_inputs    [get_ports [concat scan_en test_mode $clk_scan_in]]
set scan_outputs   [get_ports $clk_scan_out]
set tb_scan_in     [get_ports {scan_in[32]}]
set tb_scan_out    [get_ports {scan_out[32]}]
set_input_delay  {*}$outside    -max $scan_budget    $scan_inputs
set_input_delay  {*}$outside    -min 0               $scan_inputs
set_output_delay {*}$outside    -max $scan_budget    $scan_outputs
set_output_delay {*}$outside    -min 0               $scan_outputs
set_input_delay  {*}$tb_outside -max $tb_scan_budget $tb_scan_in
set_input_delay  {*}$tb_outside -min 0               $tb_scan_in
set_output_delay {*}$tb_outside -max $tb_scan_budget $tb_scan_out
set_output_delay {*}$tb_outside -min 0               $tb_scan_out

if {$mode eq "func"} {
  # The tester samples scan_out only while shifting, which the shift mode
  # times at 10 ns; in function the chains' last flops drive the pins, but no
  # receiver samples them at speed (interface specification, 1.1).
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
