# ==============================================================================
# port_buffers.tcl : a buffer at each switching port's pin
# ==============================================================================

# The buffer goes at the pin, inside the core: with the global route started
# incrementally, a buffer left on the die's edge until legalisation stopped
# the next setup repair (GRT-0703, no segment reaching a pin position).
proc buffer_port {bterm name} {
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set inset [expr {round(0.27 * $::dbu)}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  if {[$bterm getIoType] eq "INPUT"} {
    return [insert_buffer -buffer_cell $::port_buffer_cell -net [$net getName] -location $location -buffer_name $name]
  }
  return [insert_buffer -buffer_cell $::port_buffer_cell -net [$net getName] -load_pins [get_ports [$bterm getName]] \
            -location $location -buffer_name $name]
}

# Every port that switches meets a buffer or an inverter: repair can take a
# port's buffer away (26 slice inputs met logic directly on its first
# routed database). Counting inverters as logic put in 749 buffers, and
# the incremental global route then ran for half an hour.
# A buffer goes in at the pin, between the port and the logic.
proc port_meets_logic {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { return 0 }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# An output driven by anything but a buffer
proc output_unbuffered {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { return 0 }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]}]
}

# Every input that meets logic and every output that no buffer drives gets
# its buffer. An output inverter stands where its register does, and on the
# slice 302 such outputs were over the slew limit once routed. The buffers'
# names are returned. A dont_touch buffer stops repair_design where it would
# buffer the net ahead of an output's buffer (RSZ-3006), so the ECO puts
# back any that later repair takes away.
proc buffer_ports {prefix} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {![port_meets_logic $bterm] && ![output_unbuffered $bterm]} continue
    set inst [sta::sta_to_db_inst [buffer_port $bterm ${prefix}_[llength $names]]]
    lappend names [$inst getName]
  }
  return $names
}
