source flow/layout_procs.tcl

set ::clock_tree_built 1
load_stage $::env(ECO_START) {SS FF} {
  extract_parasitics -for_timing -ext_model_file $platform(rcx_rules)
}
set block [ord::get_db_block]

proc report_slacks {label} {
  release_scan_enable
  set hold_ss [worst_slack -min -corner SS]
  set hold_ff [worst_slack -min -corner FF]
  hold_scan_enable
  set setup_ss [worst_slack -max -corner SS]
  set setup_ff [worst_slack -max -corner FF]
  puts [format "eco: %s, setup %.1f ps at SS and %.1f ps at FF, hold %.1f ps at SS and %.1f ps at FF" \
    $label $setup_ss $setup_ff $hold_ss $hold_ff]
  list [expr {min($setup_ss, $setup_ff)}] [expr {min($hold_ss, $hold_ff)}]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
  }]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  list [expr {$x / $count}] [expr {$y / $count}]
}

lassign [report_slacks "release 1.0"] setup_before hold_before

# the start, for the count of nets routed anew
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set before([$net getName]) [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental

# the cones, read as data
set cuts [dict create]
set cells {}
set registers {}
proc eco_cut {net candidates} {
  dict set ::cuts $net $candidates
}
proc eco_cell {name master pins reached} {
  lappend ::cells [list $name $master $pins $reached]
}
proc eco_register {inst net} {
  lappend ::registers [list $inst $net]
}
source $::env(ECO_CONES)
puts "eco: [llength $cells] cells in the cones, [dict size $cuts] cut nets, [llength $registers] registers"

# Each new cell goes beside the changed registers that it feeds, and each cut
# takes the copy of its net whose driver lies nearest the cells that read it.
set anchor [dict create]
foreach cell $cells {
  lassign $cell name master pins reached
  set points {}
  foreach register $reached {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
      error "eco: no register $register in the start database"
    }
    lappend points [inst_center $inst]
  }
  dict set anchor $name [centroid $points]
}

# Fill is taken out only around the places of the new cells, so that the
# rest of the fill keeps its names and places.
set window_x [dbu 4.0]
set window_y [dbu 1.5]
set bins [dict create]
dict for {name point} $anchor {
  dict lappend bins [expr {[lindex $point 0] / $window_x}],[expr {[lindex $point 1] / $window_y}] $point
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {![string match "FILLER*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set bin_x [expr {$x / $window_x}]
  set bin_y [expr {$y / $window_y}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {[dict exists $bins [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]]} {
        foreach point [dict get $bins [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]] {
          if {abs($x - [lindex $point 0]) < $window_x && abs($y - [lindex $point 1]) < $window_y} {
            set near 1
          }
        }
      }
    }
  }
  if {$near} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells taken out around the new cells"

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

set cut_choice [dict create]
dict for {net candidates} $cuts {
  set readers {}
  foreach cell $cells {
    lassign $cell name master pins
    foreach {pin pin_net} $pins {
      if {$pin_net eq $net} {
        lappend readers [dict get $anchor $name]
      }
    }
  }
  set target [centroid $readers]
  set best ""
  foreach candidate $candidates {
    set candidate_net [$block findNet $candidate]
    if {$candidate_net eq "NULL"} {
      error "eco: no net $candidate in the start database"
    }
    set point [net_driver_point $candidate_net]
    if {$point eq ""} {
      continue
    }
    set gap [distance $point $target]
    if {$best eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no driven copy of cut net $net"
  }
  dict set cut_choice $net $best
}

proc eco_net {name} {
  if {[dict exists $::cut_choice $name]} {
    return [$::block findNet [dict get $::cut_choice $name]]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# new cells
set db [ord::get_db]
set added {}
foreach cell $cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    $iterm connect [eco_net $net_name]
  }
  lassign [dict get $anchor $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
}

# changed registers onto their new D-pin logic
set old_d_nets {}
foreach register $registers {
  lassign $register inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm D]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  lappend old_d_nets [$old_net getName]
}

# Gates whose outputs no longer drive anything are removed, from the old D
# pins back, and only along those paths.
set removed {}
set queue [lsort -unique $old_d_nets]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[is_register $master] || [$master isBlock] || [string match "ICG*" [$master getName]]} {
    continue
  }
  set other_outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr other_outputs
    }
  }
  if {$other_outputs} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}
puts "eco: [llength $added] cells added in the cones, [llength $removed] dead cells removed"

# only the new cells are legalized; every start cell keeps its place
proc legalize_new {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[info exists ::start_master([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

# Repair reaches only what the ECO added: start cells and nets are untouchable.
proc hold_start {flag} {
  foreach inst [$::block getInsts] {
    if {[info exists ::start_master([$inst getName])]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [info exists ::before([$net getName])]} {
      $net setDoNotTouch $flag
    }
  }
}
hold_start 1
estimate_parasitics -placement
repair_design
legalize_new

proc reroute_touched {} {
  set touched 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists ::before($name)] || $::before($name) ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  return $touched
}
set touched [reroute_touched]
global_route -end_incremental
detailed_route -output_drc $::env(LAYOUT_DIR)/eco_drc.rpt

extract_parasitics -for_timing -ext_model_file $platform(rcx_rules)
lassign [report_slacks "after the ECO"] setup hold
report_checks -path_delay max -corner SS -group_path_count 3 -digits 1 -fields {fanout}
release_scan_enable
report_checks -path_delay min -corner FF -group_path_count 3 -digits 1 -format end
hold_scan_enable
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup {*}$::env(ECO_SETUP_ARGS)
  }
  if {$hold < 0} {
    release_scan_enable
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
    set_dont_use $::env(HOLD_CELLS)
    hold_scan_enable
  }
  legalize_new
  set touched [reroute_touched]
  global_route -end_incremental
  detailed_route -output_drc $::env(LAYOUT_DIR)/eco_repair_drc.rpt
  extract_parasitics -for_timing -ext_model_file $platform(rcx_rules)
  report_slacks "after repair"
}

hold_start 0
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set added_total 0
foreach inst [$block getInsts] {
  if {![info exists start_master([$inst getName])] && ![string match "FILLER*" [[$inst getMaster] getName]]} {
    incr added_total
  }
}
puts "eco: $added_total cells added in all, $touched nets routed anew"

set channel [open $::env(LAYOUT_DIR)/eco_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

set report $::env(LAYOUT_DIR)/eco_check_drc.rpt
detailed_route -check_only -output_drc $report
puts "eco: [drc_markers $report] routing violations"

write_db $::env(ECO_OUTPUT)
write_def $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v
