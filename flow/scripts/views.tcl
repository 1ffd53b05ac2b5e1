# ==============================================================================
# views.tcl : LEF and one corner's Liberty from the final database
# ==============================================================================
# VIEW=lef, or slow, fast or typical for that corner's Liberty. Each corner
# runs in a session of its own: with several loaded, every view would get the
# slow corner's clock-to-output.

source [file join [file dirname [info script]] setup.tcl]
source $settings_file
set view $::env(VIEW)

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
if {$view eq "lef"} {
  read_db [file join $build final.odb]
  source [file join $repo flow scripts rules.tcl]
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set lef_file [file join $build $level.lef]
  # The router's own abstract lists every routed shape as an obstruction
  # (3.8 million at the top, whose global route then never finished its
  # congestion rounds). It is written shape for shape, then its obstructions
  # are replaced by merged ones: each lower layer blocked whole, the pin
  # layer blocked above its pins, and the reserved layer in strips between
  # its reserved tracks, which stay open. Every merged rectangle takes the
  # layer's minimum width for its spacing (DESIGNRULEWIDTH), since it stands
  # for minimum-width wires and not for one wide shape.
  set full_file [file join $build $level.full.lef]
  write_abstract_lef -bloat_factor 0 $full_file
  set channel [open $full_file]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  set stop  [string first "\n  END\n" $text $start]
  if {$start < 0 || $stop < 0} { error "views: no obstruction section in $full_file" }
  set obstructions [string range $text $start $stop]

  # Shapes by layer
  set shapes {}
  set layer ""
  foreach line [split $obstructions \n] {
    if {[regexp {LAYER (\S+)} $line -> layer]} continue
    if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      dict lappend shapes $layer [list $x1 $y1 $x2 $y2]
    }
  }

  set die [$block getDieArea]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set pin_layers {}
  set pin_rects {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {$name ni $pin_layers} { lappend pin_layers $name }
        lappend pin_rects [list $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set signal_pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {$name ni $signal_pin_layers} { lappend signal_pin_layers $name }
      }
    }
  }
  if {![llength $signal_pin_layers]} { error "views: no signal pin" }

  # Each signal pin layer keeps a band open along each die edge that holds
  # its pins, as deep as the deepest pin there and the layer's spacing; the
  # rest of the layer is blocked whole (the slice's pins all lie on M4 on
  # its south edge, the top's on three layers and four edges).
  set bands {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        set x1 [expr {[$box xMin] / double($dbu)}]
        set y1 [expr {[$box yMin] / double($dbu)}]
        set x2 [expr {[$box xMax] / double($dbu)}]
        set y2 [expr {[$box yMax] / double($dbu)}]
        set depths [dict create S $y2 N [expr {$height - $y1}] W $x2 E [expr {$width - $x1}]]
        set edge S
        dict for {side depth} $depths { if {$depth < [dict get $depths $edge]} { set edge $side } }
        set depth [expr {[dict get $depths $edge] + [dict get [lef_layer $name] spacing]}]
        if {![dict exists $bands $name $edge] || [dict get $bands $name $edge] < $depth} {
          dict set bands $name $edge $depth
        }
      }
    }
  }
  proc band {layer edge} {
    if {[dict exists $::bands $layer $edge]} { return [dict get $::bands $layer $edge] }
    return 0.0
  }
  # The parts of a rectangle outside the inner one
  proc outside {rect inner} {
    lassign $rect x1 y1 x2 y2
    lassign $inner ix1 iy1 ix2 iy2
    if {$x1 >= $ix1 && $y1 >= $iy1 && $x2 <= $ix2 && $y2 <= $iy2} { return {} }
    if {$x2 <= $ix1 || $x1 >= $ix2 || $y2 <= $iy1 || $y1 >= $iy2} { return [list $rect] }
    set parts {}
    if {$y1 < $iy1} { lappend parts [list $x1 $y1 $x2 $iy1] }
    if {$y2 > $iy2} { lappend parts [list $x1 $iy2 $x2 $y2] }
    set my1 [expr {max($y1, $iy1)}]
    set my2 [expr {min($y2, $iy2)}]
    if {$x1 < $ix1} { lappend parts [list $x1 $my1 $ix1 $my2] }
    if {$x2 > $ix2} { lappend parts [list $ix2 $my1 $x2 $my2] }
    return $parts
  }

  # A shape that overlaps a pin is that pin's own wire
  proc on_pin {layer x1 y1 x2 y2} {
    foreach rect $::pin_rects {
      lassign $rect name px1 py1 px2 py2
      if {$name eq $layer && $x1 < $px2 - 1e-6 && $x2 > $px1 + 1e-6 && $y1 < $py2 - 1e-6 && $y2 > $py1 + 1e-6} { return 1 }
    }
    return 0
  }

  set merged {}
  set kept 0
  set reserved_layer $rule(reserved)
  set reserved_width [dict get [lef_layer $reserved_layer] width]
  set reserved_space [dict get [lef_layer $reserved_layer] spacing]
  foreach name [dict keys $shapes] {
    set tech_layer [$tech findLayer $name]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} continue
    # Width alone: the top's M8 and M9 give their spacing by table only,
    # which lef_layer does not read.
    if {![regexp "\nLAYER $name\n.*?\n\\s*WIDTH\\s+(\[0-9.\]+)\\s*;" $::lef_text -> rule_width]} {
      error "views: no width for layer $name"
    }
    if {$name eq $reserved_layer} {
      # Strips run along the layer's tracks: across the die's height for a
      # horizontal layer (the slice's M6), its width for a vertical one
      # (the top's M7).
      set half [expr {$reserved_width / 2.0}]
      set span [expr {$rule(reserved_axis) eq "y" ? $height : $width}]
      set first [expr {int(floor(($rule(reserved_offset) - $rule(reserved_pitch)) / $rule(reserved_pitch)))}]
      for {set k $first} {1} {incr k} {
        set low  [expr {$rule(reserved_offset) + $k * $rule(reserved_pitch) + $half + $reserved_space}]
        set high [expr {$rule(reserved_offset) + ($k + 1) * $rule(reserved_pitch) - $half - $reserved_space}]
        if {$low >= $span} break
        set low  [expr {max(0.0, $low)}]
        set high [expr {min($span, $high)}]
        if {$high - $low < $rule_width} continue
        if {$rule(reserved_axis) eq "y"} {
          lappend merged [list $name $rule_width 0.0 $low $width $high]
        } else {
          lappend merged [list $name $rule_width $low 0.0 $high $height]
        }
      }
    } elseif {$name in $signal_pin_layers} {
      # Blocked inside the bands; in them only shapes clear of the pins
      # stand, each as itself
      set inner [list [band $name W] [band $name S] [expr {$width - [band $name E]}] [expr {$height - [band $name N]}]]
      lappend merged [list $name $rule_width {*}$inner]
      foreach rect [dict get $shapes $name] {
        if {[on_pin $name {*}$rect]} continue
        foreach part [outside $rect $inner] {
          lappend merged [list $name $rule_width {*}$part]
          incr kept
        }
      }
    } else {
      lappend merged [list $name $rule_width 0.0 0.0 $width $height]
    }
  }

  # Every shape of the reserved layer must lie inside a strip, and no strip
  # may reach a reserved track.
  set outside 0
  set vertical [expr {$rule(reserved_axis) eq "x"}]
  foreach rect [dict get $shapes $reserved_layer] {
    lassign $rect x1 y1 x2 y2
    if {$vertical} { lassign $rect y1 x1 y2 x2 }
    set covered 0
    foreach entry $merged {
      lassign $entry name rule_width mx1 my1 mx2 my2
      if {$vertical} { lassign [list $my1 $mx1 $my2 $mx2] mx1 my1 mx2 my2 }
      if {$name eq $reserved_layer && $y1 >= $my1 - 1e-6 && $y2 <= $my2 + 1e-6} { set covered 1; break }
    }
    if {!$covered} { incr outside }
  }
  if {$outside} { error "views: $outside $reserved_layer shapes of the block lie outside the merged strips" }
  set blocked 0
  foreach entry $merged {
    lassign $entry name rule_width x1 y1 x2 y2
    if {$name ne $reserved_layer} continue
    if {$vertical} { lassign [list $x1 $x2] y1 y2 }
    set first [expr {ceil(($y1 - $reserved_width / 2.0 - $rule(reserved_offset)) / $rule(reserved_pitch) + 1e-9)}]
    if {$rule(reserved_offset) + $first * $rule(reserved_pitch) - $reserved_width / 2.0 < $y2 - 1e-9} { incr blocked }
  }
  if {$blocked} { error "views: the abstract blocks $blocked reserved $reserved_layer tracks" }

  set section "\n  OBS\n"
  foreach entry $merged {
    lassign $entry name rule_width x1 y1 x2 y2
    append section [format "    LAYER %s DESIGNRULEWIDTH %.3f ;\n      RECT %.4f %.4f %.4f %.4f ;\n" $name $rule_width $x1 $y1 $x2 $y2]
  }
  set text "[string range $text 0 [expr {$start - 1}]]$section[string range $text $stop end]"
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
  file delete $full_file
  puts "views: [dict size $shapes] obstruction layers, [llength $merged] merged rectangles\
 ($kept shapes on [join $signal_pin_layers {, }] clear of the pins kept in their edge bands), $reserved_layer strips clear of every reserved track"
  exit
}

