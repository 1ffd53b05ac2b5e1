# ==============================================================================
# eco.tcl : timing repair on the routed database from its own extraction
# ==============================================================================
# Reads routed.odb, extracts it, and where hold or setup is missed at either
# corner repairs it, legalises only the new and resized cells, and routes
# again: with eco_reroute "incremental" only the nets whose pins changed or
# moved lose their wires; with "guides" those get a new global route and
# every signal net loses its wires; with "full" every signal net does, and
# the global and detailed routes run again from the repaired placement.
# Leaf clock nets whose sinks see more than clock_leaf_slew at SS are split
# first.
# Writes eco.odb, which the finish stage reads; with nothing missed it is
# the routed database unchanged. With eco_rounds above one, each later round
# runs in a session of its own on the last round's eco.odb and its
# extraction.

set eco_script [file normalize [info script]]
source [file join [file dirname [info script]] setup.tcl]
source $settings_file

set round 1
if {[info exists ::env(ECO_ROUND)]} { set round $::env(ECO_ROUND) }
set source_stage [expr {$round == 1 ? "routed" : "eco"}]
set suffix [expr {$round == 1 ? "" : $round}]

read_corner_views
read_db [file join $build $source_stage.odb]
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $sdc_file
source [file join $repo flow scripts rules.tcl]
source [file join $repo flow scripts reserved_tracks.tcl]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports [file join $build reports]

# With eco_rounds at 0 the routed database goes on unchanged. ECO_ROUNDS in
# the environment overrides the setting, so that a level can be finished
# from its routed database while its ECO is worked on.
if {[info exists ::env(ECO_ROUNDS)]} { set eco_rounds $::env(ECO_ROUNDS) }
if {$eco_rounds == 0} {
  puts "eco: no round (eco_rounds 0), routed database kept"
  write_stage eco
  exit
}

set_placement_padding -masters $rule(padded_masters) \
  -left $rule(padding_sites) -right $rule(padding_sites)
# Repair may size scan flops (SDFH x1 to x4), never add clock gates or DFFHQx4.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]
set_routing_layers -signal [join $route_layers -] -clock [join $rule(trunk_layers) -]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_max_transition 320 [current_design]

# ------------------------------------------------------------------------------
# Extraction, one annotation per corner
# ------------------------------------------------------------------------------
# Extraction runs in a session of its own (extract.tcl), since it drops the
# router's patches from the wires it reads: routed again after it, every
# net's patches came back as markers (2.5 million in the first pass).
proc extract {database name} {
  set spef [file join $::build $name.spef]
  set log  [file join $::build logs extract_$name.log]
  if {[catch {exec env LEVEL=$::level EXTRACT_DB=$database EXTRACT_SPEF=$spef FLOW_THREADS=$::threads \
                openroad -no_init -exit [file join $::repo flow scripts extract.tcl] > $log 2>@1} message]} {
    error "eco: extraction of $database failed ($message), see $log"
  }
  if {![file exists $spef]} { error "eco: extraction wrote no $spef, see $log" }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc slack_line {label} {
  set fields {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend fields [format "setup_%s %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    lappend fields [format "hold_%s %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts "eco: $label: [join $fields {, }]"
}

# Endpoints below zero at either corner, for hold and for setup
proc misses {} {
  set hold 0
  set setup 0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene min] < 0} { incr hold }
    if {[sta::worst_slack_scene $scene max] < 0} { incr setup }
  }
  return [list $hold $setup]
}

# Nets named in the router's markers left by the route stage lose their
# wires too and are routed again around the repair.
proc marker_nets {report} {
  set names {}
  if {![file exists $report]} { return $names }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source $sources {
      regsub {^net:} $source {} source
      set net [$::block findNet $source]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set names $source 1 }
    }
  }
  close $channel
  return [dict keys $names]
}
if {$round == 1} {
  set route_marker_nets [marker_nets [file join $reports route.drc.rpt]]
} else {
  set route_marker_nets [marker_nets [file join $reports eco[expr {$round == 2 ? "" : $round - 1}].drc.rpt]]
}
puts "eco: round $round, [llength $route_marker_nets] nets in the last route's markers"

set input_spef eco${suffix}_in
extract [file join $build $source_stage.odb] $input_spef
slack_line "routed, extracted"
lassign [misses] hold_missed setup_missed

