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
# Pairs [B0 MY | channel | B1 R0] in the east half of the spine, centred on it.
# Each channel takes the pins of two memories. At 16 um the channel between
# banks 2 and 3 held 1,631 of the 2,275 overflows of a trial global route on
# the placed top; at 28 um it held none.
set sram_master      fakeram_256x64
set sram_channel     28.0
set sram_start       0.62

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_sides        {rx_* west tx_* east desc_* east irq_* north clk south tb_clk south
                      rst_n south tb_rst_n south scan_* south test_mode south}
set side_layers      {west {M4 M6} east {M4 M6} north {M5} south {M5}}
# On every track of M4 and M6, the 766 east pins filled 21 um of the edge,
# and their port registers with the merge's output logic beside them held
# 30,648 of the 41,311 global-route overflows in the 22 um next to them.
# One track in four spread them over about 84 um and cut the total to
# 11,192, 8,712 of them still beside the east edge; one track in eight,
# with the merge region below, spreads them over about 168 um.
set side_tracks      {west 1 east 8 north 2 south 2}
set pin_length       0.192
set port_register_sides {west east north}
set handshake_pins   {rx_tvalid rx_tready rx_tlast rx_tuser[0] tx_tvalid tx_tready
                      desc_tvalid desc_tready irq_tvalid irq_tready}
# The control flops of those cones stand at a third of their band, bands
# 12 um deep (port_registers.tcl). Packed side by side in bands of 8 um,
# the 126 flops of the east cones (most of them the descriptor merge's wait
# counts behind tx_tready) held two thirds of the third top's detailed-route
# markers, and its route had 852 violations left after 19 passes and
# 2 hours 42 minutes. Spread so, the same synthesis routed clean in 15
# passes and 58 minutes (runs/top-rebuild-4.rst).
set handshake_pitch  3.0
# The west cone's control flops (the ingress's synced, main_valid and
# skid_valid) steer 1,006-bit registers and their clock gates some 400 um
# east of the rx_ pins. Beside the pins, skid_valid reached the skid gate's
# enable through eight wire buffers and missed by 253.0 ps at the global
# route, the gate's clock coming 289 ps ahead of its registers
# (runs/lookup-reset-rebuild.rst), so they stay by the registers.
set handshake_flop_sides {east north}
set handshake_span   12.0
# Control flops of those cones that drive a slice's pin stand a quarter of
# the way from the pins to that slice pin. In its band by the east pins,
# u_merge.u_desc.sl_desc_credit[2] missed setup by 46.0 ps at SS through
# eleven wire buffers to u_slice2/desc_credit some 600 um away, with
# 178 ps to spare on its input (fourth top, runs/top-rebuild-4.rst); a
# quarter of the way moves about 150 um of that wire to the input side.
set handshake_block_fraction 0.25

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
# M8 runs at half the M9 pitch. Sign-off's drop analysis feeds each slice at
# its pins' middle, and each M8 crossing with a slice strap is one single-cut
# stack (about 28 ohm from M5 to M8): at 10.24 um the slices read 21.8 mV
# with only the macros drawing current, at 5.12 um 15.0 mV, the stacks
# beside the middle sharing the current (runs/top-power-grid.rst).
set m8_pitch         5.120
set m8_offset        0.048

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains      33

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The top's cells fill under a tenth of the free core, so a low target
# spreads the merge and the moderation logic over the spine. At 0.60 the
# placer packed them to 60% beside the east pins and the memories, and a
# trial global route of the placed top read 2,275 overflows; at 0.35, 489.
set place_density    0.35
set max_layer        M7

# The band beside the east pins takes at most 30% of cells (x0 y0 x1 y1 in
# um from the core's origin, then the density), so that the merge's output
# logic stands back from the port registers. The trial route then read 358.
set place_density_caps {645 110 671 335 30}

