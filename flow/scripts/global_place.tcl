# ==============================================================================
# global_place.tcl : padding, global placement, scan stitching and repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $settings_file
read_stage pdn
source [file join $repo flow scripts rules.tcl]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set_placement_padding -masters $rule(padded_masters) \
  -left $rule(padding_sites) -right $rule(padding_sites)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer

# Block pins carry no slew limit of their own, so long nets into the slices
# and memories would go unbuffered without one for the whole design.
set_max_transition 320 [current_design]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The global placer counts no padding by master; the target density leaves
# room for it, and detailed placement applies it.
global_placement -timing_driven -routability_driven -skip_io -density $place_density

# Port registers go beside their pins and stay there while the rest is
# placed again around them.
if {[info exists port_register_sides]} {
  source [file join $repo flow scripts port_registers.tcl]
  detailed_placement
  foreach inst [dict keys $moved] { $inst setPlacementStatus FIRM }
  global_placement -timing_driven -routability_driven -skip_io -density $place_density
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source [file join $repo flow scripts scan_stitch.tcl]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
if {[info exists moved]} {
  foreach inst [dict keys $moved] { $inst setPlacementStatus PLACED }
}

global_connect
write_stage global
