source [file join [file dirname [info script]] .. .. flow layout_procs.tcl]

set ::clock_tree_built 1
set corners {SS FF}
load_stage $::env(METAL_DIR)/final.odb $corners [list read_spef $::env(METAL_DIR)/final.spef]
set mode [file rootname [file tail $::env(SDC_FILE)]]
set out $::env(METAL_DIR)/timing_$mode.rpt

# hold is judged with scan enable free, as in the flow's own stages
proc worst {corner kind} {
  if {$kind eq "min"} {
    release_scan_enable
  }
  set slack [worst_slack -corner $corner -$kind]
  if {$kind eq "min"} {
    hold_scan_enable
  }
  return $slack
}

set report [open $out w]
foreach corner $corners {
  puts $report [format "worst %s setup %.1f ps hold %.1f ps" $corner [worst $corner max] [worst $corner min]]
}

# the changed paths: through every net that the edit rerouted
set nets {}
foreach name [split [string trim [read [open $::env(METAL_DIR)/touched_nets.txt]]] \n] {
  lappend nets [get_nets $name]
}
foreach corner $corners {
  foreach kind {max min} {
    if {$kind eq "min"} {
      release_scan_enable
    }
    set worst_path ""
    set worst_slack 1e9
    foreach net $nets {
      foreach path [find_timing_paths -through $net -path_delay $kind -corner $corner] {
        set slack [get_property $path slack]
        if {$slack < $worst_slack} {
          set worst_slack $slack
          set worst_path $path
        }
      }
    }
    if {$kind eq "min"} {
      hold_scan_enable
    }
    if {$worst_path eq ""} {
      puts $report "changed paths $corner $kind: none found"
      continue
    }
    puts $report [format "changed paths %s %s worst %.1f ps from %s to %s" $corner $kind \
      $worst_slack [get_full_name [get_property $worst_path startpoint]] \
      [get_full_name [get_property $worst_path endpoint]]]
  }
}
close $report

# the cap group's clock gate: its enable against the gate's own clock pin
set gate [get_cells -hierarchical u_config.u_cap_gate.u_icg]
foreach corner $corners {
  report_checks -to [get_pins -of_objects $gate -filter "direction == input && name == ENA"] \
    -path_delay max -corner $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $out
  report_checks -to [get_pins -of_objects $gate -filter "direction == input && name == ENA"] \
    -path_delay min -corner $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $out
}
foreach net $nets {
  report_checks -through $net -path_delay max -corner SS -fields {fanout cap slew} -digits 1 >> $out
}
puts [read [open $out]]

# each spare cell's new output: its loads and extracted capacitance at SS
set loads_file $::env(METAL_DIR)/spare_loads_$mode.rpt
close [open $loads_file w]
foreach net $nets {
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match spare_* [get_full_name [get_cells -of_objects $drivers]]]} {
    report_net -corner SS -digits 2 [get_full_name $net] >> $loads_file
  }
}