# The merge and the configuration unit stay by the tx_ and desc_ pins, so
# that the long wires from the slices run between registers. The box is in
# fractions of the core (x0 y0 x1 y1). It spans the spine's height and a
# fifth of the core's width: at 0.86 to 1.0 by 0.38 to 0.62 the merge's
# output logic crowded the east edge (8,712 global-route overflows there);
# here the total falls to 5,653, 622 of them by that edge.
set place_regions    {merge {u_merge.* u_config.* merge_rst_n* config_rst_n*} {0.80 0.26 1.0 0.74}}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Trunk wires are estimated on the lower trunk layer. The SRAM clock pins lead
# the registers that drive their inputs by sram_clock_lead (ps at SS), fed
# from a trunk buffer within sram_clock_reach (um) through buffers at most
# sram_clock_hop (um) apart.
set clock_buffers       {BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx24_ASAP7_75t_L
set clock_wire_layer    M6
set sram_clock_buffer   BUFx12_ASAP7_75t_L
set sram_clock_lead     70
set sram_clock_reach    250.0
set sram_clock_hop      60.0
# The slices' clock pins are fed from the clock port through chains of
# block_clock_buffer at most block_clock_hop (um) apart. Hops of 60 um put
# the pins at 285 ps, against about 35 ps a hop.
set block_clock_buffer  BUFx24_ASAP7_75t_L
# Scan chains are relinked along the leaves after the tree, as in the slice.
set scan_branch_penalty 20
# The top's chains start at their ports' buffers on the south edge and run
# to the slices, so each starts from its port.
set scan_chain_start    port
set block_clock_hop     120.0
# Clock gates whose registers arrive early against the median register get
# gate_balance_buffer cells ahead of their clock input, one for each
# gate_balance_delay (ps at SS) of the gap (cts.tcl).
set gate_balance        1
set gate_balance_buffer BUFx12_ASAP7_75t_L
set gate_balance_delay  28.0
# The descriptor merge's slice entries load through one clock gate per
# 16-bit group, enabled by the slice's desc_valid pin up to 400 um away.
# After the tree, on the slices' earlier views, their enables read -83.1,
# -11.3, -64.9 and +17.2 ps at SS for slices 0 to 3, while the registers'
# inputs kept 63 ps and their outputs 148 ps (slice 0). Those gates lag the
# tree by whole buffers (cts.tcl): on those views the tree stage then read
# -22.2 ps at SS, the worst enable -21.6 ps.
set gate_lag            {u_merge.u_desc.gen_slice*0*.gen_entry* 112
                         u_merge.u_desc.gen_slice*1*.gen_entry* 56
                         u_merge.u_desc.gen_slice*2*.gen_entry* 112}
# With double spacing on the trunk, the top's global route overflowed around
# the merge region and went on dropping the rule from three to five trunk
# nets a round (seven rounds in 40 minutes) without clearing it, so the
# top's trunk keeps the default rule too.
set trunk_width         1
set trunk_spacing       1

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Repair at the global route keeps this much of the slew and capacitance
# limits in hand (percent). The second rebuilt top read 916 pins over
# 320 ps at SS once routed, up to 496 ps at the first repeater after a
# slice's output pin, where the global route's estimate was within the
# limit.
set slew_margin         30
set cap_margin          30
set setup_margin        0
set hold_margin         10
set repair_utilisation  80
set hold_buffer_percent 60
# The routed database's own repair (eco.tcl): sign-off reads hold inside a
# block 4 to 6 ps worse flat than alone, so the margin stays.
set eco_hold_margin     10
set eco_utilisation     90
set eco_rounds          1
set eco_skip_buffering  1
# Clock gates whose enable misses setup lag their branch by up to this
# much (ps at SS), keeping eco_gate_margin on both sides (eco.tcl). After
# the third top's tree the worst enables were the descriptor entries' of the
# west slices (-142.6 ps). On its global-route database, on placement
# estimates, the step lagged nine gates by one to three buffers, and the
# worst of them went from -89.5 to -24.0 ps; their registers' paths out
# had 131 ps and more to spare.
# On the routed top of runs/top-rebuild-4.rst the step lagged 16 gates,
# and the setup repair after it then stopped with GRT-0703 (no segment
# reaching a pin position), as it had after a port buffer: the step is
# off until its buffers are placed and routed ahead of the repair.
# set eco_gate_lag      120
set eco_gate_margin     10
# Clock pins moved to an earlier or a later branch of the same tree within
# eco_skew_reach (um), from round eco_skew_round on, by the miss and
# eco_skew_margin (ps at SS), at most eco_skew_limit ps (eco.tcl). As a
# second round on the fifth top's first (-44.4 ps setup, hold +12.7 ps at
# SS and +4.3 ps at FF) it moved ten pins and met all but u_slice2's
# desc_credit on the estimates, but each moved pin's leaf net was routed
# again whole, its other sinks moved by tens of picoseconds, and the
# extraction read -57.0 ps setup and -39.8 ps hold at FF, so the step is off.
# set eco_skew_reach    60.0
set eco_skew_margin     10
set eco_skew_limit      80
set eco_skew_round      2
# Constant outputs get a tie cell at their pins, and the slew repair runs
# again after the port buffers (eco.tcl).
set eco_tie_ports          1
set eco_repair_after_ports 1
# Restarts of the ECO's detailed route after a pin without access point
set eco_access_retries  3
# Only the nets that the repair touches are routed again.
set eco_reroute         incremental
# Leaf clock nets whose sinks see more slew than this at SS (ps) are split.
# Sign-off's limit is 60 ps at TT; on the slice's routed leaves, whose slew
# is the wire's, SS read 102 ps where TT read 100.
set clock_leaf_slew     50
# The buffer put in where a switching port meets logic
set port_buffer_cell    BUFx2_ASAP7_75t_R
set cts_hold            1
# Port registers further than port_balance (ps at SS) from their mean clock
# arrival move to a leaf net within port_balance_reach (um) nearer the mean
# (cts.tcl). The fourth top's sign-off read u_ingress.rx_tready 78.1 ps
# after the mean at SS, against 5% of the period (47.2 ps), and 4 of its
# 3,057 port registers over; as a trial in the ECO (runs/top-eco-ties.rst),
# a net 40 ps earlier lay within 60 um of it.
set port_balance        30.0
set port_balance_reach  60.0
set port_balance_chain_reach 500.0
set port_balance_hop    120.0
set port_balance_buffer BUFx24_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_layers        {M2 M7}
# Trunk nets run only on the trunk layers, whose free tracks are few once
# the reserved ones are out, so those layers are derated least.
set route_adjustment    {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.15 M7 0.10}
set antenna_iterations  5
set route_iterations    64
# On the merged slice abstract each congestion round at the top took two
# to three and a half minutes, and 13 of 30 had run after 38 minutes, so
# the top stops after 5 and leaves what overflow remains to the detailed
# router.
set congestion_rounds   5
# The top goes to detailed routing without setup repair on global-route
# parasitics (global_route.tcl); its ECO stage repairs on the extraction.
set route_setup_repair  0

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Decap cells carry M1 shapes of their own, so all fill goes in ahead of
# detailed routing, the fillers closing the gaps that no decap fits. Each is
# used in every threshold flavour, whose implants must meet their neighbours'.
set decap_cells         {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set filler_cells        {FILLER FILLERxp5}
