# ==============================================================================
# check_floorplan.tcl : placed design and settings against floorplan targets
# ==============================================================================
# LEVEL=rsc_slice [STAGE=placed] [SETTINGS=file] openroad -exit scripts/check_floorplan.tcl

source [file join [file dirname [info script]] .. flow scripts setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set failures {}
set notes    {}

proc fail {message} { lappend ::failures $message }
proc note {message} { lappend ::notes $message }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set targets [dict get {
  rsc_slice {
    utilisation 0.56 height {96.0 104.0} chains 8 clocks {clk} max_layer M6
    reserved M6 supply_top M5 landings 0
    pin_sides {* south}
  }
  rsc_top {
    ratio 1.5 channel 12.0 chains 33 clocks {clk tb_clk} max_layer M7
    reserved M7 supply_top M9 landings 1
    pin_sides {rx_* west tx_* east desc_* east irq_* north clk south tb_clk south
               rst_n south tb_rst_n south scan_* south test_mode south}
    slices {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
  }
} $level]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# A missing file, a missing setting or a value that does not parse fails.
if {![file readable $settings_file]} {
  fail "settings: $settings_file is missing"
} elseif {[catch {source $settings_file} message]} {
  fail "settings: $settings_file does not read: $message"
}

proc setting {name {kind any}} {
  if {![info exists ::$name]} {
    fail "settings: $name is not set"
    return ""
  }
  set value [set ::$name]
  switch $kind {
    number { if {![string is double -strict $value]} { fail "settings: $name = '$value' is not a number"; return "" } }
    layer  { if {![regexp {^M[1-9]$} $value]} { fail "settings: $name = '$value' is not a layer"; return "" } }
    side   { if {$value ni {north south east west}} { fail "settings: $name = '$value' is not an edge"; return "" } }
  }
  return $value
}

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
proc layer_index {layer} { return [lsearch $::layer_order $layer] }

set max_layer [setting max_layer layer]
if {$max_layer ne "" && $max_layer ne [dict get $targets max_layer]} {
  fail "settings: max_layer $max_layer, target [dict get $targets max_layer]"
}
set chain_count [setting scan_chains number]
if {$chain_count ne "" && $chain_count != [dict get $targets chains]} {
  fail "settings: scan_chains $chain_count, target [dict get $targets chains]"
}

# Expected edge of each port, from the settings
set port_sides {}
if {$level eq "rsc_slice"} {
  set side [setting pin_side side]
  if {$side ne "" && $side ne [dict get $targets pin_sides *]} {
    fail "settings: pin_side $side, but the spine lies [dict get $targets pin_sides *]"
  }
  set port_sides [list * $side]
  set pin_layer [setting pin_layer layer]
  set utilisation [setting utilisation number]
  if {$utilisation ne "" && $utilisation < [dict get $targets utilisation]} {
    fail "settings: utilisation $utilisation below [dict get $targets utilisation]"
  }
  set height [setting die_height number]
  lassign [dict get $targets height] low high
  if {$height ne "" && ($height < $low || $height > $high)} {
    fail "settings: die_height $height outside $low to $high um"
  }
  set strap_layer [setting strap_layer layer]
  if {$strap_layer ne "" && $strap_layer ne [dict get $targets supply_top]} {
    fail "settings: strap_layer $strap_layer, target [dict get $targets supply_top]"
  }
  set channel [setting macro_channel number]
  set halo    [setting macro_halo number]
  set way_master   [setting way_master]
  set aging_master [setting aging_master]
} else {
  set sides [setting pin_sides]
  dict for {pattern side} [dict get $targets pin_sides] {
    if {![dict exists $sides $pattern]} {
      fail "settings: pin_sides has no entry for $pattern"
    } elseif {[dict get $sides $pattern] ne $side} {
      fail "settings: pin_sides $pattern [dict get $sides $pattern], target $side"
    }
  }
  set port_sides $sides
  set channel [setting channel number]
  if {$channel ne "" && $channel > [dict get $targets channel]} {
    fail "settings: channel $channel um above [dict get $targets channel]"
  }
  set halo [setting macro_halo number]
  set slice_orients [setting slice_orients]
  dict for {name orient} [dict get $targets slices] {
    if {![dict exists $slice_orients $name] || [dict get $slice_orients $name] ne $orient} {
      fail "settings: $name orientation, target $orient"
    }
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set database [file join $build $stage.odb]
if {![file readable $database]} {
  fail "design: $database is missing"
  set block ""
} else {
  read_db $database
  set block [ord::get_db_block]
}

# Any error below is a failure too, never a pass.
if {$block ne "" && [catch {
  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  proc um {value} { return [expr {double($value) / $::dbu}] }

  # Outline and utilisation
  set die_width  [um [$die dx]]
  set die_height [um [$die dy]]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {[string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set measured [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
  note [format "outline %.3f x %.3f um, utilisation %.1f%%" $die_width $die_height [expr {100 * $measured}]]
  if {$level eq "rsc_slice"} {
    if {$measured < [dict get $targets utilisation] - 1e-6} {
      fail [format "design: utilisation %.1f%% below %.0f%%" [expr {100 * $measured}] [expr {100 * [dict get $targets utilisation]}]]
    }
    lassign [dict get $targets height] low high
    if {$die_height < $low || $die_height > $high} { fail "design: slice height $die_height um outside $low to $high" }
  } else {
    set ratio [expr {$die_width / $die_height}]
    if {abs($ratio - [dict get $targets ratio]) > 0.01} { fail [format "design: outline ratio %.3f, target 3:2" $ratio] }
  }

  # Port sides and layers
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $port_sides {
      if {[string match $pattern $name] && $pattern ne "*"} { set expected $side; break }
    }
    if {$expected eq "" && [dict exists $port_sides *]} { set expected [dict get $port_sides *] }
    if {$expected eq ""} { fail "design: port $name has no side in the settings"; continue }
    set box [$bterm getBBox]
    set found {}
    if {[$box yMin] == [$die yMin]} { lappend found south }
    if {[$box yMax] == [$die yMax]} { lappend found north }
    if {[$box xMin] == [$die xMin]} { lappend found west }
    if {[$box xMax] == [$die xMax]} { lappend found east }
    if {$expected ni $found} {
      incr misplaced
      if {$misplaced <= 10} { fail "design: port $name on '$found', expected $expected" }
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {[layer_index $layer] > [layer_index [dict get $targets max_layer]]} {
          fail "design: port $name on $layer above [dict get $targets max_layer]"
        }
      }
    }
  }
  if {$misplaced > 10} { fail "design: [expr {$misplaced - 10}] more ports off their edge" }

  # Macros: orientation, pin edges and keep-outs
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  proc box {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
  proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
  }
  if {$level eq "rsc_slice"} {
    set ways 0
    foreach inst $macros {
      set master [[$inst getMaster] getName]
      set orient [$inst getOrient]
      if {$master eq $way_master} {
        incr ways
        if {![regexp {gen_way\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
          fail "design: way macro [$inst getName] has no index"
          continue
        }
        set expected [expr {$index % 2 ? "R0" : "MY"}]
      } elseif {$master eq $aging_master} {
        set expected MY
      } else {
        fail "design: unexpected macro [$inst getName] ($master)"
        continue
      }
      if {$orient ne $expected} { fail "design: [$inst getName] is $orient, expected $expected" }
      # The pin edge (west at R0, east at MY) must face a channel of logic.
      lassign [box [$inst getBBox]] x0 y0 x1 y1
      set reach [expr {$channel eq "" ? 0 : round($channel / 2 * $dbu)}]
      if {$orient eq "R0"} {
        set face [list [expr {$x0 - $reach}] $y0 $x0 $y1]
      } else {
        set face [list $x1 $y0 [expr {$x1 + $reach}] $y1]
      }
      if {[lindex $face 0] < [$core xMin] || [lindex $face 2] > [$core xMax]} {
        fail "design: [$inst getName] faces the core edge"
      }
      foreach other $macros {
        if {$other ne $inst && [overlaps $face [box [$other getBBox]]]} {
          fail "design: [$inst getName] pin edge faces [$other getName]"
        }
      }
    }
    if {$ways < 3 || $ways > 6} { fail "design: $ways way macros" }
  } else {
    dict for {name orient} [dict get $targets slices] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { fail "design: no $name"; continue }
      if {[$inst getOrient] ne $orient} { fail "design: $name is [$inst getOrient], expected $orient" }
    }
  }
  set halo_dbu [expr {$halo eq "" ? 0 : round($halo * $dbu) - 1}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [box [$inst getBBox]]
    foreach macro $macros {
      lassign [box [$macro getBBox]] x0 y0 x1 y1
      set zone [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]
      if {[overlaps $cell $zone]} { incr intruders }
    }
  }
  if {$intruders && $stage ne "global"} { fail "design: $intruders cells inside a macro keep-out" }

  # Reserved tracks: the routing grid of the reserved layer skips one in four
  set layer [[$block getTech] findLayer [dict get $targets reserved]]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "design: no track grid on [dict get $targets reserved]"
  } else {
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set pitch  [$layer getPitch]
    if {[llength $tracks] < 8} {
      fail "design: [llength $tracks] tracks on [dict get $targets reserved]"
    } else {
      set tracks [lsort -integer $tracks]
      set gaps 0
      set steps 0
      for {set index 1} {$index < [llength $tracks]} {incr index} {
        set step [expr {[lindex $tracks $index] - [lindex $tracks [expr {$index - 1}]]}]
        if {$step == 2 * $pitch} { incr gaps }
        if {$step != $pitch && $step != 2 * $pitch} { incr steps }
      }
      set expected [expr {([llength $tracks] + 3) / 3}]
      if {$steps || abs($gaps - [llength $tracks] / 3) > 1} {
        fail "design: [dict get $targets reserved] tracks leave $gaps gaps in [llength $tracks], not one in four"
      }
    }
  }

  # Scan chains: from each scan input through SI to a scan output, across
  # buffers and inverters that repair put in
  proc next_stop {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { return [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} { return [list flop $inst] }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          return [list block $inst $bit]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} { lappend queue [$out getNet] }
          }
        }
      }
    }
    return {}
  }

  # Supplies stay off the reserved layer, apart from minimum-width landings
  # on its routing tracks where the level allows them
  set reserved_layer [[$block getTech] findLayer [dict get $targets reserved]]
  set routing_tracks [expr {[info exists tracks] ? $tracks : {}}]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "design: no $name net"; continue }
    set bad 0
    set landings 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [[$wire getTechLayer] getName]
        if {[layer_index $layer] > [layer_index [dict get $targets supply_top]]} {
          incr bad
          continue
        }
        if {$layer ne [dict get $targets reserved]} continue
        set horizontal [expr {[$reserved_layer getDirection] eq "HORIZONTAL"}]
        set width  [expr {$horizontal ? [$wire yMax] - [$wire yMin] : [$wire xMax] - [$wire xMin]}]
        set centre [expr {$horizontal ? ([$wire yMin] + [$wire yMax]) / 2 : ([$wire xMin] + [$wire xMax]) / 2}]
        if {![dict get $targets landings] || $width != [$reserved_layer getWidth] ||
            [lsearch -sorted -integer $routing_tracks $centre] < 0} {
          incr bad
        } else {
          incr landings
        }
      }
    }
    if {$bad} { fail "design: $bad $name shapes on the reserved layer or above [dict get $targets supply_top]" }
    if {$landings} { note "$name: $landings landings on [dict get $targets reserved] routing tracks" }
  }

  # Clock port of a flop, back through clock gates and buffers
  proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { return "" }
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} { return "" }
      set inst [$driver getInst]
      set iterm ""
      foreach pin {CLK A} {
        set found [$inst findITerm $pin]
        if {$found ne "NULL"} { set iterm $found; break }
      }
      if {$iterm eq ""} { return "" }
    }
    return ""
  }

  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
  }
  set chains 0
  set linked 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set last ""
    set reached ""
    set roots {}
    while {1} {
      set stop [next_stop $net]
      if {![llength $stop]} break
      lassign $stop kind what bit
      if {$kind eq "port"} { set reached $what; break }
      if {$kind eq "block"} {
        set net [[$what findITerm "scan_out\[$bit\]"] getNet]
        set last ""
        continue
      }
      if {[dict get $scan_flops [$what getName]]} { fail "design: chain $index loops"; break }
      dict set scan_flops [$what getName] 1
      dict set roots [clock_root [$what findITerm CLK]] 1
      incr length
      set last $what
      set net [[$what findITerm QN] getNet]
    }
    if {$stage ne "floorplan" && $reached ne "scan_out\[$index\]"} {
      fail "design: chain $index ends at '$reached', not scan_out\[$index\]"
    }
    if {$last ne "" && [regexp {sync[^/.]*[/.]stage1\M} [$last getName]]} {
      fail "design: chain $index ends on synchroniser stage [$last getName]"
    }
    if {[dict size $roots] > 1} { fail "design: chain $index mixes clocks [dict keys $roots]" }
    incr chains
    incr linked $length
    note "chain $index: $length flops on [dict keys $roots]"
  }
  if {$chains != [dict get $targets chains]} {
    fail "design: $chains scan inputs, target [dict get $targets chains]"
  }
  set loose [llength [lmap {name seen} $scan_flops {if {$seen} continue; set name}]]
  if {$loose} { fail "design: $loose scan flops are in no chain" }
  note "scan: $linked flops in $chains chains"
} message]} {
  fail "design: the check stopped: $message"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
set report [open [file join $build reports check_floorplan.rpt] w]
foreach line $notes    { puts $report "note  $line" }
foreach line $failures { puts $report "FAIL  $line" }
close $report
foreach line $notes    { puts "note  $line" }
foreach line $failures { puts "FAIL  $line" }
if {[llength $failures]} {
  puts "check_floorplan: $level $stage FAILED ([llength $failures])"
  exit 1
}
puts "check_floorplan: $level $stage passed"
