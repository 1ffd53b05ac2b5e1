# ==============================================================================
# settings.tcl : rsc_top floorplan, power and scan settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Two slice widths and three channels across, two slice heights, the spine and
# two channels up, in a 3:2 rectangle. Slices sit on multiples of 0.768 um,
# which keeps M5 and M6 tracks and the reserved M6 phase under every mirror.
set ratio            1.5
set channel          10.0
set slice_grid       0.768
set core_margin      1.024
set slice_orients    {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
set slice_master     rsc_slice
set macro_halo       1.0

# ------------------------------------------------------------------------------
# Moderation memories
# ------------------------------------------------------------------------------
# Pairs [B0 MY | channel | B1 R0] in the east half of the spine, centred on it
set sram_master      fakeram_256x64
set sram_channel     16.0
set sram_start       0.62

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_sides        {rx_* west tx_* east desc_* east irq_* north clk south tb_clk south
                      rst_n south tb_rst_n south scan_* south test_mode south}
set side_layers      {west {M4 M6} east {M4 M6} north {M5} south {M5}}
set side_tracks      {west 1 east 1 north 2 south 2}
set pin_length       0.192
set port_register_sides {west east north}
set handshake_pins   {rx_tvalid rx_tready rx_tlast rx_tuser[0] tx_tvalid tx_tready
                      desc_tvalid desc_tready irq_tvalid irq_tready}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
set rail_layers      {M1 M2}
set strap_layer      M5
set strap_width      0.120
set strap_spacing    0.072
set strap_pitch      5.376
set strap_offset     0.300
# M8 centres fall on the slices' reserved M6 tracks (0.080 modulo 1.024 from
# the core origin), and width plus spacing is a whole number of those.
set mesh_width       1.600
set mesh_spacing     0.448
set mesh_pitch       10.240
set mesh_offset      5.168

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains      33

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density    0.60
set max_layer        M7