# ------------------------------------------------------------------------------
# SRAM clocks behind a clock gate, rows without a tap
# ------------------------------------------------------------------------------
# The tree stage hangs each SRAM's clock chain on the trunk net whose
# arrival fits best, and on the first top rebuilt with gate balancing two
# chains hung on nets behind other units' clock gates, so the memories'
# clocks stopped with those enables (sign-off's equiv and rtl checks).
# Such a chain moves to the ungated trunk net of the closest arrival within
# sram_clock_reach.
proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

proc behind_gate {net} {
  global gated_memo
  set name [$net getName]
  if {[info exists gated_memo($name)]} { return $gated_memo($name) }
  set result 0
  set inst [driver_of $net]
  if {$inst ne ""} {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set result 1
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set result [behind_gate [$iterm getNet]] }
      }
    }
  }
  set gated_memo($name) $result
  return $result
}

proc clock_arrival {pin_name} {
  set latest ""
  foreach vertex [[get_pins $pin_name] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne "slow"} continue
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
  }
  return $latest
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} { return $iterm }
  }
  return ""
}

# First buffer of each SRAM's clock chain whose source net is gated
proc gated_sram_chains {} {
  set heads {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_names} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "clk"} continue
      set net [$iterm getNet]
      set head ""
      while {$net ne "NULL" && [set driver [driver_of $net]] ne "" &&
             [regexp {^sram_clock_buffer_} [$driver getName]]} {
        set head $driver
        set net [[input_iterm $driver] getNet]
      }
      if {$head ne "" && [behind_gate $net]} { lappend heads $head }
    }
  }
  return $heads
}

# Rows that hold cells but no tap, with their cells' mean x
proc untapped_rows {} {
  set found {}
  set rows {}
  foreach row [$::block getRows] { dict set rows [[$row getBBox] yMin] [list 0 0 0.0] }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set y [[$inst getBBox] yMin]
    if {![dict exists $rows $y]} continue
    lassign [dict get $rows $y] taps cells sum
    if {[regexp {^TAPCELL} [$master getName]]} { incr taps } else { incr cells; set sum [expr {$sum + [[$inst getBBox] xMin]}] }
    dict set rows $y [list $taps $cells $sum]
  }
  dict for {y entry} $rows {
    lassign $entry taps cells sum
    if {$cells && !$taps} { lappend found [list $y [expr {round($sum / $cells)}]] }
  }
  return $found
}

set gated_chains [gated_sram_chains]
set bare_rows    [untapped_rows]
puts "eco: [llength $gated_chains] SRAM clock chains behind a clock gate, [llength $bare_rows] rows without a tap"

if {!$hold_missed && !$setup_missed && ![llength $route_marker_nets] &&
    ![llength $gated_chains] && ![llength $bare_rows]} {
  puts "eco: nothing missed and no router markers, routed database kept"
  write_stage eco
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Every net's pins and every cell's place and master before repair, so that
# the nets that repair touches can be found after it
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_pins [$net getName] [net_pins $net]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
# eco_reroute may list one way a round; the last stands for later rounds.
set eco_reroute [lindex $eco_reroute [expr {min($round, [llength $eco_reroute]) - 1}]]
if {$eco_reroute in {incremental guides}} {
  global_route -start_incremental
} elseif {$eco_reroute ne "full"} {
  error "eco: eco_reroute is $eco_reroute, not incremental, guides or full"
}

foreach head $gated_chains {
  set head_input [input_iterm $head]
  set old_net [$head_input getNet]
  set old_output [$old_net getFirstOutput]
  set target [clock_arrival [[$old_output getInst] getName]/[[$old_output getMTerm] getName]]
  lassign [$head getLocation] head_x head_y
  set best ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [behind_gate $net]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {double(abs($x - $head_x) + abs($y - $head_y)) / $dbu}]
    if {$distance > $sram_clock_reach} continue
    set output [$net getFirstOutput]
    set arrival [clock_arrival [$driver getName]/[[$output getMTerm] getName]]
    if {$arrival eq ""} continue
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $arrival $distance] }
  }
  if {$best eq ""} { error "eco: no ungated trunk net within $sram_clock_reach um of [$head getName]" }
  lassign $best miss net arrival distance
  $head_input disconnect
  $head_input connect $net
  puts [format "eco: %s moved from %s (%.1f ps) to %s (%.1f ps, %.1f um)" [$head getName] \
    [$old_net getName] $target [$net getName] $arrival $distance]
}

