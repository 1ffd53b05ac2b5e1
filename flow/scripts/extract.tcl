# ==============================================================================
# extract.tcl : parasitics of one database, in a session of its own
# ==============================================================================
# EXTRACT_DB names the database and EXTRACT_SPEF the file to write.
# Extraction drops the router's patches from the wires it reads, so a
# session that routes again afterwards must not extract: eco.tcl runs this
# script as a separate process and reads the SPEF.

source [file join [file dirname [info script]] setup.tcl]
read_views
read_db $::env(EXTRACT_DB)
source [file join $platform setRC.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_DB) -> $::env(EXTRACT_SPEF)"
