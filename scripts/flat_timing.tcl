# ==============================================================================
# flat_timing.tcl : both levels timed flat in OpenSTA
# ==============================================================================
# SIGNOFF_MODE=func|shift CORNER=SS|FF SLICE_NETLIST=file TOP_NETLIST=file
# SLICE_PARASITICS=dir|none TOP_PARASITICS=dir|none [REPORTS=dir] [SDC=file]
# sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl

set repo [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set signoff_out   [file join $repo build signoff]
set mode          [setting SIGNOFF_MODE func]
set corner        [setting CORNER SS]
set slice_netlist [setting SLICE_NETLIST [file join $signoff_out rsc_slice layout final.v]]
set top_netlist   [setting TOP_NETLIST [file join $signoff_out rsc_top layout final.v]]
set slice_spef    [setting SLICE_PARASITICS [file join $signoff_out rsc_slice parasitics]]
set top_spef      [setting TOP_PARASITICS [file join $signoff_out rsc_top parasitics]]
set reports       [file normalize [setting REPORTS [file join $repo build checks flat_timing]]]
set sdc           [setting SDC [file join $repo flow constraints rsc_top.sdc]]
set ::env(SIGNOFF_MODE) $mode

set slices       {u_slice0 u_slice1 u_slice2 u_slice3}
set skew_limit      100.0
set insertion_limit 600.0
set failures {}
set notes    {}
proc fail {message} { lappend ::failures $message }
proc note {message} { lappend ::notes $message }
proc ps {seconds} { return [format %.1f [sta::time_sta_ui $seconds]] }

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------
# Each corner runs in a session of its own, and setup and hold are judged
# at both. The memories have a typical view only.
if {$corner ni {SS FF}} { error "flat_timing: corner '$corner' is neither SS nor FF" }
set cell_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries [file join $cell_dir asap7sc7p5t_[format $group $vt $corner]]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  lappend libraries [file join $cell_dir $macro.lib]
}
suppress_msg 1212

proc result {} {
  file mkdir $::reports
  set report [open [file join $::reports $::mode.$::corner.rpt] w]
  foreach line $::notes    { puts $report "note  $line"; puts "note  $line" }
  foreach line $::failures { puts $report "FAIL  $line"; puts "FAIL  $line" }
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set summary "flat_timing: $verdict $::mode $::corner [join $::figures {, }]"
  puts $report $summary
  close $report
  puts $summary
  exit [expr {$verdict eq "FAIL"}]
}
set figures {}

# ------------------------------------------------------------------------------
# Netlists and link
# ------------------------------------------------------------------------------
if {[catch {
  foreach file [concat $libraries $slice_netlist $top_netlist] {
    if {![file readable $file]} { error "$file is missing" }
  }
  foreach library $libraries { read_liberty $library }
  read_verilog $slice_netlist
  read_verilog $top_netlist
  if {![link_design rsc_top]} { error "rsc_top does not link" }
} message]} {
  fail "link: $message"
  result
}

# A cell that no library or netlist defines becomes a black box, which
# times nothing behind it. Taps and fill have no Liberty and no signal pins.
set leaves 0
set black_boxes {}
foreach inst [sta::network_leaf_instances] {
  incr leaves
  if {[$inst liberty_cell] ne "NULL"} continue
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      lappend black_boxes [get_full_name $inst]
      break
    }
  }
  $pins finish
}
if {[llength $black_boxes]} {
  fail "link: [llength $black_boxes] instances without a cell, first [lrange $black_boxes 0 4]"
}
foreach name $slices {
  set cell [get_cells -quiet $name]
  if {![llength $cell] || [get_property $cell ref_name] ne "rsc_slice" || ![get_property $cell is_hierarchical]} {
    fail "link: $name is not a linked rsc_slice"
  }
}
note "link: $leaves leaf instances, [llength $slices] copies of rsc_slice from [file tail $slice_netlist]"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Each file must name its design, and every net with a driver must end up
# annotated. Without parasitics the clocks stay ideal, so skew and insertion
# cannot be judged and the run fails.
proc spef_design {file} {
  set channel [open $file]
  set head [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN\s+"?([^"\s]+)"?} $head -> design]} { return "" }
  return $design
}