# A tap goes at the middle of each bare row's cells; the legalisation below
# moves the cells under it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set row_origin [[[lindex [$block getRows] 0] getBBox] xMin]
set tap_spans {}
foreach entry $bare_rows {
  lassign $entry y x
  set x [expr {$row_origin + (($x - $row_origin) / $site_width) * $site_width}]
  foreach row [$block getRows] { if {[[$row getBBox] yMin] == $y} { set orient [$row getOrient] } }
  set tap [odb::dbInst_create $block $tap_master eco_tap_${y}]
  $tap setOrient $orient
  $tap setLocation $x $y
  $tap setPlacementStatus FIRM
  lappend tap_spans [list $y [expr {$x - $dbu}] [expr {$x + [$tap_master getWidth] + $dbu}]]
}

# ------------------------------------------------------------------------------
# Leaf clock nets split where their sinks' slew is high
# ------------------------------------------------------------------------------
# Sign-off holds clock-pin slew to 60 ps at TT; the slice's first routed
# database had 42 pins over it (99.9 ps) on leaf nets whose sinks lay
# 35 by 51 um apart. Such a leaf's driver gets a twin on the same input: the
# loads are halved along the longer side of their box, and each driver
# moves to the middle of its half.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} { return {} }
    lappend sinks $iterm
  }
  return $sinks
}
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc middle {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set sinks [leaf_sinks $net]
  if {[llength $sinks] < 2} continue
  set worst 0.0
  foreach iterm $sinks {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $clock_leaf_slew} continue
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {^BUF} [[$driver getMaster] getName]]} {
    puts "eco: leaf [$net getName] at [format %.1f $worst] ps is driven by [$driver getName], not split"
    continue
  }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set keyed [lmap iterm $sinks { list [lindex [pin_xy $iterm] $axis] $iterm }]
  set ordered [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
  set half [expr {[llength $ordered] / 2}]
  set first  [lrange $ordered 0 [expr {$half - 1}]]
  set second [lrange $ordered $half end]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} { set input $iterm }
  }
  set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  set twin_net [odb::dbNet_create $block "[$net getName]_split"]
  $twin_net setSigType CLOCK
  foreach iterm [$twin getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { $iterm connect [$input getNet] } elseif {[$iterm isOutputSignal]} { $iterm connect $twin_net }
  }
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation {*}[middle $second]
  $twin setPlacementStatus PLACED
  $driver setLocation {*}[middle $first]
  incr split_leaves
  puts [format "eco: leaf %s at %.1f ps split, %d and %d sinks" [$net getName] $worst [llength $first] [llength $second]]
}
puts "eco: $split_leaves leaf clock nets split"

# ------------------------------------------------------------------------------
# Clock gates lagged
# ------------------------------------------------------------------------------
# A clock gate stands at the head of its branch, so its enable is timed
# against a clock edge earlier than its registers' by the branch's own
# delay, and an enable that comes from far away misses first. Where
# eco_gate_lag is set (ps at SS, the most that one gate may lag), each gate
# whose enable misses setup at SS gets buffers ahead of its clock input,
# counted at gate_balance_delay each: as many as meet the enable with
# eco_gate_margin ps, and no more than the paths out of its registers leave
# room for with the same margin. A gate with another gate, a block or a
# macro behind it is left alone.
proc gated_sinks {gate} {
  set sinks {}
  set queue {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^ICG} [$master getName]] || [$master getName] in $::macro_names} { return {} }
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        lappend sinks [$inst getName]
      }
    }
  }
  return $sinks
}

proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

