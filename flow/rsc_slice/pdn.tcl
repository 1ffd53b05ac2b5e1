# ==============================================================================
# pdn.tcl : rsc_slice power grid, M1 and M2 rails with M5 strap pins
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
# The straps are the block's supply pins. Nothing goes on M6, whose free
# tracks belong to the top.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The SRAMs' supply pins are M4 bars under the M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells [list $way_master $aging_master] -halo [lrepeat 4 [expr {[info exists pdn_halo] ? $pdn_halo : $macro_halo}]]
add_pdn_connect -grid srams -layers [list M4 $strap_layer]

pdngen

write_stage pdn
