# ==============================================================================
# synth_canonicalize.tcl : strip the slice black box parameters
# ==============================================================================

# The front end keeps the slice's parameters on its black-box cells, and the
# netlist reader of the later stages accepts no parameters on a cell.
setparam -unset WAYS -unset CTL_DEPTH t:rsc_slice