set lagged_gates 0
if {[info exists eco_gate_lag] && $setup_missed} {
  set lag_master [[ord::get_db] findMaster $gate_balance_buffer]
  set lag_index 0
  foreach gate [$block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
    set enable [worst_slack -to [get_pins [$gate getName]/ENA]]
    if {$enable eq "" || $enable >= 0} continue
    set sinks [gated_sinks $gate]
    if {![llength $sinks]} continue
    # One name at a time: as a list, the names' escaped brackets are escaped
    # again and match nothing.
    set out [worst_slack -from [concat {*}[lmap name $sinks { get_cells $name }]]]
    if {$out eq ""} { set out $eco_gate_lag }
    # Buffers side by side come out under gate_balance_delay each (three
    # gave 66 ps where 84 were asked for), so the enable's need is rounded
    # up and the room out of the registers down.
    set need [expr {int(ceil((-$enable + $eco_gate_margin) / $gate_balance_delay))}]
    set room [expr {int(floor(min($out - $eco_gate_margin, $eco_gate_lag) / $gate_balance_delay))}]
    set count [expr {min($need, $room)}]
    if {$count <= 0} {
      puts [format "eco: gate %s enable %.1f ps, paths out %.1f ps: not lagged" [$gate getName] $enable $out]
      continue
    }
    set clock_pin ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set clock_pin $iterm }
    }
    set net [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$gate getLocation] x y
    for {set hop 0} {$hop < $count} {incr hop} {
      set buffer [odb::dbInst_create $block $lag_master eco_gate_lag_${lag_index}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set lag_net [odb::dbNet_create $block eco_gate_lag_net_${lag_index}]
      $lag_net setSigType CLOCK
      foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { $iterm connect $net } elseif {[$iterm isOutputSignal]} { $iterm connect $lag_net }
      }
      set net $lag_net
      incr lag_index
    }
    $clock_pin connect $net
    incr lagged_gates
    puts [format "eco: gate %s enable %.1f ps, paths out %.1f ps: %d buffers" [$gate getName] $enable $out $count]
  }
}
puts "eco: $lagged_gates clock gates lagged"

# ------------------------------------------------------------------------------
# Clock pins moved to an earlier or later branch
# ------------------------------------------------------------------------------
# Where eco_skew_reach is set (um), each endpoint that misses setup at SS
# is met, where the paths around it leave room, by moving one clock pin to
# another net of the same tree within that reach, with no new cell: the
# launching register's pin to a net whose sinks are clocked earlier, when
# the paths into that register have the room (a register far from the
# block pin that it drives), or else the capturing register's or clock
# gate's pin to a later net, when the paths out of it (out of the gate's
# registers) have the room. The shift is eco_skew_margin more than the
# miss and at most eco_skew_limit ps; the paths into or out of the moved
# pin keep eco_skew_margin. Hold that the shift takes away is repaired
# below with the rest. Each cell moves once; a move that leaves the
# endpoint no better is taken back.
proc clock_root {net} {
  global root_memo
  set name [$net getName]
  if {[info exists root_memo($name)]} { return $root_memo($name) }
  set root ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set root [[lindex $bterms 0] getName]
  } else {
    set inst [driver_of $net]
    if {$inst ne "" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set input [input_iterm $inst]
      if {$input ne "" && [$input getNet] ne "NULL"} { set root [clock_root [$input getNet]] }
    }
  }
  set root_memo($name) $root
  return $root
}

proc iterm_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
  }
  return ""
}

# Sinks of ungated nets of the tree that feeds iterm, within reach of it,
# each as {arrival distance net}
proc skew_candidates {iterm} {
  set own [$iterm getNet]
  set root [clock_root $own]
  if {$root eq "" || [behind_gate $own]} { return {} }
  lassign [$iterm getAvgXY] ok x y
  set reach [expr {$::eco_skew_reach * $::dbu}]
  set found {}
  foreach net $::skew_nets {
    if {$net eq $own || [clock_root $net] ne $root} continue
    set best ""
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [$sink getAvgXY] ok sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance > $reach} continue
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $sink] }
    }
    if {$best eq ""} continue
    set arrival [clock_arrival [iterm_name [lindex $best 1]]]
    if {$arrival eq ""} continue
    lappend found [list $arrival [expr {[lindex $best 0] / double($::dbu)}] $net]
  }
  return $found
}

proc data_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] in {CLK SE}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend pins [get_pins [iterm_name $iterm]]
  }
  return $pins
}

