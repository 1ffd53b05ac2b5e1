# ==============================================================================
# global_route.tcl : trunk rule, hold on placement parasitics, global route
# and repair on its parasitics; writes global_route.odb for route.tcl
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $settings_file

# ------------------------------------------------------------------------------
# Views at two corners
# ------------------------------------------------------------------------------
read_corner_views
read_db [file join $build cts.odb]
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
source [file join $repo flow scripts rules.tcl]

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set reports [file join $build reports]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set_placement_padding -masters $rule(padded_masters) \
  -left $rule(padding_sites) -right $rule(padding_sites)
# Repair may size scan flops (SDFH x1 to x4), never add clock gates or DFFHQx4.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]
set_routing_layers -signal [join $route_layers -] -clock [join $rule(trunk_layers) -]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_max_transition 320 [current_design]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Each port that meets logic gets its buffer ahead of the route, which sees
# it. From the ECO, 561 of them took a full reroute on the slice (-32.4 ps
# at SS went to -115.5 ps). Packed by the pins, they held the slice's worst
# static drop, so each keeps two free sites either side, and port registers
# by the pins push them past the legaliser's default reach.
source [file join $repo flow scripts port_buffers.tcl]
set pin_buffers [buffer_ports pin_buffer]
puts "route: [llength $pin_buffers] port buffers inserted"
if {[llength $pin_buffers]} {
  set_placement_padding -instances [get_cells $pin_buffers] -left 2 -right 2
  detailed_placement -max_displacement {100 60}
}

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------
# Clock nets that drive only buffers and clock gates are the trunk. On the
# trunk layers they take trunk_width and trunk_spacing times the minimum, or
# the default rule where both are 1. A wider wire breaks the kit's rule that
# a via be as wide as the wire it lands on (V4.M5.AUX.2, V5.M6.AUX.2), and
# M6 allows no width between 0.032 and 0.160 um.
set widths   {}
set spacings {}
foreach name $rule(trunk_layers) {
  set layer [$tech findLayer $name]
  lappend widths   $name [expr {$trunk_width * [$layer getWidth] / double($dbu)}]
  lappend spacings $name [expr {$trunk_spacing * [$layer getSpacing] / double($dbu)}]
}
set trunk_rule NULL
if {$trunk_width != 1 || $trunk_spacing != 1} {
  create_ndr -name trunk -width $widths -spacing $spacings
  set trunk_rule [$block findNonDefaultRule trunk]
}

proc driven_gates {net} {
  set gates 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [regexp {^(BUF|INV|ICG)} [$master getName]]} {
      incr gates
    } else {
      incr sinks
    }
  }
  return [list $gates $sinks]
}

set queue [list [$block findNet clk]]
set seen  {}
set trunks 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  $net setSigType CLOCK
  lassign [driven_gates $net] gates sinks
  if {$gates && !$sinks && $trunk_rule ne "NULL"} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
puts "route: trunk rule on $trunks clock nets"

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
# Where the tree stage leaves hold (cts_hold 0), it is repaired here on
# placement parasitics, so that its margin can change without a new tree.
# On global-route parasitics every buffer reroutes its nets, and a pass over
# 2,597 endpoints had not placed one after 20 minutes.
if {!$cts_hold} {
  estimate_parasitics -placement
  # hold_delay_cells, where a level names them, serve this repair only.
  if {[info exists hold_delay_cells]} { unset_dont_use [get_lib_cells $hold_delay_cells] }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_utilization $repair_utilisation -max_buffer_percent $hold_buffer_percent
  if {[info exists hold_delay_cells]} { set_dont_use [get_lib_cells $hold_delay_cells] }
  detailed_placement
  check_placement -verbose
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Overflow left after the congestion rounds goes on to the detailed router,
# and the report keeps where it was.
global_route -congestion_report_file [file join $reports route.congestion.rpt] -verbose \
  -congestion_iterations $congestion_rounds -allow_congestion
estimate_parasitics -global_routing
puts "route: global route, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------
# Slew and capacitance keep slew_margin and cap_margin percent in hand, since
# the detailed route's detours raise them past these estimates.
# Repeaters over a slice lie up to half its height from a row, past the
# legaliser's default reach (DPL-0036 on four of them at the top).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement -max_displacement {100 60}
global_route -end_incremental -allow_congestion -congestion_report_file [file join $reports route.congestion_design.rpt]

# Setup repair here is left out where route_setup_repair is 0: at the top,
# whose global route left overflow around the merge region, it had not
# finished its first pass over 1,560 endpoints after 15 minutes, since
# every move reroutes its nets.
if {$route_setup_repair} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -max_utilization $repair_utilisation
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file [file join $reports route.congestion_timing.rpt]
}
check_placement -verbose

estimate_parasitics -global_routing
set global_report [open [file join $reports route.global.rpt] w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $global_report [format "%-22s %.1f ps" "setup_wns_$corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $global_report [format "%-22s %.1f ps" "setup_tns_$corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $global_report [format "%-22s %.1f ps" "hold_wns_$corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $global_report
write_db [file join $build global_route.odb]
puts [read [set channel [open [file join $reports route.global.rpt]]]]
close $channel
sta::redirect_file_begin [file join $reports route.global_paths.rpt]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 20 -format end
sta::redirect_file_end

