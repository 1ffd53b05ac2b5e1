# ==============================================================================
# scan_reorder.tcl : scan chains reordered along the clock tree's leaves
# ==============================================================================
# Sourced by the tree stage once the tree is built and before repair. Each
# chain keeps its flops and ports; within it, flops on one leaf follow each
# other, and leaves follow each other by distance, with a change of gated
# branch counted as scan_branch_penalty um. Leaves chains_cts.rpt.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }
proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^BUF} [$master getName]]}
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc driver_centre {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { return [centre [$driver getInst]] }
  set box [[$net get1stBTerm] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------
# Repair may have put buffers between a flop and its successor's SI; they are
# followed here and dropped once the chain is relinked.
set chain_buffers {}
proc next_in_chain {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[is_buffer $inst]} {
        lappend ::chain_buffers $inst
        lappend queue [[output_of $inst] getNet]
      }
    }
  }
  return NULL
}

proc trace_chain {index} {
  set port [$::block findBTerm "scan_in\[$index\]"]
  set flops {}
  set net [$port getNet]
  while {[set inst [next_in_chain $net]] ne "NULL"} {
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# ------------------------------------------------------------------------------
# Leaf and branch of each flop
# ------------------------------------------------------------------------------
# The branch is the clock gate above the leaf, or the free tree.
proc branch_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return free }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return free }
    set net [$input getNet]
  }
  return free
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc hop_length {flops} {
  set total 0
  set previous ""
  foreach inst $flops {
    set here [centre $inst]
    if {$previous ne ""} { incr total [distance $previous $here] }
    set previous $here
  }
  return [expr {double($total) / $::dbu}]
}

proc order_chain {flops start penalty} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set branch {}
  set where  {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre $inst] px py
      incr x $px
      incr y $py
    }
    dict set where $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    dict set branch $leaf [branch_of [[[lindex $members 0] findITerm CLK] getNet]]
  }

  set order {}
  set here $start
  set current ""
  set left [dict keys $leaves]
  while {[llength $left]} {
    set best ""
    set best_cost 0
    foreach leaf $left {
      set cost [distance $here [dict get $where $leaf]]
      if {[dict get $branch $leaf] ne $current} { incr cost $penalty }
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    set left [lsearch -all -inline -not -exact $left $best]
    set current [dict get $branch $best]

    set members [dict get $leaves $best]
    while {[llength $members]} {
      set pick ""
      set pick_cost 0
      foreach inst $members {
        set cost [distance $here [centre $inst]]
        if {$pick eq "" || $cost < $pick_cost} {
          set pick $inst
          set pick_cost $cost
        }
      }
      set members [lsearch -all -inline -not -exact $members $pick]
      lappend order $pick
      set here [centre $pick]
    }
  }
  return [list $order $branch]
}

# A chain must not end on a synchroniser's first stage, nor on a flop whose
# output reaches a port.
proc settle_tail {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $flops $index]
    set net [[$inst findITerm QN] getNet]
    if {![regexp {sync[^/.]*[/.]stage1\M} [$inst getName]] && [llength [$net getBTerms]] == 0} break
  }
  if {$index < 0} { error "scan_reorder: no flop can end a chain" }
  concat [lreplace $flops $index $index] [list [lindex $flops $index]]
}

# ------------------------------------------------------------------------------
# Relink
# ------------------------------------------------------------------------------
# A chain ends on a scan output port or, at the top, on a hardened block's
# scan input (a block's other inputs and other ports are logic, which a
# buffer tree from the last flop may reach too: u_slice0/tx_grant was taken
# for a chain's end so), reached from the last flop directly or through
# buffers. The
# load on the last flop's output that leads there moves to the new last flop:
# the first buffer of the path where every net after it serves the path
# alone, else the port or block pin itself. Moving a buffer that also drives
# logic would hand that logic to the new last flop: the top's first routed
# netlist lost u_intmod.u_events.skid_valid's loads to out_data[0] so.
proc chain_end {last} {
  set start [[$last findITerm QN] getNet]
  set queue [list [list $start "" 1]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net head alone
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} continue
      return [expr {$head ne "" && $alone ? $head : $bterm}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        return [expr {$head ne "" && $alone ? $head : $iterm}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
      set output [[output_of [$iterm getInst]] getNet]
      if {$output eq "NULL"} continue
      set loads [llength [$output getBTerms]]
      foreach load [$output getITerms] { if {[$load isInputSignal]} { incr loads } }
      lappend queue [list $output [expr {$head eq "" ? $iterm : $head}] [expr {$alone && $loads == 1}]]
    }
  }
  error "scan_reorder: no port or block input after [$last getName]"
}

