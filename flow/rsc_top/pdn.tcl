# ==============================================================================
# pdn.tcl : rsc_top power grid, M8 and M9 mesh over rails and slice pins
# ==============================================================================

source [file join [file dirname [info script]] .. scripts setup.tcl]
source $settings_file
read_stage scan

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M8 and M9 carry the mesh, M8 at half the M9 pitch. M5 straps collect the rails, and each crossing
# with M8 gets one stack whose M6 and M7 landings sit on routing tracks, which
# leaves out the reserved M7 tracks. An M8 strap is centred on a reserved M6
# track of the slices, so the landings over a slice take only free tracks.
# The M8 to M9 arrays need a wider cut pitch than the stock one.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer M8] -max_rows 1 -max_columns 1 -ongrid {M6 M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Slices and memories
# ------------------------------------------------------------------------------
# The slices' M5 strap pins join the mesh from M8 through single stacks.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers [list $strap_layer M8] -max_rows 1 -max_columns 1 -ongrid {M6 M7}

define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers [list M4 $strap_layer]

pdngen

# ------------------------------------------------------------------------------
# Stacks off the slices' reserved tracks
# ------------------------------------------------------------------------------
# Where an M8 strap crosses the end of a slice's M5 pins, pdngen centres the
# stack on the clipped crossing, and its M6 landing can miss the reserved
# tracks and touch the slice's M6 obstruction (two such stacks at the south
# ends of the mirrored slices were shorts in sign-off's routing check).
# Those stacks are taken out, their V5 to V7 cuts and M6 and M7 landings.
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  if {$via eq "NULL"} { return {} }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set block [ord::get_db_block]
set obstructions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lassign [$inst getLocation] origin_x origin_y
  set orient [$inst getOrient]
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set width  [$master getWidth]
  set height [$master getHeight]
  foreach obs [$master getObstructions] {
    if {[[$obs getTechLayer] getName] ne "M6"} continue
    lassign [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]] x0 y0 x1 y1
    if {$flip_x} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    if {$flip_y} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    lappend obstructions [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
                               [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
  }
}

proc touches {box rects} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
  }
  return 0
}

set dropped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set landings {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[touches $box $obstructions]} {
        lappend landings [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {![llength $landings]} continue
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layers [via_layers $box]
        if {[lindex $layers 1] ni {M6 M7 M8}} continue
      } elseif {[[$box getTechLayer] getName] ni {M6 M7}} {
        continue
      }
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach landing $landings {
        lassign $landing lx ly
        if {abs($cx - $lx) <= 100 && abs($cy - $ly) <= 1000} { lappend doomed $box; break }
      }
    }
    foreach box $doomed { odb::dbSBox_destroy $box }
    incr dropped [llength $landings]
  }
}
puts "pdn: $dropped stacks off the slices' reserved M6 tracks dropped"

write_stage pdn
