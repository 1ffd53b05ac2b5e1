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

write_stage pdn
