# ==============================================================================
# settings_ports.tcl : rsc_slice trial with port registers beside the pins
# ==============================================================================
# A trial of the slice from its power grid on, with SETTINGS pointing here
# and BUILD_DIR at a folder of its own (flow/README.rst, "Trials"). It takes
# every setting of settings.tcl and changes the ones below.

source [file join [file dirname [info script]] settings.tcl]

# Registers that take a port straight in or drive one straight out go in
# rows beside their pins (port_registers.tcl): up to port_register_rows
# rows deep, each within port_register_shift um of its pin where a row has
# room, each keeping port_register_pitch times its width of its row. The
# routed slice read its worst setup (-100.6 ps at SS) on in_info[57], whose
# register global placement had put 170 um from its pin.
set pin_sides           {* south}
set port_register_sides {south}
set port_register_rows  64
set port_register_shift 2.0
set port_register_pitch 2.5

# Hold repair may use the kit's hold buffers, each of which stands for
# about two and a half BUFx2 on the ports' hold paths.
set hold_delay_cells    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
