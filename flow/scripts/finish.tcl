# ==============================================================================
# finish.tcl : final database, extraction and figures
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $settings_file

# ------------------------------------------------------------------------------
# Views at two corners
# ------------------------------------------------------------------------------
read_corner_views
read_db [file join $build eco.odb]
source [file join $platform setRC.tcl]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports [file join $build reports]

# ------------------------------------------------------------------------------
# Placement and supplies
# ------------------------------------------------------------------------------
# Fill went in ahead of detailed routing (route.tcl, eco.tcl).
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------
# A net that keeps a port's name after the port has moved to another net
# (a scan chain's old end, whose buffers kept the name) is written by
# write_verilog as the port's own wire, which then has two drivers: the
# slice's first routed netlist had two, scan_out[5] and scan_out[7]. Such a
# net is renamed; the layout does not change.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  set base "[string map {\[ _ \] {}} [$bterm getName]]_internal"
  set name $base
  set suffix 0
  while {[$block findNet $name] ne "NULL"} { set name "$base[incr suffix]" }
  $net rename $name
  incr renamed
}
puts "finish: $renamed nets renamed off a port's name"

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_stage final
write_def [file join $build final.def]
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only [file join $build final.v]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules. Each corner reads the SPEF on its
# own, or the fast corner keeps the slow corner's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set spef [file join $build final.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set ::clock_tree_built 1
read_sdc $sdc_file

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
sta::redirect_file_begin [file join $reports final.timing.rpt]
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay min -scenes fast -group_path_count 20 -format end
report_checks -path_delay min -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_parasitic_annotation
sta::redirect_file_end

# Latest rising clock arrival at a pin at one corner, in ps
proc clock_arrival {pin corner} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $corner} continue
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
  }
  return $latest
}

# Registers of clk, SRAMs and blocks aside, each SRAM's lead on the
# registers that drive its inputs, and each block's clock pin
set clock_report {}
set registers {}
set srams {}
set blocks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_property [get_cells -of_objects $pin] ref_name]
  if {$name in $macro_names} {
    lappend srams $pin
  } elseif {[[[ord::get_db] findMaster $name] isBlock]} {
    lappend blocks $pin
  } else {
    lappend registers $pin
  }
}
foreach corner {slow fast} {
  set arrivals [lmap pin $registers { clock_arrival $pin $corner }]
  set arrivals [lsort -real [lsearch -all -inline -not $arrivals {}]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend clock_report [format "%-22s %.1f ps" "insertion_$corner" [lindex $arrivals end]]
  lappend clock_report [format "%-22s %.1f ps" "mean_arrival_$corner" $mean]
  lappend clock_report [format "%-22s %.1f ps" "spread_$corner" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
foreach block_pin $blocks {
  foreach corner {slow fast} {
    lappend clock_report [format "%-22s %.1f ps  %s" "block_clock_$corner" [clock_arrival $block_pin $corner] [get_full_name $block_pin]]
  }
}
foreach sram_pin $srams {
  set cell [get_cells -of_objects $sram_pin]
  set launch {}
  foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} { lappend launch $pin }
  }
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin $launch { set sum [expr {$sum + [clock_arrival $pin $corner]}] }
    set lead [expr {$sum / max(1, [llength $launch]) - [clock_arrival $sram_pin $corner]}]
    lappend clock_report [format "%-22s %.1f ps  %s" "sram_lead_$corner" $lead [get_full_name $cell]]
  }
}

# Cells and area, fill, decap and taps aside; utilisation counts the taps
set cells 0
set cell_area 0.0
set macro_area 0.0
set fill 0
set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller] || [regexp {^(DECAP|FILLER)} [$master getName]]} {
    incr fill
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open [file join $reports final.summary.rpt] w]
puts $report [format "%-22s %s" level $level]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-22s %.1f ps" "setup_wns_$corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $report [format "%-22s %.1f ps" "setup_tns_$corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $report [format "%-22s %.1f ps" "hold_wns_$corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $report [format "%-22s %.1f ps" "hold_tns_$corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
foreach line $clock_report { puts $report $line }
puts $report [format "%-22s %d" cells $cells]
puts $report [format "%-22s %d" taps $taps]
puts $report [format "%-22s %d" fill_and_decap $fill]
puts $report [format "%-22s %.1f um2" cell_area $cell_area]
puts $report [format "%-22s %.1f um2" macro_area $macro_area]
puts $report [format "%-22s %.1f um2" core_area $core_area]
puts $report [format "%-22s %.1f %%" utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report
puts [read [set channel [open [file join $reports final.summary.rpt]]]]
close $channel