# Moves iterm to the candidate net whose arrival lies in [low, high] and
# closest to prefer; returns the net moved from, or "".
proc move_clock_pin {iterm low high prefer} {
  set best ""
  foreach candidate [skew_candidates $iterm] {
    lassign $candidate arrival distance net
    if {$arrival < $low || $arrival > $high} continue
    set score [expr {abs($arrival - $prefer) + 0.1 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $arrival $distance] }
  }
  if {$best eq ""} { return "" }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex $best 1]
  return [list $old [lindex $best 2] [lindex $best 3] [[lindex $best 1] getName]]
}

set skewed_pins 0
if {![info exists eco_skew_round]} { set eco_skew_round 1 }
if {[info exists eco_skew_reach] && $round >= $eco_skew_round && $setup_missed} {
  set skew_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [behind_gate $net]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    lappend skew_nets $net
  }
  set moved_cells {}
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
               -endpoint_path_count 1 -slack_max 0]
  set misses {}
  foreach path $paths {
    lappend misses [list [get_full_name [get_property $path endpoint]] \
                      [get_full_name [get_property $path startpoint]]]
  }
  foreach entry $misses {
    lassign $entry end_name start_name
    set end_pins [get_pins -quiet $end_name]
    if {$end_pins eq ""} { set end_pins [get_ports $end_name] }
    set slack [worst_slack -to $end_pins]
    if {$slack eq "" || $slack >= 0} continue
    set need [expr {-$slack + $eco_skew_margin}]
    set done 0
    # The launching register earlier
    set start [get_pins -quiet $start_name]
    if {$start ne ""} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
      if {$inst ne "NULL" && $inst ne "" && ![dict exists $moved_cells [$inst getName]]} {
        set master [$inst getMaster]
        set iterm [clock_iterm $inst]
        if {![$master isBlock] && ![regexp {^ICG} [$master getName]] && $iterm ne ""} {
          set room [worst_slack -to [data_inputs $inst]]
          if {$room eq ""} { set room $eco_skew_limit }
          set shift_max [expr {min($room - $eco_skew_margin, $eco_skew_limit)}]
          if {$shift_max >= $need} {
            set now [clock_arrival [iterm_name $iterm]]
            set result [move_clock_pin $iterm [expr {$now - $shift_max}] [expr {$now - $need}] [expr {$now - $need}]]
            if {$result eq ""} {
              puts [format "eco: %s misses %.1f ps: no net within reach of %s clocked %.1f to %.1f ps earlier" \
                      $end_name $slack [iterm_name $iterm] $need $shift_max]
            } else {
              lassign $result old arrival distance net_name
              set after [worst_slack -to $end_pins]
              if {$after ne "" && $after > $slack} {
                dict set moved_cells [$inst getName] 1
                incr skewed_pins
                set done 1
                puts [format "eco: %s launches %s at %.1f ps, was %.1f (net %s, %.1f um): %.1f -> %.1f ps" \
                        [iterm_name $iterm] $end_name $arrival $now $net_name $distance $slack $after]
              } else {
                $iterm disconnect
                $iterm connect $old
              }
            }
          }
        }
      }
    }
    if {$done} continue
    # The capturing register or clock gate later
    set end [get_pins -quiet $end_name]
    if {$end eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if {$inst eq "NULL" || $inst eq "" || [dict exists $moved_cells [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $macro_names} continue
    set iterm [clock_iterm $inst]
    if {$iterm eq ""} continue
    if {[regexp {^ICG} [$master getName]]} {
      set sinks [gated_sinks $inst]
      if {![llength $sinks]} continue
      set room [worst_slack -from [concat {*}[lmap name $sinks { get_cells $name }]]]
    } else {
      set room [worst_slack -from [get_cells [$inst getName]]]
    }
    if {$room eq ""} { set room $eco_skew_limit }
    set shift_max [expr {min($room - $eco_skew_margin, $eco_skew_limit)}]
    if {$shift_max < $need} {
      puts [format "eco: %s misses %.1f ps, room %.1f ps: no clock pin moved" $end_name $slack $room]
      continue
    }
    set now [clock_arrival [iterm_name $iterm]]
    set result [move_clock_pin $iterm [expr {$now + $need}] [expr {$now + $shift_max}] [expr {$now + $need}]]
    if {$result eq ""} {
      puts [format "eco: %s misses %.1f ps: no net within reach clocked %.1f to %.1f ps later" \
              $end_name $slack $need $shift_max]
      continue
    }
    lassign $result old arrival distance net_name
    set after [worst_slack -to $end_pins]
    if {$after ne "" && $after > $slack} {
      dict set moved_cells [$inst getName] 1
      incr skewed_pins
      puts [format "eco: %s captures %s at %.1f ps, was %.1f (net %s, %.1f um): %.1f -> %.1f ps" \
              [iterm_name $iterm] $end_name $arrival $now $net_name $distance $slack $after]
    } else {
      $iterm disconnect
      $iterm connect $old
    }
  }
}
puts "eco: $skewed_pins clock pins moved"
# A moved pin takes hold margin from the paths on its other side, so the
# misses are counted again for the repair below.
if {$skewed_pins} {
  lassign [misses] hold_missed setup_missed
  slack_line "after the clock pins moved"
}

# ------------------------------------------------------------------------------
# Hold and setup
# ------------------------------------------------------------------------------
# The timing repair comes before any buffer at a port: after one, with the
# global route started incrementally, the setup repair stopped (GRT-0703, no
# segment reaching a pin position) on the slice's second round. The
# resizer estimates the nets that it builds from placement, and reads the
# extraction for the rest.
estimate_parasitics -placement
read_spef -corner slow [file join $build $input_spef.spef]
read_spef -corner fast [file join $build $input_spef.spef]
if {$hold_missed} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin \
    -max_utilization $eco_utilisation -max_buffer_percent $hold_buffer_percent
}
# Where eco_skip_buffering is set, the setup repair sizes, swaps and
# unbuffers only. On the sixth top its rebuffering stopped (RSZ-0074, a
# net whose global route reached one of its two pins) whether it ran
# before or after the hold repair.
if {$setup_missed} {
  set skip [expr {[info exists eco_skip_buffering] && $eco_skip_buffering ? {-skip_buffering -skip_gate_cloning} : {}}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -max_utilization $eco_utilisation {*}$skip
}

# ------------------------------------------------------------------------------
# Constant outputs tied at their pins
# ------------------------------------------------------------------------------
# The top's constant outputs (irq_tdata[12] to [15] and the others that the
# structure check lists) came out of synthesis as one tie cell behind a
# buffer for each port, placed far from the pins; the resizer leaves a
# constant net alone, and on the fourth top the buffers' long wires gave
# the slew misses of sign-off's electrical check (1.33 ns at SS). Where
# eco_tie_ports is set, each output port whose net comes from a tie cell
# through buffers only gets a tie cell of its own at its pin, and the
# buffers and tie cells left without a load are taken out.
proc tie_source {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 16} {
    set inst [driver_of $net]
    if {$inst eq ""} { return "" }
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} { return $inst }
    if {![regexp {^BUF} $master]} { return "" }
    set net [[input_iterm $inst] getNet]
    incr seen
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Takes out the buffers and tie cells behind net that drive nothing else
proc drop_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    set inst [driver_of $net]
    if {$inst eq ""} { odb::dbNet_destroy $net; return }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} return
    set next "NULL"
    if {[regexp {^BUF} $master]} { set next [[input_iterm $inst] getNet] }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::dropped_cells
    set net $next
  }
}

