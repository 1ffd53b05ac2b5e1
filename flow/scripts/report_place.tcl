# ==============================================================================
# report_place.tcl : placed timing, area and cell mix
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_stage $stage
estimate_parasitics -placement
set reports [file join $build reports]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
check_setup -verbose > [file join $reports $stage.check_setup.rpt]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -digits 1 \
  > [file join $reports $stage.setup_paths.rpt]
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > [file join $reports $stage.setup_ends.rpt]

# Worst paths: slack, levels of logic, start and end
set paths [open [file join $reports $stage.worst_paths.rpt] w]
puts $paths [format "%9s %6s  %-50s %s" slack levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} { lappend cells [get_full_name $pin] }
  }
  puts $paths [format "%9.1f %6d  %-50s %s" [get_property $path_end slack] [llength $cells] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $paths

set block  [ord::get_db_block]
set wns    [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set counts [dict create cells 0 flops 0 slvt 0 lvt 0 rvt 0 taps 0 macros 0 buffers 0]
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} { dict incr counts taps; continue }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* $name] || [string match DFF* $name]} { dict incr counts flops }
  if {[string match BUF* $name]} { dict incr counts buffers }
  switch -glob $name {
    *_SL { dict incr counts slvt }
    *_L  { dict incr counts lvt }
    *_R  { dict incr counts rvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

set report [open [file join $reports $stage.summary.rpt] w]
puts $report [format "%-16s %s" level $level]
puts $report [format "%-16s %s" stage $stage]
puts $report [format "%-16s %.1f ps" wns $wns]
puts $report [format "%-16s %.1f ps" tns $tns]
puts $report [format "%-16s %.3f x %.3f um" die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
dict for {key value} $counts { puts $report [format "%-16s %d" $key $value] }
puts $report [format "%-16s %.1f %%" slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $report [format "%-16s %.1f um2" cell_area $cell_area]
puts $report [format "%-16s %.1f um2" macro_area $macro_area]
puts $report [format "%-16s %.1f um2" core_area $core_area]
puts $report [format "%-16s %.1f %%" utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [read [set channel [open [file join $reports $stage.summary.rpt]]]]
close $channel
