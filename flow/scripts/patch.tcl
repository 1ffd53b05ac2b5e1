# ==============================================================================
# patch.tcl : crowded windows of the repaired database spread and routed again
# ==============================================================================
# Reads eco.odb and writes patch.odb, which the finish stage reads. Each
# window of patch_windows (x0 y0 x1 y1 in um) is a place where the router
# left markers because the cells stand too close: on the rebuilt slice,
# 1,176 cells filled 89% of a 14 x 14 um window by the in_data pins, most of
# them the ECO's hold buffers of the port registers. The movable cells that
# touch a window get patch_padding sites of padding on each side and are
# legalised again with every other cell locked, so that some of them move
# out to free rows nearby. Every net of a cell that touched a window, and
# every net named in the ECO route's markers, loses its wires; the global
# route is redone
# incrementally and the detailed route runs on the whole database. Without
# patch_windows the database goes on unchanged.

source [file join [file dirname [info script]] setup.tcl]
source $settings_file

read_corner_views
read_db [file join $build eco.odb]
source [file join $platform setRC.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
source [file join $repo flow scripts rules.tcl]
source [file join $repo flow scripts reserved_tracks.tcl]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports [file join $build reports]

if {![info exists patch_windows] || ![llength $patch_windows]} {
  puts "patch: no window, database kept"
  write_stage patch
  exit
}

set_routing_layers -signal [join $route_layers -] -clock [join $rule(trunk_layers) -]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Cells in the windows
# ------------------------------------------------------------------------------
proc in_window {box window} {
  lassign $window x0 y0 x1 y1
  set dbu $::dbu
  return [expr {[$box xMax] > $x0 * $dbu && [$box xMin] < $x1 * $dbu &&
                [$box yMax] > $y0 * $dbu && [$box yMin] < $y1 * $dbu}]
}

proc movable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$inst getPlacementStatus] ne "PLACED"} { return 0 }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

remove_fillers
set before {}
set spread {}
set touching {}
set spread_names {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  foreach window $patch_windows {
    if {![in_window [$inst getBBox] $window]} continue
    dict set touching [$inst getName] 1
    if {[movable $inst]} { lappend spread $inst; dict set spread_names [$inst getName] 1 }
    break
  }
}
set area 0.0
foreach inst $spread {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "patch: %d movable cells touch the windows, %.1f um2" [llength $spread] $area]
if {![llength $spread]} { error "patch: no movable cell in $patch_windows" }

# ------------------------------------------------------------------------------
# Spread
# ------------------------------------------------------------------------------
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spread_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# set_placement_padding -instances goes through the timing network's
# names, which the escaped brackets of the flat netlist defeat; the placer's
# own call takes the database's cells.
foreach inst $spread { dpl::set_padding_inst $inst $patch_padding $patch_padding }
set_placement_padding -masters $rule(padded_masters) \
  -left $rule(padding_sites) -right $rule(padding_sites)
detailed_placement -max_displacement $patch_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved {}
foreach inst $spread {
  if {[$inst getLocation] ne [dict get $before [$inst getName]]} { dict set moved [$inst getName] 1 }
}
set outside 0
foreach inst $spread {
  set inside 0
  foreach window $patch_windows { if {[in_window [$inst getBBox] $window]} { set inside 1 } }
  if {!$inside} { incr outside }
}
puts "patch: [dict size $moved] cells moved, $outside of them now outside the windows"

# ------------------------------------------------------------------------------
# Wires off and routes again
# ------------------------------------------------------------------------------
# Nets in the markers that the ECO's route left
set marker_nets {}
set report [file join $reports eco.drc.rpt]
if {[file exists $report]} {
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source $sources {
      regsub {^net:} $source {} source
      dict set marker_nets $source 1
    }
  }
  close $channel
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set touched [dict exists $marker_nets [$net getName]]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touching [[$iterm getInst] getName]]} { set touched 1; break }
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "patch: $rerouted nets to route again"
global_route -end_incremental -allow_congestion \
  -congestion_report_file [file join $reports patch.congestion.rpt]

set fill_masters {}
foreach vt $vts {
  foreach cell [concat $decap_cells $filler_cells] { lappend fill_masters ${cell}_ASAP7_75t_$vt }
}
filler_placement -prefix FILL_PATCH_ $fill_masters
check_placement -verbose
global_connect

# A pin without access point (DRT-1231) on a net that was not touched
# stops the router: that cell's nets lose their wires too, and the route
# starts again, up to eco_access_retries times (as in eco.tcl).
set blockages [hold_reserved_tracks]
set attempt 0
set route_log [file join $build logs patch_detailed_route.log]
while {[catch {tee -file $route_log [list detailed_route -output_drc [file join $reports patch.drc.rpt] \
                 -droute_end_iter $route_iterations -verbose 1]} message]} {
  incr attempt
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  set found [regexp {Pin ([^ ]+)/([^/ ]+) does not have access point} $text -> name pin]
  if {!$found} { set found [regexp {No access point for ([^ ]+)/([^/ ]+) \(} $text -> name pin] }
  if {$attempt > $eco_access_retries || $message ne "DRT-1231" || !$found} {
    error "patch: detailed route stopped ($message)"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} { error "patch: detailed route stopped on $name/$pin, no such cell: $message" }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "patch: no access point on $name/$pin, $cleared of its nets cleared, route again ($attempt)"
}
release_reserved_tracks $blockages

set markers 0
if {[file exists [file join $reports patch.drc.rpt]]} {
  set channel [open [file join $reports patch.drc.rpt]]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "patch: $markers router DRC markers"
write_stage patch
