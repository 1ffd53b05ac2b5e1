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
set row_x {}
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
        if {[info exists ::port_register_rows]} {
          # Rows filled from the edge inward: a cell takes the first row
          # whose free x lies within port_register_shift (um) of its pin,
          # else the row that leaves it nearest. On the slice's south edge
          # the pins stand 0.096 um apart, a twelfth of a flop's width, so
          # one column a pin would stack them all on one another. Each cell
          # keeps port_register_pitch times its width of its row, so that
          # the hold buffers of its port find room beside it.
          set want [expr {min($position - $width / 2, [$core xMax] - $width)}]
          set best_row 0
          set best_x {}
          for {set row 0} {$row < $::port_register_rows} {incr row} {
            set key "$side,$row"
            if {![dict exists $row_x $key]} { dict set row_x $key [$core xMin] }
            set free [expr {max([dict get $row_x $key], $want)}]
            # A row whose free x has passed the core's end takes no more.
            if {$free > [$core xMax] - $width} continue
            if {$free - $want <= round($::port_register_shift * $dbu)} { set best_x $free; set best_row $row; break }
            if {$best_x eq "" || $free < $best_x} { set best_x $free; set best_row $row }
          }
          if {$best_x eq ""} { error "port_registers: no row of $::port_register_rows left room for [$inst getName]" }
          set x $best_x
          dict set row_x "$side,$best_row" [expr {$x + round($width * $::port_register_pitch)}]
          set key "$side,rows"
          if {![dict exists $next_x $key] || [dict get $next_x $key] < $best_row + 1} { dict set next_x $key [expr {$best_row + 1}] }
          set y [expr {$side eq "south" ? [$core yMin] + $best_row * $row_height : [$core yMax] - ($best_row + 1) * $row_height}]
        } else {
          set column [expr {($position - [$core xMin]) / $site_width}]
          set key "$side,$column"
          if {![dict exists $next_x $key]} { dict set next_x $key 0 }
          set rows_down [dict get $next_x $key]
          dict set next_x $key [expr {$rows_down + 1}]
          set x [expr {[$core xMin] + $column * $site_width}]
          set y [expr {$side eq "south" ? [$core yMin] + $rows_down * $row_height : [$core yMax] - ($rows_down + 1) * $row_height}]
        }
      }
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set moved $inst 1
  }
}
puts "port_registers: [dict size $moved] cells beside their pins"

# ------------------------------------------------------------------------------
# Handshake cones
# ------------------------------------------------------------------------------
# The logic that a ready or valid input drives before its first register is
# pulled toward the pin. Control flops of the cone (those with a reset) go in
# rows beside the pins, and each gate goes halfway between the pin and the
# mean of the registers it feeds. Wide data registers stay where they are.
proc is_register {inst} { regexp {^(SDF|DF|ICG)} [[$inst getMaster] getName] }
proc is_control {inst} { string match {*$_SDFF*} [$inst getName] }

proc cone_targets {inst} {
  global cone_fanout cone_sum moved
  if {[dict exists $cone_sum $inst]} { return [dict get $cone_sum $inst] }
  set sum {0 0 0}
  dict set cone_sum $inst $sum
  foreach load [dict get $cone_fanout $inst] {
    if {[dict exists $moved $load]} {
      lassign [$load getLocation] x y
      set part [list $x $y 1]
    } elseif {[dict exists $cone_fanout $load]} {
      set part [cone_targets $load]
    } else {
      continue
    }
    set sum [lmap a $sum b $part {expr {$a + $b}}]
  }
  dict set cone_sum $inst $sum
  return $sum
}

# The position of the block pin that a flop's output reaches through
# buffers and inverters only, or "" if none
proc block_pin_of {inst} {
  set front [list $inst]
  for {set level 0} {$level < 4 && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set sink [$load getInst]
          if {[[$sink getMaster] isBlock]} {
            lassign [$load getAvgXY] ok px py
            if {$ok} { return [list $px $py] }
          } elseif {[is_inverter $sink]} {
            lappend next $sink
          }
        }
      }
    }
    set front $next
  }
  return ""
}

