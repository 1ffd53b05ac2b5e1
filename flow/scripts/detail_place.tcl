# ==============================================================================
# detail_place.tcl : setup repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $settings_file
read_stage global
source [file join $repo flow scripts rules.tcl]

set_placement_padding -masters $rule(padded_masters) \
  -left $rule(padding_sites) -right $rule(padding_sites)
# Repair may size scan flops (SDFH x1 to x4), never add clock gates or DFFHQx4.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer

# Block pins carry no slew limit of their own, so long nets into the slices
# and memories would go unbuffered without one for the whole design.
set_max_transition 320 [current_design]

# ------------------------------------------------------------------------------
# Legalise and repair
# ------------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_stage placed
