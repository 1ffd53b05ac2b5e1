# scan_reorder_moved_load.tcl : planted fault for scan_reorder.tcl's logic check
# Written for this project. Sourced by scan_reorder.tcl (SCAN_REORDER_EDIT)
# after the chains are relinked: the first logic load of one chain flop's
# output moves to the output of the next flop in its chain, as a relink that
# moved a shared buffer would do. The check must then stop the run.
set planted 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  set next ""
  set load ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [is_scan_flop [$iterm getInst]]} { set next [$iterm getInst] }
    if {$pin ni {SI SE} && $load eq ""} { set load $iterm }
  }
  if {$next eq "" || $load eq ""} continue
  $load disconnect
  $load connect [[$next findITerm QN] getNet]
  puts "planted: [[$load getInst] getName]/[[$load getMTerm] getName] moved from [$inst getName] to [$next getName]"
  set planted 1
  break
}
if {!$planted} { error "planted: no chain flop with a logic load found" }
