# ==============================================================================
# floorplan.tcl : rsc_top outline, slices, memories, tracks, taps and pins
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
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }
proc snap_up   {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set slice_width  [um [[$db findMaster $slice_master] getWidth]]
set slice_height [um [[$db findMaster $slice_master] getHeight]]
set edge         [snap_down $channel $slice_grid]
set east_x       [snap_up [expr {2 * $edge + $slice_width}] $slice_grid]
set die_width    [expr {$east_x + $slice_width + $edge}]
set die_height   [expr {round($die_width / $ratio * 1000) / 1000.0}]
set north_y      [snap_down [expr {$die_height - $edge - $slice_height}] $slice_grid]
set spine_low    [expr {$edge + $slice_height}]
set spine_high   $north_y
if {$spine_high - $spine_low < 42.0} {
  error "floorplan: the spine is [expr {$spine_high - $spine_low}] um, below the 42 um memories"
}

set rows      [expr {int(floor(($die_height - 2 * $core_margin) / 0.27))}]
set core_xmax [expr {$core_margin + floor(($die_width - 2 * $core_margin) / 0.054) * 0.054}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_xmax [expr {$core_margin + $rows * 0.27}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
# The kit's grid, with one track in four of the reserved layer left out.
set track_file [open [file join $platform openRoad make_tracks.tcl]]
foreach line [split [read $track_file] \n] {
  if {[regexp "^make_tracks $rule(reserved) " $line]} {
    regexp {\-y_offset (\S+) -y_pitch (\S+)} $line -> other_offset other_pitch
    continue
  }
  if {[string trim $line] ne ""} { eval $line }
}
close $track_file
foreach {offset pitch} $rule(routing_tracks) {
  make_tracks $rule(reserved) -x_offset $offset -x_pitch $pitch -y_offset $other_offset -y_pitch $other_pitch
}

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
# Every slice faces its ports toward the spine and its inner end to the centre.
set slice_places [dict create \
  u_slice0 [list $edge   $north_y] \
  u_slice1 [list $east_x $north_y] \
  u_slice2 [list $edge   $edge] \
  u_slice3 [list $east_x $edge]]
dict for {name orient} $slice_orients {
  place_macro -macro_name $name -location [dict get $slice_places $name] -orientation $orient
}

# ------------------------------------------------------------------------------
# Moderation memories
# ------------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
proc bank_index {inst} {
  if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} { return 0 }
  return $index
}
set srams [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $srams]
set sram_height [um [[$db findMaster $sram_master] getHeight]]
set sram_y [snap_down [expr {($spine_low + $spine_high - $sram_height) / 2}] 0.048]
set cursor [snap_up [expr {$sram_start * $die_width}] 0.432]
set position 0
foreach inst $srams {
  set orient [expr {$position % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $cursor $sram_y] -orientation $orient
  set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]] + ($position % 2 ? 0 : $sram_channel)}]
  incr position
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
tapcell -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Outer channels
# ------------------------------------------------------------------------------
# The channels between the slices and the north and south edges reach the
# spine only across a slice, on the few tracks that its abstract leaves
# open. Repair buffers on the south pins' nets stood in them, and their wires
# across the slices held most of the global route's overflow, so these
# channels take no cells, and lose the taps that would stand alone there.
# The middle channel stays open.
set core [$block getCoreArea]
set slice_east [expr {$edge + $slice_width}]
set core_low   [um [$core yMin]]
set south_top  [expr {$core_low + [snap_down [expr {$edge - $core_low}] 0.27]}]
set north_top  [expr {$core_low + [snap_up [expr {$north_y + $slice_height - $core_low}] 0.27]}]
foreach {x0 y0 x1 y1} [list \
  [um [$core xMin]] $core_low $slice_east $south_top \
  $east_x $core_low [um [$core xMax]] $south_top \
  [um [$core xMin]] $north_top $slice_east [um [$core yMax]] \
  $east_x $north_top [um [$core xMax]] [um [$core yMax]]] {
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] left bottom right top
  odb::dbBlockage_create $block $left $bottom $right $top
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      odb::dbInst_destroy $inst
    }
  }
}

