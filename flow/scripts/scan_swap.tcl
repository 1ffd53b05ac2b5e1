# ==============================================================================
# scan_swap.tcl : replace flops by SDFH scan flops
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# SDFH has the same D, CLK and QN as DFFHQN and adds SE and SI. The master
# can't be swapped in place because the pin count differs, so each flop is
# rebuilt under its own name with its connections.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    if {[regexp {^DFF} $master]} { lappend kept "[$inst getName] $master" }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name  [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend links [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $links { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# A flop that has no scan twin (asynchronous set or reset, DFFHQx4) stops here.
if {[llength $kept]} {
  error "scan_swap: flops without a scan twin:\n[join $kept \n]"
}
puts "scan_swap: $swapped flops swapped"

write_stage scan
