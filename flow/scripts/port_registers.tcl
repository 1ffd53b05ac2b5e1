# ==============================================================================
# port_registers.tcl : place port registers beside their pins
# ==============================================================================
# Sourced by the placement stage after global placement. Each flop that takes
# a port straight in, or drives one straight out (through its inverter), goes
# to the row of its pin next to the edge, so that the long wire falls in the
# register-to-register path instead of the port budget.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]

proc is_flop {inst} { string match SDF* [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^(INV|BUF)} [[$inst getMaster] getName] }

proc side_of_port {name} {
  foreach {pattern side} $::pin_sides {
    if {[string match $pattern $name]} { return $side }
  }
  return ""
}

# Cells to move for each port: {side pin_position cells}
set moves {}
foreach bterm [$block getBTerms] {
  set side [side_of_port [$bterm getName]]
  if {$side ni $port_register_sides} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  set position [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    # Only a port whose every load is a flop's data pin
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_flop $inst] || [[$iterm getMTerm] getName] ne "D"} { set cells {}; break }
      lappend cells $inst
    }
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        set cells [list $inst]
      } elseif {[is_inverter $inst]} {
        set input [[lindex [lmap term [$inst getITerms] {if {[$term isInputSignal]} {set term} else continue}] 0] getNet]
        foreach source [$input getITerms] {
          if {[$source isOutputSignal] && [is_flop [$source getInst]]} {
            set cells [list [$source getInst] $inst]
          }
        }
      }
    }
  }
  if {[llength $cells]} { lappend moves [list $side $position $cells] }
}

# Fill rows from the edge inward, each cell in the row of its pin
set next_x {}
set moved {}
foreach move [lsort -integer -index 1 $moves] {
  lassign $move side position cells
  foreach inst $cells {
    if {[dict exists $moved $inst]} continue
    set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
    switch $side {
      west - east {
        set row [expr {int(($position - [$core yMin]) / $row_height)}]
        set key "$side,$row"
        if {![dict exists $next_x $key]} { dict set next_x $key 0 }
        set offset [dict get $next_x $key]
        dict set next_x $key [expr {$offset + $width}]
        set y [expr {[$core yMin] + $row * $row_height}]
        set x [expr {$side eq "west" ? [$core xMin] + $site_width + $offset : [$core xMax] - $site_width - $offset - $width}]
      }
      north - south {
        set column [expr {($position - [$core xMin]) / $site_width}]
        set key "$side,$column"
        if {![dict exists $next_x $key]} { dict set next_x $key 0 }
        set rows_down [dict get $next_x $key]
        dict set next_x $key [expr {$rows_down + 1}]
        set x [expr {[$core xMin] + $column * $site_width}]
        set y [expr {$side eq "south" ? [$core yMin] + $rows_down * $row_height : [$core yMax] - ($rows_down + 1) * $row_height}]
      }
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set moved $inst 1
  }
}
puts "port_registers: [dict size $moved] cells beside their pins"
