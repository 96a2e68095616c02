source [file join [file dirname [info script]] .. .. flow layout_procs.tcl]
source [file join [file dirname [info script]] metal_procs.tcl]

set ::clock_tree_built 1
load_stage $::env(METAL_START) {SS FF}
set block [ord::get_db_block]

# connections and cells of the start
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set before([$net getName]) [net_pins $net]
  }
}
set cells_before [lsort [cell_record]]

global_route -start_incremental
source $::env(METAL_EDITS)

# every net whose pins changed loses its wires and is routed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
set touched_file [open $::env(METAL_DIR)/touched_nets.txt w]
puts $touched_file [join [lsort $touched] \n]
close $touched_file
puts "metal eco: [llength $touched] nets routed again"

global_route -end_incremental -congestion_report_file $::env(METAL_DIR)/congestion.rpt
detailed_route -output_drc $::env(METAL_DIR)/route_drc.rpt -verbose 0

# the cells must stand exactly as they did
if {[lsort [cell_record]] ne $cells_before} {
  error "metal eco: a cell was added, removed, moved or resized"
}

set report $::env(METAL_DIR)/check_drc.rpt
detailed_route -check_only -output_drc $report
puts "metal eco: [drc_markers $report] routing violations"
set antennas [check_antennas -report_file $::env(METAL_DIR)/antenna.rpt]
puts "metal eco: $antennas antenna violations"

# written before the extraction, which drops the router's patches
write_db $::env(METAL_DIR)/final.odb
write_def $::env(METAL_DIR)/final.def
write_verilog $::env(METAL_DIR)/final.v

extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $::env(METAL_DIR)/final.spef