# ------------------------------------------------------------------------------
# Liberty at one corner
# ------------------------------------------------------------------------------
# VIEW_STAGE=cts writes early views from the tree stage's database on
# placement parasitics, in build/<level>/early, so that the top's tree can
# be tried before the block is routed. Their insertion is an estimate.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set corner [dict get {slow SS fast FF typical TT} $view]
suppress_message STA 1212
foreach lib $cell_libs { read_liberty [string map [list _SS_ _${corner}_] $lib] }
foreach lib [dict get $corner_libs $view] { read_liberty $lib }
if {$stage eq "cts"} {
  read_db [file join $build cts.odb]
  source [file join $platform setRC.tcl]
  set_wire_rc -clock -layer $clock_wire_layer
  set view_dir [file join $build early]
  file mkdir $view_dir
} else {
  read_db [file join $build final.odb]
  read_spef [file join $build final.spef]
  set view_dir $build
}

# The view is written without the SDC's port drivers, because
# write_timing_model would count the clock port's driver into every arc.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

if {$stage eq "cts"} { estimate_parasitics -placement }

# write_timing_model takes no derate into any arc, and the level above
# derates a view's delay arcs as cell delays but never its setup and hold
# arcs. Each check arc is therefore raised by what the block's own derates
# cost the worst path through its pin: the slack of that path with the
# SDC's derates against its slack with none, both from an input delay of 0
# at the clock port's edge.
set raw_file [file join $view_dir ${level}_$view.raw.lib]
write_timing_model -library_name ${level}_$view $raw_file

