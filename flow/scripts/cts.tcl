# ==============================================================================
# cts.tcl : clock tree, SRAM clock lead and timing repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $settings_file

# ------------------------------------------------------------------------------
# Views at two corners
# ------------------------------------------------------------------------------
# Setup is judged at SS and hold at both. Each corner reads its own macro
# views (setup.tcl); the SRAMs have one typical view.
read_corner_views
read_db [file join $build placed.odb]
read_sdc $sdc_file
source [file join $platform setRC.tcl]
source [file join $repo flow scripts rules.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set_placement_padding -masters $rule(padded_masters) \
  -left $rule(padding_sites) -right $rule(padding_sites)
# Repair may size scan flops (SDFH x1 to x4), never add clock gates or DFFHQx4.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]
set_routing_layers -signal [join $route_layers -] -clock [join $rule(trunk_layers) -]
set_max_transition 320 [current_design]

# The platform's clock wire (51 ohm/um) is far above the trunk layers' own.
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own and clock
# them about 150 ps early. Their clock pins are taken off the clock net here
# and hung on the built tree further down. Hardened blocks come off too, for
# a branch of their own.
set clock_net [$block findNet clk]
set srams {}
set blocks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in $macro_names} {
    lappend srams $iterm
    $iterm disconnect
  } elseif {[$master isBlock]} {
    lappend blocks $iterm
    $iterm disconnect
  }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree gets no routing rule here; route.tcl gives the trunk nets theirs.
# Dummy loads are left out, since a buffer on a leaf net makes it trunk.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Trunk and leaf nets kept apart
# ------------------------------------------------------------------------------
# The global router keeps a clock net on the trunk layers only while it
# drives no register, but by the yield rule a net that drives a buffer or a
# clock gate is trunk. Where a leaf buffer also drives clock gates, the gates
# move to a twin of that buffer fed from the same input.
proc clock_loads {net} {
  set gates {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [regexp {^(BUF|INV|ICG)} [$master getName]]} {
      lappend gates $iterm
    } else {
      lappend sinks $iterm
    }
  }
  return [list $gates $sinks]
}

proc pin_of {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
  }
  error "cts: [$inst getName] has no [expr {$output ? "output" : "input"}]"
}

proc add_buffer {master name location} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Clock nets, traced forward from the clock net through buffers and gates
proc clock_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net in $found} continue
    lappend found $net
    $net setSigType CLOCK
    foreach iterm [lindex [clock_loads $net] 0] {
      set output [pin_of [$iterm getInst] 1]
      if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  return $found
}

set twins 0
foreach net [clock_nets $clock_net] {
  lassign [clock_loads $net] gates sinks
  if {![llength $gates] || ![llength $sinks]} continue
  if {[$net getFirstOutput] eq "NULL"} {
    puts "cts: [$net getName] drives gates and sinks from the port"
    continue
  }
  set buffer [[$net getFirstOutput] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    puts "cts: [$net getName] drives gates and sinks from [$buffer getName]"
    continue
  }
  set twin [add_buffer [$buffer getMaster] [$buffer getName]_gates [$buffer getLocation]]
  set twin_net [odb::dbNet_create $block [$net getName]_gates]
  $twin_net setSigType CLOCK
  [pin_of $twin 0] connect [[pin_of $buffer 0] getNet]
  [pin_of $twin 1] connect $twin_net
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $twin_net
  }
  incr twins
}
puts "cts: $twins leaf buffers twinned for their clock gates"

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------
# Latest rising clock arrival at a pin at one corner, in ps
proc clock_arrival {pin corner} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $corner} continue
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
  }
  return $latest
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $corner]}] }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# ------------------------------------------------------------------------------
# Gated branches evened out
# ------------------------------------------------------------------------------
# The tree builder builds each clock gate's subtree on its own and balances
# the gates against the free registers only coarsely. On the first rebuilt
# top the gates' register groups arrived at means from 659 to 767 ps at SS
# against 736 ps for the free registers, which was most of the tree's
# 174 ps spread. Where gate_balance is set, each gate whose registers arrive
# early by more than half a buffer delay against the median register gets
# buffers ahead of its clock input, as many as the measured buffer delay
# calls for, and the count is corrected once after timing again. A gate
# whose registers are late is left alone: that would take a new tap higher
# up the tree.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {![$master isBlock] && [$master getName] ni $::macro_names} { lappend pins $pin }
  }
  return $pins
}