# The middle channel's rows in those bands keep cells, and their taps stood
# in the boxes above, so each gets one at the channel's middle.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set middle_x [expr {round(($slice_east + $east_x) / 2.0 / 0.054) * round(0.054 * $dbu)}]
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [$box yMin]]
  if {$y >= $south_top && $y < $north_top} continue
  if {[$box xMin] > $middle_x || [$box xMax] < $middle_x} continue
  set tap [odb::dbInst_create $block $tap_master middle_tap_$added_taps]
  $tap setOrient [$row getOrient]
  $tap setLocation [expr {[$box xMin] + (($middle_x - [$box xMin]) / round(0.054 * $dbu)) * round(0.054 * $dbu)}] [$box yMin]
  $tap setPlacementStatus FIRM
  incr added_taps
}
puts "floorplan: $added_taps taps in the middle channel's outer rows"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Each side takes its ports in declaration order, bits ascending, on the
# side's layers at the given track spacing, centred on the side's anchor.
# The handshake pins of a side sit together at the anchor.
set port_order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  if {$bit eq ""} { set bit -1 }
  lappend port_order [list $base $bit $name]
}

proc side_of {name} {
  foreach {pattern side} $::pin_sides {
    if {[string match $pattern $name]} { return $side }
  }
  error "floorplan: no side for port $name"
}

set by_side {}
set bus_order {}
foreach entry $port_order {
  lassign $entry base bit name
  if {![dict exists $bus_order $base]} { dict set bus_order $base [dict size $bus_order] }
  dict lappend by_side [side_of $name] [list [dict get $bus_order $base] $bit $name]
}

set anchors [dict create \
  west  [expr {($spine_low + $spine_high) / 2}] \
  east  [expr {($spine_low + $spine_high) / 2}] \
  north [expr {($edge + $slice_width + $east_x) / 2}] \
  south [expr {($edge + $slice_width + $east_x) / 2}]]

dict for {side entries} $by_side {
  set ports  [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {lindex $entry 2}]

  # Handshake pins side by side in the middle, buses either side
  set handshake [lmap port $handshake_pins {if {$port ni $ports} continue; set port}]
  set buses     [lmap port $ports {if {$port in $handshake_pins} continue; set port}]
  set middle    [expr {[llength $buses] / 2}]
  set ports     [concat [lrange $buses 0 [expr {$middle - 1}]] $handshake [lrange $buses $middle end]]

  set layers [dict get $side_layers $side]
  set step   [dict get $side_tracks $side]
  set upright [expr {$side in {west east}}]
  set extent [expr {$upright ? $die_height : $die_width}]
  set anchor [dict get $anchors $side]

  # Candidate tracks of every layer, nearest the anchor first
  set candidates {}
  foreach layer $layers {
    set grid   [kit_track $layer]
    set pitch  [dict get $grid pitch]
    set offset [dict get $grid offset]
    set first  [expr {int(ceil(($core_margin - $offset) / $pitch))}]
    set last   [expr {int(floor(($extent - $core_margin - $offset) / $pitch))}]
    for {set track $first} {$track <= $last} {incr track $step} {
      lappend candidates [list [expr {$offset + $track * $pitch}] $layer]
    }
  }
  set candidates [lsort -real -index 0 $candidates]
  set nearest [lsort -real -command {apply {{a b} {
    upvar 1 anchor anchor
    expr {abs([lindex $a 0] - $anchor) < abs([lindex $b 0] - $anchor) ? -1 : 1}
  }}} $candidates]
  if {[llength $nearest] < [llength $ports]} { error "floorplan: $side edge holds [llength $nearest] pins" }
  set chosen [lsort -real -index 0 [lrange $nearest 0 [expr {[llength $ports] - 1}]]]

  foreach port $ports slot $chosen {
    lassign $slot position layer
    set width [dict get [lef_layer $layer] width]
    switch $side {
      west  { set location [list [expr {$pin_length / 2}] $position] ; set size [list $pin_length $width] }
      east  { set location [list [expr {$die_width - $pin_length / 2}] $position] ; set size [list $pin_length $width] }
      south { set location [list $position [expr {$pin_length / 2}]] ; set size [list $width $pin_length] }
      north { set location [list $position [expr {$die_height - $pin_length / 2}]] ; set size [list $width $pin_length] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  }
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
set report [open [file join $build reports floorplan.rpt] w]
puts $report [format "%-14s %.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-14s %.3f x %.3f um" slice $slice_width $slice_height]
puts $report [format "%-14s %.3f to %.3f um" spine $spine_low $spine_high]
puts $report [format "%-14s %.3f um" edge_channel $edge]
puts $report [format "%-14s %.3f um" mid_channel [expr {$east_x - $edge - $slice_width}]]
close $report

write_stage floorplan