set tied_ports 0
set dropped_cells 0
if {[info exists eco_tie_ports] && $eco_tie_ports} {
  set core [$block getCoreArea]
  set inset [expr {round(0.27 * $dbu)}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set tie [tie_source $net]
    if {$tie eq "" || [regexp {^eco_tie_} [$tie getName]]} continue
    # Only a net that feeds this port alone changes driver.
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads || [llength [$net getBTerms]] != 1} {
      puts "eco: constant output [$bterm getName] shares its net, left as it is"
      continue
    }
    set driver [driver_of $net]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set master [$tie getMaster]
    set tie_name [expr {$round == 1 ? "eco_tie_$tied_ports" : "eco_tie_${round}_$tied_ports"}]
    set new [odb::dbInst_create $block $master $tie_name]
    if {$new eq "NULL"} { error "eco: no tie cell $tie_name could be made" }
    $new setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $new setPlacementStatus PLACED
    set old_output [output_iterm $driver]
    $old_output disconnect
    [output_iterm $new] connect $net
    if {[regexp {^TIE} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      incr dropped_cells
    } else {
      set old_net [[input_iterm $driver] getNet]
      odb::dbInst_destroy $driver
      incr dropped_cells
      drop_unloaded $old_net
    }
    incr tied_ports
  }
}
puts "eco: $tied_ports constant outputs tied at their pins, $dropped_cells buffers and tie cells taken out"

