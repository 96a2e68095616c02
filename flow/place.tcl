set flow_dir [file dirname [info script]]
source [file join $flow_dir layout_procs.tcl]

load_stage $::env(LAYOUT_DIR)/2_pdn.odb
source [file join $flow_dir scan_replace.tcl]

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

# the channel regions only steer placement; they go now so that the clock tree
# and the hold buffers of the banks may use the channels as well
set block [ord::get_db_block]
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
