source [file join [file dirname [info script]] layout_procs.tcl]

set out $::env(HANDOFF_DIR)
set top $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)

# Every timing view is written in a session that holds its corner alone, because
# with several corners loaded a view takes clock-to-output delays from the slow one.
if {$corner ne "none"} {
  read_timing_views $corner
  read_db $::env(LAYOUT_DIR)/7_eco.odb
  read_sdc $out/$top.sdc
  read_spef $out/$top.spef
  write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
  exit
}

# physical views, netlist and parasitics
set ::clock_tree_built 1
load_stage $::env(LAYOUT_DIR)/7_eco.odb
write_abstract_lef -bloat_occupied_layers $out/$top.lef
write_verilog $out/$top.v
extract_parasitics -ext_model_file $platform(rcx_rules)
write_spef $out/$top.spef

# Constraints as resolved on the routed tree, without the drivers that stand in for
# the chip's: the integrator's own drivers take their place, and a timing view
# written with them would count the driver into every arc.
write_sdc -no_timestamp $out/${top}_resolved.sdc
set channel [open $out/${top}_resolved.sdc]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $out/$top.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" $line]} {
    puts $channel $line
  }
}
close $channel
