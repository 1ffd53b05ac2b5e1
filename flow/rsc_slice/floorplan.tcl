# ==============================================================================
# floorplan.tcl : rsc_slice outline, macros, tracks, taps and pins
# ==============================================================================

source [file join [file dirname [info script]] .. scripts setup.tcl]
source $settings_file

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_views
read_verilog [file join $build synth.v]
link_design $level
read_sdc $sdc_file
source [file join $repo flow scripts rules.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value}  { return [expr {double($value) / $::dbu}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }
proc snap_up   {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Cell area counts each flop as its scan twin, which the next stage puts in.
set cell_area  0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set row_height  0.270
set rows        [expr {int(floor(($die_height - $core_bottom - $core_top) / $row_height + 1e-9))}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {($cell_area + $macro_area) / $utilisation / $core_height}]
set die_width   [expr {$core_width + $core_left + $core_right}]
set die_width   [expr {ceil(($die_width - $width_phase) / $width_step) * $width_step + $width_phase}]
set core_xmax   [expr {$core_left + floor(($die_width - $core_left - $core_right) / 0.054 + 1e-9) * 0.054}]
set core_ymax   [expr {$core_bottom + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_xmax $core_ymax]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
# The kit's grid, with one track in four of the reserved layer left out.
set track_file [open [file join $platform openRoad make_tracks.tcl]]
foreach line [split [read $track_file] \n] {
  if {[regexp "^make_tracks $rule(reserved) " $line]} {
    regexp {(-[xy]_offset \S+ -[xy]_pitch \S+)} $line -> cross
    continue
  }
  if {[string trim $line] ne ""} { eval $line }
}
close $track_file
if {$rule(reserved_axis) eq "y"} {
  regexp {\-x_offset (\S+) -x_pitch (\S+)} $cross -> other_offset other_pitch
  foreach {offset pitch} $rule(routing_tracks) {
    make_tracks $rule(reserved) -x_offset $other_offset -x_pitch $other_pitch -y_offset $offset -y_pitch $pitch
  }
} else {
  regexp {\-y_offset (\S+) -y_pitch (\S+)} $cross -> other_offset other_pitch
  foreach {offset pitch} $rule(routing_tracks) {
    make_tracks $rule(reserved) -x_offset $offset -x_pitch $pitch -y_offset $other_offset -y_pitch $other_pitch
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Ways in pairs [W0 MY | channel | W1 R0] with backs abutting between pairs,
# then the aging macro MY, so that every pin edge (the left edge at R0) faces
# a channel or the logic to the east.
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return $found
}

proc way_index {inst} {
  if {![regexp {gen_way\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: no way index in [$inst getName]"
  }
  return $index
}

set ways  [lsort -command {apply {{a b} {expr {[way_index $a] - [way_index $b]}}}} [macros_of $way_master]]
set aging [macros_of $aging_master]
if {[llength $ways] < 3 || [llength $aging] != 1} {
  error "floorplan: [llength $ways] way and [llength $aging] aging macros"
}

# A channel follows every MY macro, whose pins face east.
set cursor $core_left
foreach inst [concat $ways $aging] {
  set width  [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set orient [expr {$inst in $ways && [way_index $inst] % 2 ? "R0" : "MY"}]
  set x [snap_up $cursor $macro_grid]
  set y [snap_down [expr {$core_ymax - $height}] 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set cursor [expr {$x + $width}]
  if {$orient eq "MY"} { set cursor [expr {$cursor + $macro_channel}] }
}
set macro_east $cursor

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
tapcell -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# One M5 track in pin_tracks from the inner (east) end, skipping the tracks
# that the supply straps and their spacing take. The clock comes first.
set pitch      [dict get [lef_layer $pin_layer] pitch]
set pin_width  [dict get [lef_layer $pin_layer] width]
set pin_space  [dict get [lef_layer $pin_layer] spacing]
set offset     [dict get [kit_track $pin_layer] offset]
set keepouts {}
for {set x [expr {$core_left + $strap_offset}]} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
  lappend keepouts [expr {$x - $pin_space - $pin_width / 2}] \
                   [expr {$x + 2 * $strap_width + $strap_spacing + $pin_space + $pin_width / 2}]
}
proc clear_of_straps {x} {
  foreach {low high} $::keepouts {
    if {$x > $low && $x < $high} { return 0 }
  }
  return 1
}

# Ports in this order of groups, any other port after them, bits ascending
set groups {clk rst_n scan_en test_mode
            tx_req tx_req_beats tx_valid tx_last tx_keep tx_user tx_data desc_valid desc_data
            in_credit scan_out scan_in
            in_valid in_first in_last in_keep in_info in_data cfg_valid cfg_addr cfg_data time_us
            tx_grant tx_stop desc_credit}
set keyed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  set rank [lsearch $groups $base]
  if {$rank < 0} { set rank [llength $groups] }
  lappend keyed [list $rank $base [expr {$bit eq "" ? -1 : $bit}] $name]
}
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -index 1 $keyed]
set ports [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 3}]

set track [expr {int(floor(($die_width - $core_right - $offset) / $pitch))}]
foreach port $ports {
  while {![clear_of_straps [expr {$offset + $track * $pitch}]]} { incr track -1 }
  set x [expr {$offset + $track * $pitch}]
  if {$x < $core_left} { error "floorplan: the south edge holds no more pins at $port" }
  place_pin -pin_name $port -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
  incr track -$pin_tracks
}
set pin_west [expr {$offset + ($track + $pin_tracks) * $pitch}]

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
set report [open [file join $build reports floorplan.rpt] w]
puts $report [format "%-18s %.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-18s %.3f x %.3f um" core [expr {$core_xmax - $core_left}] $core_height]
puts $report [format "%-18s %.1f um2" cell_area_scanned $cell_area]
puts $report [format "%-18s %.1f um2" macro_area $macro_area]
puts $report [format "%-18s %.3f" utilisation [expr {($cell_area + $macro_area) / (($core_xmax - $core_left) * $core_height)}]]
puts $report [format "%-18s %.3f um" macro_east $macro_east]
puts $report [format "%-18s %.3f to %.3f um" pin_span $pin_west [expr {$offset + [expr {int(floor(($die_width - $core_right - $offset) / $pitch))}] * $pitch}]]
close $report

write_stage floorplan
