source [file join [file dirname [info script]] .. .. flow layout_procs.tcl]
source [file join [file dirname [info script]] metal_procs.tcl]

# the mapping's edits on the placed database, for the logic of the edit alone
read_db $::env(METAL_START)
set cells_before [lsort [cell_record]]
source $::env(METAL_EDITS)
if {[lsort [cell_record]] ne $cells_before} {
  error "metal eco: a cell was added, removed, moved or resized"
}
write_def $::env(METAL_DIR)/final.def
write_verilog $::env(METAL_DIR)/final.v
puts "metal eco: edits applied to the placed database"
