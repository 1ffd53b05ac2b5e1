# ==============================================================================
# settings.tcl : rsc_slice floorplan, power and scan settings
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
set pin_side         south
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
set strap_pitch      4.320
set strap_offset     0.300
# The rails stop this far from an SRAM (um). At the placement halo (2.0)
# the rails in the channels end short of the strap nearest each SRAM, so a
# clock buffer in the channel beside way 3 was fed from a strap 4 um away
# and sign-off read 0.670% of drop there against 0.5%. The straps, at 5.4 um
# then, also come closer together.
set pdn_halo         0.5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains      8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density    0.70
set max_layer        M6

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Trunk wires are estimated on the lower trunk layer. The SRAM clock pins lead
# the registers that drive their inputs by sram_clock_lead (ps at SS), fed
# from a trunk buffer within sram_clock_reach (um) through buffers at most
# sram_clock_hop (um) apart.
set clock_buffers       {BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx24_ASAP7_75t_L
set clock_wire_layer    M5
set sram_clock_buffer   BUFx12_ASAP7_75t_L
set sram_clock_lead     70
set sram_clock_reach    250.0
set sram_clock_hop      60.0
# Scan chains are relinked along the leaves after the tree, a change of
# gated branch costing scan_branch_penalty um of hop.
set scan_branch_penalty 20
# With double spacing on the trunk, global routing overflowed M6 (1,246)
# and dropped the rule from 138 of 613 trunk nets over three rounds without
# clearing it, so the slice's trunk keeps the default rule.
set trunk_width         1
set trunk_spacing       1

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Hold keeps 10 ps in hand, since the slice's hold reads 4 to 6 ps worse
# when the chip is timed flat.
# Repair at the global route keeps this much of the slew and capacitance
# limits in hand (percent), and setup_margin (ps) of setup. With 20, 20 and
# 0 the slice on RTL ab3f98d read -1.2 ps at the global route and -32.4 ps
# once routed, its worst path behind a way SRAM's weak output inverter;
# with 40, 40 and 40 it read +9.2 ps and +19.3 ps (runs/held-open-rebuild.rst).
set slew_margin         40
set cap_margin          40
set setup_margin        40
set hold_margin         10
set repair_utilisation  80
set hold_buffer_percent 60
# The routed database's own repair (eco.tcl): sign-off reads hold inside a
# block 4 to 6 ps worse flat than alone, so the margin stays.
set eco_hold_margin     10
set eco_utilisation     90
# One round: on RTL 9d5cf5c the first round's full reroute turned -32.4 ps
# of setup at SS into -115.5 ps and met hold but for one endpoint (-5.1 ps
# at FF), and a second round repaired on that extraction and read -138.9 ps
# once routed again (runs/held-open-rebuild.rst).
# A second round on RTL 26e0e3e mends hold inside the descriptor entries
# whose leaves the first round split, which read -22.0 ps at FF once
# routed again against +10 ps on the first round's estimate.
set eco_rounds          2
# Restarts of the ECO's detailed route after a pin without access point
set eco_access_retries  3
# The slice's incremental ECO route stopped on pins without access point
# while the other wires stood. Along the routed guides, the incremental
# global route sent new nets in the SRAM channels and by the pins on
# detours of up to four times their length: a split descriptor-entry leaf
# took 116.7 um for 30.6 um (hold -16.4 ps at FF) and an output's slew
# buffer 288 um for 64 um (setup -175.0 ps at SS). Its ECO therefore routes
# every signal net again, globally and in detail.
# The second round routes only the nets that its few hold buffers touch.
set eco_reroute         {full incremental}
# The slew repair reads the extraction, which on RTL 26e0e3e had three
# nets over the limit besides five ports, where the placement estimate
# with the global route's margins found 197.
set eco_design_source   extraction
set eco_slew_margin     10
set eco_cap_margin      10
# Leaf clock nets whose sinks see more slew than this at SS (ps) are split.
# Sign-off's limit is 60 ps at TT; on the slice's routed leaves, whose slew
# is the wire's, SS read 102 ps where TT read 100.
set clock_leaf_slew     50
# The buffer put in at a pin where a switching port meets logic or misses
# the slew limit. The slice's outputs drive the top's wire to its first
# repeater (up to 55 um on the second rebuilt top, 496 ps of slew at SS
# behind a BUFx2), so they get the drive that the slice's inputs assume.
set port_buffer_cell    BUFx4_ASAP7_75t_R
set cts_hold            0
# Port registers further than port_balance (ps at SS) from their mean clock
# arrival move to a nearer leaf net (cts.tcl). Without it the slice's
# sign-off read 52.7 ps of port-register skew at SS against 47.15 (33 of
# 1,524 over); a trial tree with it held them within 31.7 ps.
set port_balance        30.0
set port_balance_reach  60.0
set port_balance_chain_reach 500.0
set port_balance_hop    120.0
set port_balance_buffer BUFx24_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_layers        {M2 M6}
# Trunk nets run only on the trunk layers, whose free tracks are few once
# the reserved ones are out, and horizontal routes under and between the
# SRAMs crowd M4, so those layers are derated least.
set route_adjustment    {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.10}
set antenna_iterations  5
# The first full route reached 3 router markers at pass 32 and held them to
# pass 42, while the stubborn-tile passes grew to 26 minutes and more; the
# route is held to 36 passes and leaves what remains to the ECO stage.
set route_iterations    36
# Five congestion rounds left 288 overflows (236 on M6); 30 rounds clear
# them for 0.2% more wire and 5 more minutes, so that detailed routing
# starts with none.
set congestion_rounds   30
# Setup is repaired on global-route parasitics before detailed routing.
set route_setup_repair  1

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Decap cells carry M1 shapes of their own, so all fill goes in ahead of
# detailed routing, the fillers closing the gaps that no decap fits. Each is
# used in every threshold flavour, whose implants must meet their neighbours'.
set decap_cells         {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set filler_cells        {FILLER FILLERxp5}

