source [file join [file dirname [info script]] layout_procs.tcl]

# the port budgets count from the built tree
set ::clock_tree_built 1
load_stage $::env(LAYOUT_DIR)/4_cts.odb {SS FF} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# the router writes a congestion report only where edges overflow
proc overflow {report} {
  expr {[file exists $report] ? [drc_markers $report] : 0}
}

# global route
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $::env(LAYOUT_DIR)/5_route_congestion.rpt
file delete $congestion $congestion.incremental
global_route -congestion_report_file $congestion -verbose
puts "route: [overflow $congestion] gcell edges over capacity after global routing"

# Timing on the global routes. The constraints are read again, because the
# register that the port budgets count from is picked by its arrival, and a
# pick made on the placement estimate can sit well off the mean here.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repairs that the routes show, then the routes of what they changed
global_route -start_incremental
release_scan_enable
repair_design
hold_scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $congestion.incremental
set edges [overflow $congestion.incremental]
if {$edges} {
  error "route: $edges gcell edges over capacity after the repairs; see $congestion.incremental"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
puts "route: [llength [$block getInsts]] instances"

# the kit states no antenna rules; a repair runs only if the check finds any
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/5_route_antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

write_db $::env(LAYOUT_DIR)/5_route_global.odb

# detailed route, signals within the layers of the specification
set layers [split $::env(SIGNAL_LAYERS) -]
detailed_route -output_drc $::env(LAYOUT_DIR)/5_route_drc.rpt \
  -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -verbose 1

puts "route: [drc_markers $::env(LAYOUT_DIR)/5_route_drc.rpt] routing violations"
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/5_route_antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

write_db $::env(LAYOUT_DIR)/5_route.odb