# ------------------------------------------------------------------------------
# Slew and capacitance
# ------------------------------------------------------------------------------
# The resizer does not buffer a net that ends at a port, and the slice's
# routed slew misses were nearly all there (311 of 316 at SS: output
# inverters and input ports far from their registers). Each such port gets
# a buffer at its pin first, so that the long wire becomes a net of its own.
proc slew_ports {} {
  set file [file join $::reports eco.slew.rpt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators -scene slow
  sta::redirect_file_end
  set found [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      # The report drops the escapes that the database keeps in instance names.
      set slash [string last / $name]
      set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
      set iterm [$::block findITerm $instance/[string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { error "eco: the slew report names $name, which the database does not hold" }
      if {[$iterm getNet] eq "NULL"} continue
      set bterms [[$iterm getNet] getBTerms]
      if {![llength $bterms]} continue
      set bterm [lindex $bterms 0]
    }
    if {[[$bterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    dict set found [$bterm getName] $bterm
  }
  close $channel
  return [dict values $found]
}

# With only the routed parasitics read, the resizer has no estimate for the
# nets it builds (EST-0027) and counted 300 nets mended by one buffer. It
# repairs here on placement estimates with the global route's margins, and
# the timing repair below reads the extraction again. Ports over the limit
# on either the extraction or the estimate are buffered.
# Where eco_design_source is "extraction", the repair reads the extraction
# with eco_slew_margin and eco_cap_margin instead. On the slice the estimate
# found 197 nets (317 buffers) where the extraction had three over the limit
# besides its ports, and the incremental global route took 28 of the new
# nets by the pins on detours of three to four times their length (up to
# 288 um for 64 um, 353 ps of delay at SS).
source [file join $repo flow scripts port_buffers.tcl]
set design_source [expr {[info exists eco_design_source] ? $eco_design_source : "estimate"}]
if {$design_source ni {estimate extraction}} { error "eco: eco_design_source is $design_source, not estimate or extraction" }
set slew_buffers 0
foreach source [lsort -unique [list extraction $design_source]] {
  if {$source eq "estimate"} { estimate_parasitics -placement }
  set ports [slew_ports]
  foreach bterm $ports {
    buffer_port $bterm slew_port_buffer_$slew_buffers
    incr slew_buffers
  }
  puts "eco: [llength $ports] ports over the slew limit on the $source buffered at their pins"
}
# With the global route started incrementally, the slew repair stopped
# (RSZ-0074) after the hold repair's buffers, whether it ran before or after
# the port buffers, so there only the ports over the limit are mended.
if {$eco_reroute eq "incremental"} {
  puts "eco: slew repair left out with the incremental global route"
} elseif {$design_source eq "extraction"} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
} else {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
read_spef -corner slow [file join $build $input_spef.spef]
read_spef -corner fast [file join $build $input_spef.spef]


# Ports that the route stage's buffers no longer cover
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![port_meets_logic $bterm]} continue
  buffer_port $bterm port_buffer_$port_buffers
  incr port_buffers
}
set still 0
foreach bterm [$block getBTerms] { if {[port_meets_logic $bterm]} { incr still; puts "eco: port [$bterm getName] still meets logic" } }
puts "eco: $port_buffers port buffers inserted, $still ports still meet logic"
if {$still} { error "eco: $still ports meet logic with no buffer" }

# A port buffer splits a net that the repair above has seen whole: on the
# fourth top the wires from the slices' scan_out pins to their port
# buffers came out at 410 ps of slew at SS. Where eco_repair_after_ports
# is set, the repair runs again on the nets as they now stand.
if {[info exists eco_repair_after_ports] && $eco_repair_after_ports && $port_buffers} {
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  read_spef -corner slow [file join $build $input_spef.spef]
  read_spef -corner fast [file join $build $input_spef.spef]
  set still 0
  foreach bterm [$block getBTerms] { if {[port_meets_logic $bterm]} { incr still; puts "eco: port [$bterm getName] meets logic after the second repair" } }
  if {$still} { error "eco: $still ports meet logic with no buffer after the second repair" }
}

# Cells that kept their master and place stay where they are; new, moved
# and resized cells are legalised around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} continue
  if {[dict get $before_cells $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
  set under_tap 0
  set box [$inst getBBox]
  foreach span $tap_spans {
    lassign $span y x0 x1
    if {[$box yMin] == $y && [$box xMax] > $x0 && [$box xMin] < $x1} { set under_tap 1 }
  }
  if {$under_tap} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {100 60}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed, or whose cells moved or changed master, lose
# their wires and are routed again.
set moved {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} { incr new_cells; dict set moved $name 1; continue }
  if {[dict get $before_cells $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} { set touched 1; break }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
foreach name $route_marker_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $new_cells new cells, [dict size $moved] new or changed, $rerouted nets to route again"
if {$eco_reroute in {incremental guides}} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file [file join $reports eco.congestion.rpt]
  # With "guides" every signal net then loses its wires but keeps its guide,
  # so the detailed route starts clean and follows the routed database's
  # global route wherever the repair left a net alone.
  if {$eco_reroute eq "guides"} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "eco: wires taken off $cleared nets, guides kept"
  }
} else {
  # Every signal net loses its wires and both routes run again from the
  # repaired placement. An incremental detailed route on the slice stopped
  # three times on scan-enable pins without access point (DRT-1231), on
  # nets that the repair had not touched, as long as the other wires stood.
  # Clock nets that the repair left alone keep their wires: routed again,
  # the slice's gated branch of one input-queue entry came out 30 ps later
  # at FF after a round whose repair had met hold.
  set cleared 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { incr kept; continue }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco: full reroute, wires taken off $cleared nets, $kept clock nets kept"
  global_route -congestion_report_file [file join $reports eco.congestion.rpt] -verbose \
    -congestion_iterations $congestion_rounds -allow_congestion
}

# ------------------------------------------------------------------------------
# Fill and incremental detailed route
# ------------------------------------------------------------------------------
set fill_masters {}
foreach vt $vts {
  foreach cell [concat $decap_cells $filler_cells] { lappend fill_masters ${cell}_ASAP7_75t_$vt }
}
filler_placement -prefix FILL_ECO_ $fill_masters
check_placement -verbose
global_connect

# The router can stop on a pin with no access point (DRT-1231) on a net
# that the repair did not touch. The wires of that cell's nets then go too,
# and the route is started again, up to eco_access_retries times.
# The error itself carries only its code, so the router's output is kept
# in a file of its own and the cell is read from it.
set blockages [hold_reserved_tracks]
set attempt 0
set route_log [file join $build logs eco${suffix}_detailed_route.log]
while {[catch {tee -file $route_log [list detailed_route -output_drc [file join $reports eco$suffix.drc.rpt] \
                 -droute_end_iter $route_iterations -verbose 1]} message]} {
  incr attempt
  set channel [open $route_log]
  set text [read $channel]
  set found [regexp {Pin ([^ ]+)/([^/ ]+) does not have access point} $text -> name pin]
  if {!$found} { set found [regexp {No access point for ([^ ]+)/([^/ ]+) \(} $text -> name pin] }
  close $channel
  if {$attempt > $eco_access_retries || $message ne "DRT-1231" || !$found} {
    error "eco: detailed route stopped ($message)"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} { error "eco: detailed route stopped on $name/$pin, no such cell: $message" }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco: no access point on $name/$pin, $cleared of its nets cleared, route again ($attempt)"
}
release_reserved_tracks $blockages

set markers 0
if {[file exists [file join $reports eco$suffix.drc.rpt]]} {
  set drc_file [open [file join $reports eco$suffix.drc.rpt]]
  set markers [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}
puts "eco: $markers router DRC markers"

write_stage eco

extract [file join $build eco.odb] eco${suffix}_out
slack_line "after repair, extracted"

# ------------------------------------------------------------------------------
# Next round
# ------------------------------------------------------------------------------
if {$round < $eco_rounds} {
  set next [expr {$round + 1}]
  set log [file join $build logs eco$next.log]
  puts "eco: round $next, see $log"
  if {[catch {exec env ECO_ROUND=$next openroad -no_init -exit $eco_script > $log 2>@1} message]} {
    error "eco: round $next failed ($message), see $log"
  }
  puts [exec grep {^eco: } $log]
}
