# ==============================================================================
# rules.tcl : yield rules derived from the installed kit
# ==============================================================================
# Needs setup.tcl and a database with the kit's LEFs. Leaves the results in
# the array rule() and writes them to reports/rules.rpt.

# ------------------------------------------------------------------------------
# Kit layers from the technology LEF
# ------------------------------------------------------------------------------
set lef_file [open $tech_lef]
set lef_text [read $lef_file]
close $lef_file

proc lef_layer {name} {
  if {![regexp "\nLAYER $name\n(.*?)\nEND $name\n" $::lef_text -> body]} {
    error "rules: layer $name is not in $::tech_lef"
  }
  set layer [dict create pitch 0 width 0 spacing 0 widths {} wide_spacing {}]
  regexp {DIRECTION\s+(HORIZONTAL|VERTICAL)} $body -> direction
  regexp {\n\s*PITCH\s+([0-9.]+)} $body -> pitch
  regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width
  regexp {\n\s*SPACING\s+([0-9.]+)\s*;} $body -> spacing
  foreach key {direction pitch width spacing} {
    if {![info exists $key]} { error "rules: no $key for layer $name" }
    dict set layer $key [set $key]
  }
  if {[regexp {WIDTHTABLE\s+([0-9.\s]+);} $body -> widths]} {
    dict set layer widths [lsort -real $widths]
  } else {
    dict set layer widths [list $width]
  }
  # PARALLELRUNLENGTH 0 table: each row gives the spacing from a wire width up
  if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH\s+[0-9.]+\s+((?:WIDTH\s+[0-9.]+\s+[0-9.]+\s*)+);} $body -> rows]} {
    dict set layer wide_spacing [regexp -all -inline {[0-9.]+} [regsub -all WIDTH $rows ""]]
  }
  return $layer
}

# Spacing that a wire of this width needs to a minimum-width neighbour
proc spacing_for {layer width} {
  set spacing [dict get $layer spacing]
  foreach {from value} [dict get $layer wide_spacing] {
    if {$width > $from + 1e-9} { set spacing [expr {max($spacing, $value)}] }
  }
  return $spacing
}

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} { error "rules: $message would loosen the kit" }
}

# ------------------------------------------------------------------------------
# Kit track grid from the platform's track script
# ------------------------------------------------------------------------------
set track_file [open [file join $platform openRoad make_tracks.tcl]]
set track_text [read $track_file]
close $track_file

proc kit_track {name} {
  set axis [expr {[dict get [lef_layer $name] direction] eq "HORIZONTAL" ? "y" : "x"}]
  if {![regexp "make_tracks $name\[^\n\]*-${axis}_offset (\[0-9.\]+) -${axis}_pitch (\[0-9.\]+)" $::track_text -> offset pitch]} {
    error "rules: no $axis tracks for $name in the platform"
  }
  return [list axis $axis offset $offset pitch $pitch]
}

# ------------------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------------------
# The reserved layer's phase is the track index, modulo 4, that stays free.
array set level_rule [dict get {
  rsc_slice {signal {M1 M6} trunk {M5 M6} reserved M6 phase 1 every 4 landing {}}
  rsc_top   {signal {M1 M7} trunk {M6 M7} reserved M7 phase 2 every 4 landing M7}
} $level]

set rule(signal_layers) $level_rule(signal)
set rule(trunk_layers)  $level_rule(trunk)
set rule(reserved)      $level_rule(reserved)

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------
set reserved     $level_rule(reserved)
set every        $level_rule(every)
set phase        $level_rule(phase)
set kit_layer    [lef_layer $reserved]
set kit_grid     [kit_track $reserved]
set grid_pitch   [dict get $kit_grid pitch]
set grid_offset  [dict get $kit_grid offset]
require {abs($grid_pitch - [dict get $kit_layer pitch]) < 1e-9} \
  "a $reserved track pitch of $grid_pitch against the LEF's [dict get $kit_layer pitch]"
require {$every >= 2 && $phase >= 0 && $phase < $every} "reserving track $phase in $every"

set rule(reserved_axis)   [dict get $kit_grid axis]
set rule(reserved_offset) [format %.4f [expr {$grid_offset + $phase * $grid_pitch}]]
set rule(reserved_pitch)  [format %.4f [expr {$every * $grid_pitch}]]

# The routing grid keeps the other tracks of each group of four.
set rule(routing_tracks) {}
for {set index 0} {$index < $every} {incr index} {
  if {$index == $phase} continue
  lappend rule(routing_tracks) [format %.4f [expr {$grid_offset + $index * $grid_pitch}]] $rule(reserved_pitch)
}

# ------------------------------------------------------------------------------
# Widest strap between reserved tracks
# ------------------------------------------------------------------------------
# A reserved track holds a minimum-width wire. A strap between two of them
# must keep each width's spacing on both sides and be a width the kit allows.
set reserved_width [dict get $kit_layer width]
set rule(strap_width) 0
foreach width [dict get $kit_layer widths] {
  set room [expr {$rule(reserved_pitch) - $reserved_width - 2 * [spacing_for $kit_layer $width]}]
  if {$width <= $room + 1e-9} { set rule(strap_width) $width }
}
require {$rule(strap_width) >= [dict get $kit_layer width]} "no strap between reserved $reserved tracks"
if {$level_rule(landing) ne ""} {
  require {$level_rule(landing) eq $reserved} "landings on $level_rule(landing)"
}

# ------------------------------------------------------------------------------
# Padded masters
# ------------------------------------------------------------------------------
# Signal pins only, clock pins included; supplies are not counted.
set rule(padded_masters) {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set pins 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr pins }
    }
    if {$pins >= 5} { lappend rule(padded_masters) [$master getName] }
  }
}
set rule(padded_masters) [lsort -unique $rule(padded_masters)]
set rule(padding_sites)  1
require {$rule(padding_sites) >= 1} "padding of $rule(padding_sites) sites"
require {[llength $rule(padded_masters)] > 0} "an empty padded list"

# ------------------------------------------------------------------------------
# Layer limits
# ------------------------------------------------------------------------------
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach layer $level_rule(trunk) {
  require {[lsearch $layer_order $layer] <= [lsearch $layer_order [lindex $level_rule(signal) 1]]} \
    "a clock trunk on $layer above the signal layers"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open [file join $build reports rules.rpt] w]
puts $report [format "%-16s %s" level $level]
foreach key {signal_layers trunk_layers reserved reserved_axis reserved_offset reserved_pitch
             routing_tracks strap_width padding_sites} {
  puts $report [format "%-16s %s" $key $rule($key)]
}
puts $report [format "%-16s %d" padded_count [llength $rule(padded_masters)]]
foreach master $rule(padded_masters) { puts $report [format "%-16s %s" padded $master] }
close $report
