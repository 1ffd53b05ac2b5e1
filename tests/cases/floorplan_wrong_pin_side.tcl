# ==============================================================================
# floorplan_wrong_pin_side.tcl : slice settings with ports off the spine edge
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The height keeps the reserved M6 tracks symmetric under MX (100.0 is 0.160
# modulo four M6 pitches), and the width stays 0.024 off the M5 pitch so that
# M5 pins stay on track under MY.
set die_height       100.0
set utilisation      0.56
set core_left        0.540
set core_right       0.540
set core_bottom      1.080
set core_top         0.540
set width_step       0.048
set width_phase      0.024

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Way macros in mirrored pairs from the outer (west) end, then the aging
# macro; all are flush with the top of the core.
set way_master       fakeram_256x128
set aging_master     fakeram7_256x32
set macro_channel    16.0
set macro_halo       2.0
set macro_grid       0.432

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Ports face the spine on the south edge, from the inner (east) end.
set pin_side         north
set pin_layer        M5
set pin_start        east
set pin_tracks       2
set pin_length       0.192

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
set rail_layers      {M1 M2}
set strap_layer      M5
set strap_width      0.120
set strap_spacing    0.072
set strap_pitch      5.400
set strap_offset     0.300

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains      8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density    0.70
set max_layer        M6
