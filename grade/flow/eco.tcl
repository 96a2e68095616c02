# The 1 GHz grade's ECO: the project's, with hold repaired by the ECO's own
# delay cells (ECO_HOLD_CELLS, LVT), since the budgeted input ports get their
# hold repair here only, on the extracted routes, and LVT delay cells spread
# less between the fast and the slow corner.
source [file join [file dirname [info script]] .. .. flow layout_procs.tcl]

set ::clock_tree_built 1
load_stage $::env(ECO_INPUT) {SS FF} {
  extract_parasitics -for_timing -ext_model_file $platform(rcx_rules)
}
set block [ord::get_db_block]

proc worst_slacks {} {
  release_scan_enable
  set hold [worst_slack -min]
  hold_scan_enable
  list [worst_slack -max] $hold
}
lassign [worst_slacks] setup hold
puts [format "eco: before, worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
report_checks -path_delay max -group_path_count 10 -digits 1 -format end
report_checks -path_delay min -group_path_count 10 -digits 1 -format end

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] }]
}

set touched 0
if {$setup < 0 || $hold < 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set before([$net getName]) [net_pins $net]
    }
  }
  foreach inst [$block getInsts] {
    set master_of([$inst getName]) [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup {*}$::env(ECO_SETUP_ARGS)
  }
  if {$hold < 0} {
    release_scan_enable
    # the repair takes plain buffers where they give more delay for their
    # area, so every other buffer is barred while it runs; no repair follows
    # in this session
    set_dont_use {BUF*_ASAP7_75t_* HB*_ASAP7_75t_*}
    unset_dont_use $::env(ECO_HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
    set_dont_use $::env(ECO_HOLD_CELLS)
    hold_scan_enable
  }

  # only new and resized cells move
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_of($name)]
        && $master_of($name) eq [[$inst getMaster] getName]} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # the wires of every net whose pins changed or moved are routed anew
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists before($name)] || $before($name) ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
puts "eco: $touched nets routed anew"

set report [file rootname $::env(ECO_OUTPUT)]_check_drc.rpt
detailed_route -check_only -output_drc $report
puts "eco: [drc_markers $report] routing violations"

# the layout as signed off, written before the extraction, which drops the
# router's patches
write_db $::env(ECO_OUTPUT)
write_def $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v

# the constraints are read again on the extracted layout, since the register
# that the port budgets count from is picked by its arrival, which the
# rerouted clock wires move
extract_parasitics -for_timing -ext_model_file $platform(rcx_rules)
read_sdc $::env(SDC_FILE)
lassign [worst_slacks] setup hold
puts [format "eco: after, worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
report_checks -path_delay max -group_path_count 10 -digits 1 -format end
report_checks -path_delay min -group_path_count 10 -digits 1 -format end