# The slice's chains end on scan_out[index], or on the lone buffer that
# drives it.
proc port_end {index} {
  set output [$::block findBTerm "scan_out\[$index\]"]
  set port_net [$output getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [$port_net getITerms]] == 1} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { return $iterm }
    }
  }
  return $output
}

proc relink {head flops end} {
  set previous $head
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {[$end getNet] ne $previous} {
    $end disconnect
    $end connect $previous
  }
  # A buffer that leads to the end is kept.
  if {[catch {$end getInst} inst] == 0} {
    set ::chain_buffers [lsearch -all -inline -not -exact $::chain_buffers $inst]
  }
}

# Buffers left with no load once the chains are relinked
proc drop_dead_buffers {} {
  set dropped 0
  set again 1
  while {$again} {
    set again 0
    set alive {}
    foreach inst [lsort -unique $::chain_buffers] {
      set net [[output_of $inst] getNet]
      set loads 0
      if {$net ne "NULL"} {
        incr loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
      }
      if {$loads} {
        lappend alive $inst
        continue
      }
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      odb::dbInst_destroy $inst
      incr dropped
      set again 1
    }
    set ::chain_buffers $alive
  }
  return $dropped
}

# ------------------------------------------------------------------------------
# Logic left as it was
# ------------------------------------------------------------------------------
# Every input pin other than a scan input or enable, and every output port
# other than a scan output, keeps the cell output that drives it, buffers
# looked through. Taken before the chains are relinked and compared after.
proc source_of {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    if {$net eq "NULL"} { return "-" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [$net get1stBTerm]
      return [expr {$port eq "NULL" ? "-" : "port:[$port getName]"}]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return "-"
}
proc logic_sources {} {
  set sources {}
  foreach inst [$::block getInsts] {
    if {[is_buffer $inst]} continue
    set block_inst [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin in {SI SE} || ($block_inst && [string match scan_in* $pin])} continue
      dict set sources "[$inst getName]/$pin" [source_of [$iterm getNet]]
    }
  }
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    dict set sources "port:[$bterm getName]" [source_of [$bterm getNet]]
  }
  return $sources
}
set logic_before [logic_sources]

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set report [open [file join $build reports chains_cts.rpt] w]
puts $report [format "%-6s %-7s %-7s %-9s %-12s %-12s" chain length leaves branches "before (um)" "after (um)"]
set penalty [expr {round($scan_branch_penalty * $dbu)}]
# Where scan_chain_start is "port" (the top, whose chains end on the slices'
# scan inputs), each chain starts from the port or port buffer that feeds its
# first flop, keeping that buffer, and ends where its last flop led, found
# by tracing. Otherwise (the slice) it starts from the scan input port's net,
# at the first flop's place, and ends on its scan output port.
set chain_start [expr {[info exists scan_chain_start] ? $scan_chain_start : "first"}]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set flops [trace_chain $index]
  if {![llength $flops]} { error "scan_reorder: chain $index has no flops" }
  set before [hop_length $flops]
  if {$chain_start eq "port"} {
    set head  [[[lindex $flops 0] findITerm SI] getNet]
    set start [driver_centre $head]
    set end   [chain_end [lindex $flops end]]
  } else {
    set head  [[$block findBTerm "scan_in\[$index\]"] getNet]
    set start [centre [lindex $flops 0]]
    set end   [port_end $index]
  }
  lassign [order_chain $flops $start $penalty] ordered branch
  set ordered [settle_tail $ordered]
  if {[llength $ordered] != [llength $flops]} { error "scan_reorder: chain $index lost flops" }
  relink $head $ordered $end

  set changes 0
  set previous ""
  foreach inst $ordered {
    set here [dict get $branch [[[$inst findITerm CLK] getNet] getName]]
    if {$here ne $previous} { incr changes }
    set previous $here
  }
  puts $report [format "%-6d %-7d %-7d %-9d %-12.0f %-12.0f" $index [llength $ordered] \
    [dict size $branch] $changes $before [hop_length $ordered]]
}
set dropped [drop_dead_buffers]
puts $report "buffers dropped from the old links: $dropped"

# A planted fault for the check's own test (SCAN_REORDER_EDIT, a script)
if {[info exists ::env(SCAN_REORDER_EDIT)]} { source $::env(SCAN_REORDER_EDIT) }

set moved {}
dict for {pin source} [logic_sources] {
  if {![dict exists $logic_before $pin] || [dict get $logic_before $pin] ne $source} { lappend moved $pin }
}
puts $report "logic inputs whose source changed: [llength $moved]"
if {[llength $moved]} {
  close $report
  set pin [lindex $moved 0]
  error "scan_reorder: [llength $moved] logic inputs changed their source, first $pin\
    ([expr {[dict exists $logic_before $pin] ? [dict get $logic_before $pin] : {new}}] before)"
}
close $report
puts [read [set channel [open [file join $build reports chains_cts.rpt]]]]
close $channel
