# ==============================================================================
# global_place.tcl : padding, global placement, scan stitching and repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $settings_file
read_stage pdn
source [file join $repo flow scripts rules.tcl]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set_placement_padding -masters $rule(padded_masters) \
  -left $rule(padding_sites) -right $rule(padding_sites)
# Repair may size scan flops (SDFH x1 to x4), never add clock gates or DFFHQx4.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer

# Block pins carry no slew limit of their own, so long nets into the slices
# and memories would go unbuffered without one for the whole design.
set_max_transition 320 [current_design]

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# The global placer keeps the named units inside their boxes and lets other
# cells in. The detailed placer treats a region as a fence that keeps others
# out, so the regions serve global placement only and are removed before
# each legalisation.
# Instances that match a pattern under the region's name in
# place_region_except stay out of it.
# Synthesis keeps unit names on registers only, so a gate joins a region when
# every register, clock gate and gate that it drives is a member already.
proc region_cone {inst} {
  global cone_member
  if {[dict exists $cone_member $inst]} { return [dict get $cone_member $inst] }
  dict set cone_member $inst 0
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DF|ICG)} [$master getName]]} { return 0 }
  set loads 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      incr loads
      if {![region_cone [$load getInst]]} { return 0 }
    }
  }
  dict set cone_member $inst [expr {$loads > 0}]
  return [expr {$loads > 0}]
}

proc make_regions {skip} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set row   [expr {round(0.270 * [$block getDbUnitsPerMicron])}]
  foreach {name patterns box} $::place_regions {
    lassign $box x0 y0 x1 y1
    set left   [expr {[$core xMin] + round($x0 * [$core dx] / $site) * $site}]
    set right  [expr {[$core xMin] + round($x1 * [$core dx] / $site) * $site}]
    set bottom [expr {[$core yMin] + round($y0 * [$core dy] / $row) * $row}]
    set top    [expr {[$core yMin] + round($y1 * [$core dy] / $row) * $row}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]

    # A second pass keeps the first pass's members, less those now placed
    # beside the pins.
    if {[info exists ::region_members($name)]} {
      set members 0
      foreach inst $::region_members($name) {
        if {[dict exists $skip $inst]} continue
        $group addInst $inst
        incr members
      }
      puts "global_place: region $name holds $members instances"
      continue
    }

    set registers 0
    set ::cone_member {}
    foreach inst [$block getInsts] {
      if {[dict exists $skip $inst]} continue
      set excluded 0
      if {[info exists ::place_region_except] && [dict exists $::place_region_except $name]} {
        foreach pattern [dict get $::place_region_except $name] {
          if {[string match $pattern [$inst getName]]} { set excluded 1; break }
        }
      }
      if {$excluded} continue
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          dict set ::cone_member $inst 1
          incr registers
          break
        }
      }
    }
    if {$registers == 0} { error "global_place: region $name has no instances" }
    set gates 0
    foreach inst [$block getInsts] {
      if {[dict exists $skip $inst] || [$inst getGroup] ne "NULL"} continue
      if {[region_cone $inst]} {
        $group addInst $inst
        incr gates
      }
    }
    puts "global_place: region $name holds $registers named instances and $gates gates"
    set ::region_members($name) [$group getInsts]
  }
}

proc drop_regions {} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
  }
}

set regions [info exists place_regions]

# ------------------------------------------------------------------------------
# Density caps
# ------------------------------------------------------------------------------
# Partial blockages, in um from the core's origin, limit the share of each box
# that the global placer fills. Like the regions, they are taken out before
# each legalisation.
proc make_caps {} {
  if {![info exists ::place_density_caps]} return
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]
  foreach {x0 y0 x1 y1 density} $::place_density_caps {
    set box [lmap value [list $x0 $y0 $x1 $y1] origin {xMin yMin xMin yMin} {
      expr {[$core $origin] + round($value * $dbu)}
    }]
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity $density
    lappend ::cap_blockages $blockage
  }
}

proc drop_caps {} {
  if {![info exists ::cap_blockages]} return
  foreach blockage $::cap_blockages { odb::dbBlockage_destroy $blockage }
  unset ::cap_blockages
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The global placer counts no padding by master; the target density leaves
# room for it, and detailed placement applies it.
if {$regions} { make_regions {} }
make_caps
global_placement -timing_driven -routability_driven -skip_io -density $place_density
drop_caps

# Port registers go beside their pins and stay there while the rest is
# placed again around them.
if {[info exists port_register_sides]} {
  source [file join $repo flow scripts port_registers.tcl]
  if {$regions} { drop_regions }
  detailed_placement
  foreach inst [dict keys $moved] { $inst setPlacementStatus FIRM }
  if {$regions} { make_regions $moved }
  make_caps
  global_placement -timing_driven -routability_driven -skip_io -density $place_density
  drop_caps
}
if {$regions} { drop_regions }

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source [file join $repo flow scripts scan_stitch.tcl]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
if {[info exists moved]} {
  foreach inst [dict keys $moved] { $inst setPlacementStatus PLACED }
}

global_connect
write_stage global