set data_inputs [all_inputs -no_clocks]
set clock [get_clocks clk]
unset_input_delay $data_inputs
set_input_delay 0 -clock $clock $data_inputs

proc input_slacks {} {
  set slacks {}
  foreach port $::data_inputs {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}
set derated [input_slacks]
unset_timing_derate
set plain [input_slacks]

set ocv {}
set untimed {}
dict for {name slacks} $derated {
  lassign $slacks setup_ocv hold_ocv
  lassign [dict get $plain $name] setup_plain hold_plain
  set setup_add [expr {abs($setup_ocv) < 1e20 && abs($setup_plain) < 1e20 ? [expr {$setup_plain - $setup_ocv}] : ""}]
  set hold_add  [expr {abs($hold_ocv) < 1e20 && abs($hold_plain) < 1e20 ? [expr {$hold_plain - $hold_ocv}] : ""}]
  dict set ocv $name [list $setup_add $hold_add]
}

# Every number of a check arc's tables takes its pin's addition
set channel [open $raw_file]
set lines [split [read $channel] \n]
close $channel
set pin ""
set check ""
set in_values 0
set raised 0
set largest 0.0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set check "" }
  if {[regexp {^\s*timing\(\)} $line]} { set check "" }
  if {[regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)} $line -> check]} {
    if {![dict exists $ocv $pin]} {
      error "views: check arc on $pin, which is not a data input"
    }
    set add [lindex [dict get $ocv $pin] [expr {$check eq "setup" ? 0 : 1}]]
    if {$add eq ""} {
      lappend untimed "$pin $check"
      set check ""
    } else {
      incr raised
      set largest [expr {max($largest, $add)}]
    }
  }
  if {$check ne "" && [string match {*values(*} $line]} { set in_values 1 }
  if {$in_values} {
    set edited ""
    set rest $line
    while {[regexp -indices {(-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?)} $rest match]} {
      lassign $match first last
      set number [string range $rest $first $last]
      append edited [string range $rest 0 [expr {$first - 1}]] [format %.5f [expr {$number + $add}]]
      set rest [string range $rest [expr {$last + 1}] end]
    }
    set line "$edited$rest"
    if {[string match {*)*} $line]} { set in_values 0 }
  }
  lappend out $line
}
set channel [open [file join $view_dir ${level}_$view.lib] w]
puts -nonewline $channel [join $out \n]
close $channel
file delete $raw_file
puts "views: $raised check arcs raised by the block's derates, largest [format %.1f $largest] ps;\
 [llength $untimed] arcs on pins without a timed path left as written[expr {[llength $untimed] ? ": [lrange $untimed 0 9]" : ""}]"