# Register clock pins behind a clock gate, through buffers and inverters
proc gated_registers {gate} {
  set pins {}
  set queue [list [[pin_of $gate 1] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp {^(BUF|INV)} [$master getName]]} {
        lappend queue [[pin_of $inst 1] getNet]
      } elseif {![regexp {^ICG} [$master getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc clock_input {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
  }
  error "cts: [$gate getName] has no clock input"
}

# Buffers ahead of a clock gate's clock input, named gate_delay_N
proc delay_gate {gate extra master} {
  global added
  set clock_pin [clock_input $gate]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  set location [$gate getLocation]
  for {set hop 0} {$hop < $extra} {incr hop} {
    set buffer [add_buffer $master gate_delay_${added} $location]
    [pin_of $buffer 0] connect $net
    set net [odb::dbNet_create $::block gate_delay_net_${added}]
    $net setSigType CLOCK
    [pin_of $buffer 1] connect $net
    incr added
  }
  $clock_pin connect $net
}

set added 0
if {[info exists gate_balance] && $gate_balance} {
  update_timing
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set master [[ord::get_db] findMaster $gate_balance_buffer]
  for {set round 0} {$round < 2} {incr round} {
    set arrivals [lsort -real [lmap pin [register_clock_pins] { clock_arrival $pin slow }]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set moved 0
    foreach gate $gates {
      set sinks [gated_registers $gate]
      if {![llength $sinks]} continue
      set early [expr {$median - [mean_arrival $sinks slow]}]
      set extra [expr {int(floor($early / $gate_balance_delay + 0.5))}]
      if {$extra <= 0} continue
      delay_gate $gate $extra $master
      incr moved
    }
    update_timing
    puts [format "cts: gate balance round %d: median %.1f ps, %d gates delayed, %d buffers in all" \
      $round $median $moved $added]
    if {!$moved} break
  }
}

# Gates whose enable comes from far away lag the tree by whole buffers:
# gate_lag lists instance patterns and a delay in ps at SS, each taken as
# buffers of gate_balance_delay.
if {[info exists gate_lag]} {
  set master [[ord::get_db] findMaster $gate_balance_buffer]
  set lagged 0
  foreach {pattern lag} $gate_lag {
    set extra [expr {int(floor($lag / $gate_balance_delay + 0.5))}]
    foreach inst [$block getInsts] {
      if {![regexp {^ICG} [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
      delay_gate $inst $extra $master
      incr lagged
    }
  }
  update_timing
  puts "cts: gate lag: $lagged gates, $added buffers in all"
}

# ------------------------------------------------------------------------------
# Block clock pins on a branch of their own
# ------------------------------------------------------------------------------
# A hardened block clocks its registers later than its clock pin by the
# insertion in its timing view. Left on the clock net, the blocks shared a
# macro tree with the clock gates some 470 ps from the port, and the tree
# builder then delayed every register of this level to match. Each block pin
# is fed instead by a chain of its own from the clock port, the chains
# evened out at their start, and the tree is delayed at its root until its
# registers' mean arrival is the pins' mean arrival plus that insertion.
if {[llength $blocks]} {
  # Latest clock-tree path behind a block's clock pin in its slow view, in
  # ps, rise and fall averaged as the tree builder takes them
  proc block_insertion {iterm} {
    set cell [[[$iterm getInst] getMaster] getName]
    set pin  [[$iterm getMTerm] getName]
    foreach lib [dict get $::corner_libs slow] {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      set start [string first "cell (\"$cell\")" $text]
      if {$start < 0} continue
      set start [string first "pin(\"$pin\")" $text $start]
      set start [string first max_clock_tree_path $text $start]
      set values [regexp -all -inline -start $start {values\("([0-9.]+)"\)} $text]
      regexp {time_unit\s*:\s*"1([pn])s"} $text -> unit
      set scale [expr {$unit eq "n" ? 1000.0 : 1.0}]
      return [expr {$scale * ([lindex $values 1] + [lindex $values 3]) / 2.0}]
    }
    error "cts: no clock-tree path for $cell/$pin in the slow views"
  }

  # Buffers in a row from one net to the next, each placed at a point of its
  # own; returns the last net
  proc add_chain {net points name} {
    set master [[ord::get_db] findMaster $::block_clock_buffer]
    set index 0
    foreach point $points {
      set buffer [add_buffer $master ${name}_$index $point]
      [pin_of $buffer 0] connect $net
      set net [odb::dbNet_create $::block ${name}_net_$index]
      $net setSigType CLOCK
      [pin_of $buffer 1] connect $net
      incr index
    }
    return $net
  }

  set port_box [[$clock_net get1stBTerm] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set hops 1
  foreach iterm $blocks {
    set box [$iterm getBBox]
    set distance [expr {abs([$box xMin] - $port_x) + abs([$box yMin] - $port_y)}]
    set hops [expr {max($hops, int(ceil(double($distance) / ($block_clock_hop * $dbu))))}]
  }

  # Chains of equal length, the last buffer beside the pin
  set chain_heads {}
  set index 0
  foreach iterm $blocks {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set points {}
    for {set hop 1} {$hop <= $hops} {incr hop} {
      lappend points [list [expr {round($port_x + ($pin_x - $port_x) * double($hop) / $hops)}] \
                           [expr {round($port_y + ($pin_y - $port_y) * double($hop) / $hops)}]]
    }
    $iterm connect [add_chain $clock_net $points block_clock_buffer_$index]
    lappend chain_heads block_clock_buffer_${index}_0
    incr index
  }
  update_timing

  # Early chains get buffers at the port, one for each buffer delay short
  set block_pins [lmap iterm $blocks { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set arrivals [lmap pin $block_pins { clock_arrival $pin slow }]
  set buffer_delay [expr {([lindex $arrivals 0] - [clock_arrival [get_pins block_clock_buffer_0_0/A] slow]) / $hops}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set index 0
  foreach iterm $blocks arrival $arrivals {
    set extra [expr {round(($latest - $arrival) / $buffer_delay)}]
    if {$extra > 0} {
      set head [pin_of [$block findInst block_clock_buffer_${index}_0] 0]
      $head disconnect
      set points [lrepeat $extra [list $port_x $port_y]]
      $head connect [add_chain $clock_net $points block_clock_pad_$index]
      lappend chain_heads block_clock_pad_${index}_0
    }
    incr index
  }
  update_timing

  # Root delay: the tree's loads on the port net move behind a chain of
  # buffers at the port, sized once and corrected once
  set block_arrival [mean_arrival $block_pins slow]
  set insertion [expr {[tcl::mathop::+ {*}[lmap iterm $blocks { block_insertion $iterm }]] / [llength $blocks]}]
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {![$master isBlock]} { lappend registers $pin }
  }
  set target [expr {$block_arrival + $insertion}]
  set tree_loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $chain_heads} { lappend tree_loads $iterm }
  }
  set root_net $clock_net
  set delays 0
  for {set round 0} {$round < 2} {incr round} {
    set arrival [mean_arrival $registers slow]
    set extra [expr {round(($target - $arrival) / $buffer_delay)}]
    if {$extra <= 0} break
    set points [lrepeat $extra [list $port_x $port_y]]
    foreach iterm $tree_loads { $iterm disconnect }
    set root_net [add_chain $root_net $points block_clock_delay_$round]
    foreach iterm $tree_loads { $iterm connect $root_net }
    incr delays $extra
    update_timing
  }
  puts [format "cts: block pins at %.1f ps, insertion %.1f ps, registers at %.1f ps after %d delay buffers" \
    $block_arrival $insertion [mean_arrival $registers slow] $delays]
}

# ------------------------------------------------------------------------------
# SRAM clocks back on the tree
# ------------------------------------------------------------------------------
# Each SRAM is fed from the trunk net whose arrival puts its clock pin
# sram_clock_lead ahead of the registers that drive its inputs. The trunk
# lies among the logic, up to 250 um from the SRAMs, so the branch is a chain
# of buffers at most sram_clock_hop apart, the last beside the clock pin.
# Every net of the chain but the last drives a buffer, so it is trunk.
# Nets behind a clock gate stop with its enable, so none of them feeds an
# SRAM.
proc behind_gate {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} { return 1 }
    if {![regexp {^(BUF|INV)} $master]} { return 0 }
    set net [[pin_of $driver 0] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

update_timing
set trunk_buffers {}
foreach net [clock_nets $clock_net] {
  if {[$net getFirstOutput] eq "NULL" || [behind_gate $net]} continue
  lassign [clock_loads $net] gates sinks
  if {![llength $gates] || [llength $sinks]} continue
  set driver [[$net getFirstOutput] getInst]
  if {[regexp {^BUF} [[$driver getMaster] getName]]} {
    set output [get_pins [$driver getName]/[[[pin_of $driver 1] getMTerm] getName]]
    lappend trunk_buffers [list $driver $net [clock_arrival $output slow]]
  }
}

# Chain from a trunk net to an SRAM clock pin; returns its cells and nets
proc hang_sram {iterm source driver index {prefix sram_clock} {hop_um ""} {buffer_name ""}} {
  if {$hop_um eq ""} { set hop_um $::sram_clock_hop }
  if {$buffer_name eq ""} { set buffer_name $::sram_clock_buffer }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$driver getLocation] start_x start_y
  set distance [expr {abs($pin_x - $start_x) + abs($pin_y - $start_y)}]
  set hops [expr {max(1, int(ceil(double($distance) / ($hop_um * $::dbu))))}]
  set master [[ord::get_db] findMaster $buffer_name]
  set cells {}
  set nets {}
  set net $source
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {round($start_x + ($pin_x - $start_x) * double($hop) / $hops)}]
    set y [expr {round($start_y + ($pin_y - $start_y) * double($hop) / $hops)}]
    set buffer [add_buffer $master ${prefix}_buffer_${index}_$hop [list $x $y]]
    [pin_of $buffer 0] connect $net
    set net [odb::dbNet_create $::block ${prefix}_net_${index}_$hop]
    $net setSigType CLOCK
    [pin_of $buffer 1] connect $net
    lappend cells $buffer
    lappend nets $net
  }
  $iterm connect $net
  return [list $cells $nets]
}

proc drop_chain {iterm chain} {
  $iterm disconnect
  lassign $chain cells nets
  foreach cell $cells { odb::dbInst_destroy $cell }
  foreach net $nets { odb::dbNet_destroy $net }
}

set leads {}
set index 0
foreach iterm $srams {
  set sram   [$iterm getInst]
  set name   [$sram getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set launch {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} { lappend launch $pin }
  }
  set target [expr {[mean_arrival $launch slow] - $sram_clock_lead}]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set reach {}
  foreach entry $trunk_buffers {
    lassign [[lindex $entry 0] getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$distance <= $sram_clock_reach} { lappend reach [concat $entry $distance] }
  }
  if {![llength $reach]} { error "cts: no trunk buffer within $sram_clock_reach um of $name" }

  # Pick by predicted arrival, build, measure, and correct the prediction's
  # delay per um from what was measured
  set per_um 0.6
  set best ""
  set tried {}
  for {set round 0} {$round < 4} {incr round} {
    set ranked [lmap entry $reach {
      list [expr {abs([lindex $entry 2] + 20.0 + $per_um * [lindex $entry 3] - $target)}] {*}$entry
    }]
    lassign [lindex [lsort -real -index 0 $ranked] 0] miss driver net arrival distance
    if {[$net getName] in $tried} break
    lappend tried [$net getName]
    set chain [hang_sram $iterm $net $driver $index]
    update_timing
    set sram_pin [get_pins $name/[[$iterm getMTerm] getName]]
    set reached [clock_arrival $sram_pin slow]
    puts [format "cts: %s from %s (%.1f ps, %.1f um, %d buffers) reaches %.1f ps for %.1f" \
      $name [$driver getName] $arrival $distance [llength [lindex $chain 0]] $reached $target]
    set per_um [expr {max(0.1, ($reached - $arrival - 20.0) / max(1.0, $distance))}]
    if {$best eq "" || abs($reached - $target) < abs([lindex $best 0] - $target)} {
      set best [list $reached $net $driver]
    }
    drop_chain $iterm $chain
    if {abs($reached - $target) < 8.0} break
  }
  lassign $best reached net driver
  hang_sram $iterm $net $driver $index
  update_timing
  lappend leads $name [get_pins $name/[[$iterm getMTerm] getName]] $launch
  incr index
}

# ------------------------------------------------------------------------------
# Port registers evened out
# ------------------------------------------------------------------------------
# Sign-off holds the registers on port paths within 5% of the period of
# their mean clock arrival at every corner. Where port_balance (ps at SS) is
# set, each such register that no clock gate feeds and whose arrival lies
# further than that from the mean moves its clock pin to the leaf net
# within port_balance_reach (um) whose nearest sink arrives closest to the
# mean, when that is at least 10 ps closer. The nets are not routed yet, so
# the move costs no wire, and the repair below sees it.
proc register_of {pin} {
  if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} { return "" }
  if {![regexp {^(SDF|DF)} [get_property $inst ref_name]]} { return "" }
  return [[sta::sta_to_db_inst $inst] getName]
}

if {[info exists port_balance]} {
  update_timing
  set port_cells {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] {
    # Data pins only: the scan enable reaches every register, and sign-off
    # holds it in function.
    if {[catch {get_property $pin lib_pin_name} pin_name] || $pin_name ne "D"} continue
    set name [register_of $pin]
    if {$name ne ""} { dict set port_cells $name 1 }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![get_property $pin is_register_clock]} continue
    set name [register_of $pin]
    if {$name ne ""} { dict set port_cells $name 1 }
  }
  set port_pins {}
  set arrivals {}
  foreach name [dict keys $port_cells] {
    set iterm [[$block findInst $name] findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set arrival [clock_arrival [get_pins $name/CLK] slow]
    if {$arrival eq ""} continue
    lappend port_pins [list $iterm $arrival]
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} { error "cts: no port register found for port_balance" }
  set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set ranked [lsort -real -index 1 $port_pins]
  puts [format "cts: %d port registers, mean arrival %.1f ps at SS, from %.1f (%s) to %.1f ps (%s)" \
    [llength $port_pins] $mean [lindex $ranked 0 1] [[[lindex $ranked 0 0] getInst] getName] \
    [lindex $ranked end 1] [[[lindex $ranked end 0] getInst] getName]]

  # Leaf nets free of clock gates, each with its sinks' positions
  set leaves {}
  set tree {}
  foreach net [clock_nets $clock_net] {
    dict set tree $net 1
    if {[$net getFirstOutput] eq "NULL" || [behind_gate $net]} continue
    lassign [clock_loads $net] gates sinks
    if {[llength $gates] || ![llength $sinks]} continue
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    # SRAM and block clock pins hang on chains of their own.
    set plain 1
    foreach sink $sinks {
      if {[[[$sink getInst] getMaster] isBlock]} { set plain 0; break }
    }
    if {$plain} { lappend leaves $net }
  }
  set reach [expr {$port_balance_reach * $dbu}]
  set moved_pins 0
  set over 0
  set late_leaves {}
  foreach entry $port_pins {
    lassign $entry iterm arrival
    if {abs($arrival - $mean) <= $port_balance} continue
    set own [$iterm getNet]
    incr over
    # Only a register of this tree, on a net free of clock gates, with
    # other sinks left on it
    set name [[$iterm getInst] getName]
    set why ""
    if {![dict exists $tree $own]} {
      set why "off the tree"
    } elseif {[behind_gate $own]} {
      set why "behind a clock gate"
    } elseif {[llength [lindex [clock_loads $own] 1]] < 2} {
      set why "alone on its net"
    }
    if {$why ne ""} {
      puts [format "cts: %s at %.1f ps stays, %s" $name $arrival $why]
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach net $leaves {
      if {$net eq $own} continue
      set near ""
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        lassign [$sink getAvgXY] ok sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance <= $reach && ($near eq "" || $distance < [lindex $near 0])} { set near [list $distance $sink] }
      }
      if {$near eq ""} continue
      set sink [lindex $near 1]
      set candidate [clock_arrival [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] slow]
      if {$candidate eq ""} continue
      set score [expr {abs($candidate - $mean) + 0.1 * [lindex $near 0] / $dbu}]
      if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $candidate] }
    }
    if {$best eq ""} {
      puts [format "cts: %s at %.1f ps, no leaf net within reach" $name $arrival]
      if {$arrival > $mean} { dict set late_leaves $own $arrival }
      continue
    }
    lassign $best score net candidate
    if {abs($candidate - $mean) > abs($arrival - $mean) - 10.0} {
      puts [format "cts: %s at %.1f ps, nearest to the mean within reach %s at %.1f ps" \
        $name $arrival [$net getName] $candidate]
      if {$arrival > $mean} { dict set late_leaves $own $arrival }
      continue
    }
    $iterm disconnect
    $iterm connect $net
    incr moved_pins
    puts [format "cts: %s clock pin from %s (%.1f ps) to %s (%.1f ps)" \
      $name [$own getName] $arrival [$net getName] $candidate]
  }
  # A late leaf with no better leaf in reach is fed by a chain of its own
  # from the trunk buffer whose arrival brings its registers nearest the
  # mean, as the SRAMs are, and the repeaters left without a load go. On the
  # placed top the west handshake registers hung 300 um from their parent
  # through three long-wire repeaters, 136 ps after the mean.
  set refed 0
  set index 0
  dict for {leaf arrival} $late_leaves {
    set buffer [[$leaf getFirstOutput] getInst]
    set input [pin_of $buffer 0]
    set old [$input getNet]
    set sink [lindex [lindex [clock_loads $leaf] 1] 0]
    set sink_pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    lassign [$buffer getLocation] bx by
    set reach_chain {}
    foreach entry $trunk_buffers {
      lassign $entry driver net at
      if {$net eq $old} continue
      lassign [$driver getLocation] x y
      set distance [expr {double(abs($x - $bx) + abs($y - $by)) / $dbu}]
      if {$distance <= $port_balance_chain_reach} { lappend reach_chain [concat $entry $distance] }
    }
    set per_um 0.4
    set best [list $arrival $old ""]
    $input disconnect
    set tried {}
    for {set round 0} {$round < 4 && [llength $reach_chain]} {incr round} {
      set ranked [lmap entry $reach_chain {
        list [expr {abs([lindex $entry 2] + 60.0 + $per_um * [lindex $entry 3] - $mean)}] {*}$entry
      }]
      lassign [lindex [lsort -real -index 0 $ranked] 0] miss driver net at distance
      if {[$net getName] in $tried} break
      lappend tried [$net getName]
      set chain [hang_sram $input $net $driver $index leaf_clock $port_balance_hop $port_balance_buffer]
      update_timing
      set reached [clock_arrival $sink_pin slow]
      puts [format "cts: leaf %s from %s (%.1f ps, %.1f um, %d buffers) reaches %.1f ps for %.1f" \
        [$leaf getName] [$driver getName] $at $distance [llength [lindex $chain 0]] $reached $mean]
      set per_um [expr {max(0.1, ($reached - $at - 60.0) / max(1.0, $distance))}]
      if {abs($reached - $mean) < abs([lindex $best 0] - $mean)} { set best [list $reached $net $driver] }
      drop_chain $input $chain
      if {abs($reached - $mean) < 8.0} break
    }
    lassign $best reached net driver
    if {$net eq $old || abs($reached - $mean) > abs($arrival - $mean) - 10.0} {
      $input connect $old
      puts [format "cts: leaf %s stays at %.1f ps" [$leaf getName] $arrival]
      continue
    }
    hang_sram $input $net $driver $index leaf_clock $port_balance_hop $port_balance_buffer
    incr index
    incr refed

    # Repeaters left without a load
    set dangling $old
    while {[llength [$dangling getITerms]] == 1 && [$dangling getFirstOutput] ne "NULL"} {
      set repeater [[$dangling getFirstOutput] getInst]
      if {![regexp {^BUF} [[$repeater getMaster] getName]]} break
      set above [[pin_of $repeater 0] getNet]
      puts "cts: [$repeater getName] left without a load, removed"
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $dangling
      if {$above eq "NULL"} break
      set dangling $above
    }
  }
  update_timing
  set arrivals [lmap entry $port_pins {
    clock_arrival [get_pins [[[lindex $entry 0] getInst] getName]/CLK] slow
  }]
  puts [format "cts: %d port registers over, %d clock pins moved, %d leaves fed again; from %.1f to %.1f ps at SS" \
    $over $moved_pins $refed [::tcl::mathfunc::min {*}$arrivals] [::tcl::mathfunc::max {*}$arrivals]]
}

# ------------------------------------------------------------------------------
# Scan chains along the leaves
# ------------------------------------------------------------------------------
if {[info exists scan_branch_penalty]} {
  source [file join $repo flow scripts scan_reorder.tcl]
}

# ------------------------------------------------------------------------------
# Constraints with the tree built
# ------------------------------------------------------------------------------
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Where cts_hold is 0, hold is left to the route stage.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -max_utilization $repair_utilisation
if {$cts_hold} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_utilization $repair_utilisation -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
update_timing
set reports [file join $build reports]
report_cts -out_file [file join $reports cts.tree.rpt]
sta::redirect_file_begin [file join $reports cts.timing.rpt]
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1
sta::redirect_file_end

set report [open [file join $reports cts.summary.rpt] w]
puts $report [format "%-22s %s" level $level]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-22s %.1f ps" "setup_wns_$corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $report [format "%-22s %.1f ps" "setup_tns_$corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $report [format "%-22s %.1f ps" "hold_wns_$corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $report [format "%-22s %.1f ps" "hold_tns_$corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# Registers of clk, SRAMs and blocks aside: insertion is the latest, spread
# the latest less the earliest
set registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {![$master isBlock]} { lappend registers $pin }
}
foreach corner {slow fast} {
  set arrivals [lmap pin $registers { clock_arrival $pin $corner }]
  set arrivals [lsort -real [lsearch -all -inline -not $arrivals {}]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-22s %.1f ps" "insertion_$corner" [lindex $arrivals end]]
  puts $report [format "%-22s %.1f ps" "mean_arrival_$corner" $mean]
  puts $report [format "%-22s %.1f ps" "spread_$corner" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
foreach iterm $blocks {
  set block_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  foreach corner {slow fast} {
    puts $report [format "%-22s %.1f ps  %s" "block_clock_$corner" [clock_arrival $block_pin $corner] [get_full_name $block_pin]]
  }
}
foreach {name sram_pin launch} $leads {
  foreach corner {slow fast} {
    set lead [expr {[mean_arrival $launch $corner] - [clock_arrival $sram_pin $corner]}]
    puts $report [format "%-22s %.1f ps  %s" "sram_lead_$corner" $lead $name]
  }
}
puts $report [format "%-22s %d" cells [llength [$block getInsts]]]
puts $report [format "%-22s %d" clock_gate_twins $twins]
close $report
puts [read [set channel [open [file join $reports cts.summary.rpt]]]]
close $channel

write_stage cts