if {[info exists handshake_pins]} {
  set cone_fanout {}
  set cone_sides {}
  foreach port $handshake_pins {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
    set side [side_of_port $port]
    set box [$bterm getBBox]
    dict lappend cone_sides $side [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

    # Forward to the first registers
    set front [list [$bterm getNet]]
    set controls {}
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock] || [dict exists $cone_fanout $inst]} continue
          if {[is_register $inst]} {
            if {[is_control $inst] && ![dict exists $moved $inst]} { dict set controls $inst $side }
            continue
          }
          set loads {}
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lappend next [$output getNet]
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal]} { lappend loads [$load getInst] }
            }
          }
          dict set cone_fanout $inst $loads
          dict set cone_side $inst $side
        }
      }
      set front $next
    }
    dict for {inst inst_side} $controls { dict set cone_controls $inst $inst_side }
  }

  # Control flops in rows next to the port registers, centred on the pins
  set cone_anchor {}
  dict for {side pins} $cone_sides {
    set x [expr {[::tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
    dict set cone_anchor $side [list $x $y]
    set flops [lmap {inst inst_side} [expr {[info exists cone_controls] ? $cone_controls : {}}] {
      if {$inst_side ne $side} continue
      set inst
    }]
    # Sides outside handshake_flop_sides keep their control flops where the
    # placer put them, beside the registers they steer; only the gates that
    # feed the port registers are pulled.
    if {[info exists ::handshake_flop_sides] && $side ni $::handshake_flop_sides} {
      puts "port_registers: [llength $flops] control flops of the $side cones left in place"
      set flops {}
    }
    # A control flop whose output goes to a block's pin (through buffers
    # or inverters at most) stands on the line from the pins to that block
    # pin, handshake_block_fraction of the way, so that the long wire is
    # shared between its paths in and out.
    if {[info exists ::handshake_block_fraction]} {
      set kept {}
      foreach inst $flops {
        set pin [block_pin_of $inst]
        if {$pin eq ""} { lappend kept $inst; continue }
        lassign $pin px py
        set fraction $::handshake_block_fraction
        set width [[$inst getMaster] getWidth]
        set cx [expr {round($x + ($px - $x) * $fraction)}]
        set cy [expr {round($y + ($py - $y) * $fraction)}]
        set cx [expr {max([$core xMin], min([$core xMax] - $width, $cx))}]
        set cy [expr {max([$core yMin], min([$core yMax] - $row_height, $cy))}]
        set cy [expr {[$core yMin] + (($cy - [$core yMin]) / $row_height) * $row_height}]
        set cx [expr {[$core xMin] + (($cx - [$core xMin]) / $site_width) * $site_width}]
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        dict set moved $inst 1
        puts [format "port_registers: %s toward its block pin at (%.1f, %.1f), placed at (%.1f, %.1f)" \
          [$inst getName] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] \
          [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
      }
      set flops $kept
    }
    set depth 0
    dict for {key used} $next_x {
      if {[string match $side,* $key] && $used > $depth} { set depth $used }
    }
    # handshake_span (um) is each band's length along the edge, and each
    # flop keeps handshake_pitch times its width of its band.
    set span [expr {round(([info exists ::handshake_span] ? $::handshake_span : 8.0) * $dbu)}]
    set pitch [expr {[info exists ::handshake_pitch] ? $::handshake_pitch : 1.0}]
    set offset 0
    set band 0
    foreach inst $flops {
      set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
      set step [expr {round($width * $pitch)}]
      if {$offset + $step > $span} { set offset 0; incr band }
      set lane [expr {($band % 2 ? 1 : -1) * (($band + 1) / 2)}]
      switch $side {
        west {
          set cx [expr {[$core xMin] + $site_width + $depth + $offset}]
          set cy [expr {$y + $lane * $row_height}]
        }
        east {
          set cx [expr {[$core xMax] - $site_width - $depth - $offset - $width}]
          set cy [expr {$y + $lane * $row_height}]
        }
        north {
          set cx [expr {$x - $span / 2 + $offset}]
          set cy [expr {[$core yMax] - ($depth + 1 + $band) * $row_height}]
        }
        south {
          set cx [expr {$x - $span / 2 + $offset}]
          set cy [expr {[$core yMin] + ($depth + $band) * $row_height}]
        }
      }
      set offset [expr {$offset + $step}]
      set cy [expr {[$core yMin] + (($cy - [$core yMin]) / $row_height) * $row_height}]
      set cx [expr {[$core xMin] + (($cx - [$core xMin]) / $site_width) * $site_width}]
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      dict set moved $inst 1
    }
    puts "port_registers: [llength $flops] control flops beside the $side handshake pins"
  }

  # Gates halfway between the pins and the registers they feed
  set cone_sum {}
  foreach inst [dict keys $cone_fanout] { cone_targets $inst }
  set pulled 0
  dict for {inst sum} $cone_sum {
    lassign $sum sum_x sum_y count
    if {$count == 0} continue
    lassign [dict get $cone_anchor [dict get $cone_side $inst]] ax ay
    set cx [expr {round(($ax + $sum_x / double($count)) / 2)}]
    set cy [expr {round(($ay + $sum_y / double($count)) / 2)}]
    set cx [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $cx))}]
    set cy [expr {max([$core yMin], min([$core yMax] - $row_height, $cy))}]
    set cy [expr {[$core yMin] + (($cy - [$core yMin]) / $row_height) * $row_height}]
    set cx [expr {[$core xMin] + (($cx - [$core xMin]) / $site_width) * $site_width}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    dict set moved $inst 1
    incr pulled
  }
  puts "port_registers: $pulled handshake gates pulled toward their pins"
}
