# ==============================================================================
# ci_check.tcl : constraints, macros and supplies of a placed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "global"}]
read_views
read_db [file join $build $stage.odb]
set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Every object query in the SDC must find something, in each mode. Endpoints
# are judged in func only: with shift's test enable held at 1, OpenSTA passes
# no edge through an ICG, so every gated register reads as unclocked there.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::ci_$query
  proc ::$query {args} [format {
    set found [ci_%s {*}$args]
    if {![llength $found]} { lappend ::failures "sdc: %s $args ($::env(SIGNOFF_MODE)) matches nothing" }
    return $found
  } $query $query]
}
set saved_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
foreach mode {shift func} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc_file
  if {$mode eq "func" && ![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops]} {
    lappend failures "sdc: check_setup is not clean in $mode"
  }
}
foreach query $queries {
  rename ::$query {}
  rename ::ci_$query ::$query
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 1 || $y % 1} { lappend failures "macro: $name is off the manufacturing grid" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 20} { lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$open_supplies > 20} { lappend failures "supply: [expr {$open_supplies - 20}] more open supply pins" }
# Before legalisation only macros and taps stand on the grid.
set grid_scope [expr {$stage eq "global" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
if {$stage ne "global" && [catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

if {$saved_mode ne ""} { set ::env(SIGNOFF_MODE) $saved_mode }
if {[llength $failures]} {
  puts "ci_check: [llength $failures] failures"
  foreach failure $failures { puts "  $failure" }
  exit 1
}
puts "ci_check: $level $stage clean"
