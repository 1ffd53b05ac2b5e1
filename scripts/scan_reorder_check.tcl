# ==============================================================================
# scan_reorder_check.tcl : the tree stage's chain relink run again on a database
# ==============================================================================
# LEVEL=rsc_slice CHECK_DB=build/rsc_slice/cts.odb BUILD_DIR=<scratch>
# [SCAN_REORDER_EDIT=tests/cases/scan_reorder_moved_load.tcl]
# Reorders the chains of a database that has its tree, with the flow's own
# script, whose last step stops the run if any logic input changed its
# source. Prints "scan_reorder: PASS" or "scan_reorder: FAIL ...".

source [file join [file dirname [info script]] .. flow scripts setup.tcl]
source $settings_file
read_views
read_db [file normalize $::env(CHECK_DB)]
if {[catch {source [file join $repo flow scripts scan_reorder.tcl]} message]} {
  puts "scan_reorder: FAIL $message"
  exit 1
}
puts "scan_reorder: PASS chains relinked, every logic input keeps its source"
