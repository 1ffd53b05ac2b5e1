# ==============================================================================
# abstract.tcl : LEF and Liberty views of the placed slice
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_views
read_db [file join $build placed.odb]
source [file join $platform setRC.tcl]

# The views are written without the SDC's port drivers, because
# write_timing_model would count the clock port's driver into every arc.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

estimate_parasitics -placement
write_abstract_lef [file join $build $level.lef]
write_timing_model -library_name ${level}_ss [file join $build $level.lib]
