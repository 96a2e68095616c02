# The 1 GHz grade's placement: the project's, with each grant register held
# beside its pin by a region of its own, so that the grant's output budget is
# spent on the register and its port buffer rather than on a wire across the
# top band; the wire from the allocator to the register is paid inside the
# allocation cycle instead.
set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir layout_procs.tcl]

load_stage $::env(LAYOUT_DIR)/2_pdn.odb
source [file join $flow_dir scan_replace.tcl]

# A region of GRANT_REGION_WIDTH by GRANT_REGION_ROWS under each grant pin, at
# the top of the core, where the port buffer will stand (um, rows).
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grants 0
foreach bterm [$block getBTerms] {
  if {![regexp {^row_gnt\[([0-9]+)\]$} [$bterm getName] -> row]} {
    continue
  }
  # the register and the buffers or inverters between it and the pin
  set held {}
  set net [$bterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "place: row_gnt\[$row\] has no register behind it"
    }
    set inst [$driver getInst]
    lappend held $inst
    if {[is_register [$inst getMaster]]} {
      break
    }
    if {![is_repeater [$inst getMaster]]} {
      error "place: row_gnt\[$row\] is driven through [$inst getName], no buffer or inverter"
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  set box [$bterm getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set half [expr {[dbu $::env(GRANT_REGION_WIDTH)] / 2}]
  set lx [expr {max([$core xMin], $centre - $half)}]
  set ux [expr {min([$core xMax], $centre + $half)}]
  set uy [$core yMax]
  set ly [expr {$uy - $::env(GRANT_REGION_ROWS) * $row_height}]
  set region [odb::dbRegion_create $block "grant_$row"]
  odb::dbBox_create $region $lx $ly $ux $uy
  foreach inst $held {
    $region addInst $inst
  }
  incr grants
}
if {$grants == 0} {
  error "place: no grant pin found"
}
puts "place: $grants grant registers held beside their pins"

# first timing-driven placement at the real clock gives the flops their places
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source [file join $flow_dir scan_stitch.tcl]

# again from there, with the chains in
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# slew, load and fanout; scan_en is under case analysis in function and would
# otherwise keep every scan flop on one unbuffered net
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

# the channel and grant regions only steer placement; they go now so that the
# clock tree and the hold buffers of the banks may use the channels as well
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# every supply pin on its net, new buffers included
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName] has [[$iterm getMTerm] getName] unconnected"
    }
  }
}

# timing at the slow corner on estimated wires, with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 \
  > $::env(LAYOUT_DIR)/3_place_paths.rpt
report_design_area

write_db $::env(LAYOUT_DIR)/3_place.odb
write_def $::env(LAYOUT_DIR)/3_place.def
write_verilog $::env(LAYOUT_DIR)/3_place.v
