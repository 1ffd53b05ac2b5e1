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

# Without a clock tree the model's insertion is the delay of clock gates that
# drive hundreds of flops unbuffered (1.85 ns here). With ideal clocks the top
# takes the insertion off every output arc, so the placed view sets it to 0.
set view_file [open [file join $build $level.lib]]
set view [read $view_file]
close $view_file
set view [regsub -all {(timing_type : max_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[^"]*("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[^"]*} $view {\10.00000\20.00000}]
set view_file [open [file join $build $level.lib] w]
puts -nonewline $view_file $view
close $view_file
