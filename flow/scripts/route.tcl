# ==============================================================================
# route.tcl : antennas, fill and detailed route from global_route.odb
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $settings_file
# ROUTE_ITERATIONS in the environment ends the detailed route after that
# many passes, markers and all, so that a level can go on to its GDS and
# sign-off run within a session while its route is worked on.
if {[info exists ::env(ROUTE_ITERATIONS)]} { set route_iterations $::env(ROUTE_ITERATIONS) }

# ------------------------------------------------------------------------------
# Views at two corners, and the global-route database with its guides
# ------------------------------------------------------------------------------
read_corner_views
read_db [file join $build global_route.odb]
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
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
# Antennas
# ------------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules, so there is nothing to
# repair unless a later kit adds them.
set antenna_rules 0
foreach layer [$tech getLayers] {
  if {[$layer hasDefaultAntennaRule]} { incr antenna_rules }
}
if {$antenna_rules} {
  repair_antennas -iterations $antenna_iterations
  check_placement -verbose
} else {
  puts "route: no antenna rules in the technology LEF, repair skipped"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
set fill_masters {}
foreach vt $vts {
  foreach cell [concat $decap_cells $filler_cells] { lappend fill_masters ${cell}_ASAP7_75t_$vt }
}
filler_placement -prefix FILL_ $fill_masters
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reserved tracks held open
# ------------------------------------------------------------------------------
source [file join $repo flow scripts reserved_tracks.tcl]
set blockages [hold_reserved_tracks]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route -output_drc [file join $reports route.drc.rpt] \
  -output_maze [file join $build logs route.maze.log] \
  -droute_end_iter $route_iterations -verbose 1

release_reserved_tracks $blockages

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_antennas -report_file [file join $reports route.antenna.rpt]
set markers 0
if {[file exists [file join $reports route.drc.rpt]]} {
  set drc_file [open [file join $reports route.drc.rpt]]
  set markers [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}
puts "route: $markers router DRC markers"

write_stage routed