set parasitics [expr {$slice_spef ne "none" && $top_spef ne "none"}]
if {$parasitics} {
  set top_file   [file join $top_spef $corner.spef]
  set slice_file [file join $slice_spef $corner.spef]
  foreach {file design} [list $top_file rsc_top $slice_file rsc_slice] {
    if {![file readable $file]} {
      fail "parasitics: $file is missing"
    } elseif {[spef_design $file] ne $design} {
      fail "parasitics: $file is for '[spef_design $file]', not $design"
    }
  }
  if {[llength $failures]} { result }

  if {[catch {
    read_spef $top_file
    foreach name $slices { read_spef -path $name $slice_file }
  } message]} {
    fail "parasitics: read_spef stopped: $message"
    result
  }
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "parasitics: annotation report not understood: $text"
  } elseif {$unannotated || $partial} {
    fail "parasitics: $unannotated drivers unannotated, $partial partially"
  } else {
    note "parasitics: every driver annotated from [file tail $top_file] and [llength $slices] copies of [file tail $slice_file]"
  }
} else {
  fail "parasitics: none given, clocks ideal, skew and insertion not judged"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
if {$parasitics} { set ::clock_tree_built 1 }
if {[catch { read_sdc $sdc } message]} {
  fail "sdc: $message"
  result
}
if {$parasitics} { set_propagated_clock [all_clocks] }

# Endpoints are judged in func only: with test enables held at 1 in shift,
# OpenSTA passes no edge through a clock gate, so every gated register reads
# as unclocked there.
if {$mode eq "func"} {
  with_output_to_variable text {
    check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  }
  if {[string trim $text] ne ""} {
    set lines [split [string trim $text] \n]
    fail "sdc: check_setup is not clean: [join [lrange $lines 0 5] { | }]"
  }

  # The reset synchronisers' first stages carry only a set_max_delay, since
  # their hold is cut, and OpenSTA lists them as unconstrained. An endpoint
  # with a finite setup slack is bounded and passes.
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set loose {}
  set bounded 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {[llength $pin] && abs([get_property $pin slack_max]) < 1e20} {
      incr bounded
    } else {
      lappend loose $name
    }
  }
  if {[llength $loose]} { fail "sdc: [llength $loose] unconstrained endpoints, first [lrange $loose 0 4]" }
  if {$bounded} { note "sdc: $bounded endpoints bounded by set_max_delay alone" }
} else {
  note "sdc: endpoints not judged in shift (clock gates held open pass no edge in OpenSTA)"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
if {[catch {
  file mkdir $reports
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set wns [ps [sta::worst_slack_cmd $side]]
    set tns [ps [sta::total_negative_slack_cmd $side]]
    lappend figures "$check WNS $wns TNS $tns ps"
    if {$wns < 0} { fail "$check: WNS $wns ps, TNS $tns ps" }
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1 > [file join $reports $mode.$corner.$check.rpt]
  }
} message]} {
  fail "slack: the timer stopped: $message"
}

# ------------------------------------------------------------------------------
# Skew and insertion
# ------------------------------------------------------------------------------
# Latency from each clock port to the register clock pins of both levels;
# skew is the largest less the smallest of one clock, at either edge.
if {$parasitics && [catch {
  with_output_to_variable text { report_clock_latency -digits 1 }
  set clock ""
  set measured {}
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> low high] && $clock ne ""} {
      set previous [expr {[dict exists $measured $clock] ? [dict get $measured $clock] : {1e9 -1e9}}]
      dict set measured $clock [list [expr {min($low, [lindex $previous 0])}] [expr {max($high, [lindex $previous 1])}]]
    }
  }
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    if {![dict exists $measured $clock]} {
      fail "clocks: no latency read for $clock"
      continue
    }
    lassign [dict get $measured $clock] low high
    set skew [expr {$high - $low}]
    lappend figures [format "%s insertion %.1f skew %.1f ps" $clock $high $skew]
    if {$high > $insertion_limit} { fail [format "clocks: %s insertion %.1f ps above %.0f" $clock $high $insertion_limit] }
    if {$skew > $skew_limit}      { fail [format "clocks: %s skew %.1f ps above %.0f" $clock $skew $skew_limit] }
  }
  set channel [open [file join $reports $mode.$corner.clocks.rpt] w]
  puts $channel $text
  close $channel
} message]} {
  fail "clocks: the latency report stopped: $message"
}

result
