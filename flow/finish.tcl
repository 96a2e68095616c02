source [file join [file dirname [info script]] layout_procs.tcl]

set ::clock_tree_built 1
load_stage $::env(LAYOUT_DIR)/5_route.odb {SS FF} {
  extract_parasitics -for_timing -ext_model_file $platform(rcx_rules)
}
set block [ord::get_db_block]

# every gap in the rows filled; the taps stay where they are
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "finish: [$inst getName] has [[$iterm getMTerm] getName] unconnected"
    }
  }
}

# the router's own count of what is left, after the fill
detailed_route -check_only -output_drc $::env(LAYOUT_DIR)/6_final_drc.rpt
puts "finish: [drc_markers $::env(LAYOUT_DIR)/6_final_drc.rpt] routing violations"
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/6_final_antenna.rpt]
puts "finish: $antennas antenna violations"

write_db $::env(LAYOUT_DIR)/6_final.odb

# timing on the extracted wires at both corners, for the stage's record
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 \
  > $::env(LAYOUT_DIR)/6_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 \
  >> $::env(LAYOUT_DIR)/6_final_paths.rpt
report_design_area
puts "finish: [llength [$block getInsts]] instances"
