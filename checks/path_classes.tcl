source [file join [file dirname [info script]] .. flow layout_procs.tcl]

# Failing endpoints of a routed layout, in classes by where their worst path
# starts and ends: setup at SS and hold at FF, with counts, worst slack and
# total negative slack for each class. The parasitics are sign-off's where a
# folder is given (PATH_CLASS_PARASITICS, one SPEF a corner), else the flow's
# own extraction. The constraints are SDC_FILE's.

set ::clock_tree_built 1
set corners {SS FF}
load_stage $::env(PATH_CLASS_ODB) $corners {
  global corners platform
  if {[info exists ::env(PATH_CLASS_PARASITICS)] && $::env(PATH_CLASS_PARASITICS) ne ""} {
    foreach corner $corners {
      set path [file join $::env(PATH_CLASS_PARASITICS) $corner.spef]
      if {![file exists $path]} {
        error "path classes: no parasitics $path"
      }
      read_spef -corner $corner $path
    }
    puts "path classes: sign-off's parasitics from $::env(PATH_CLASS_PARASITICS)"
  } else {
    extract_parasitics -for_timing -ext_model_file $platform(rcx_rules)
    puts "path classes: the flow's own extraction"
  }
}
# scan_en stays held at 0 by the case analysis of the constraints

set row_inputs {row_data row_start row_end row_valid row_class row_req}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^g_bank} $name]} {
    return bank
  }
  return top
}

# the class of a path by its start and end pins
proc path_class {start end} {
  global row_inputs
  set start_port [expr {[string first / $start] < 0 && ![string match *\$* $start]}]
  set end_port [expr {[string first / $end] < 0 && ![string match *\$* $end]}]
  regsub {\[.*$} $start {} start_base
  regsub {\[.*$} $end {} end_base
  if {$start_port && $start_base in $row_inputs} {
    return row_inputs
  }
  if {$end_port && $end_base eq "row_gnt"} {
    return grants
  }
  if {($end_port && [string match eg_* $end_base]) || ($start_port && $start_base eq "eg_ready")} {
    return egress_ports
  }
  if {$start_port || $end_port} {
    return other_ports
  }
  if {[string match *u_macro/* $start] || [string match *u_macro/* $end]} {
    return sram
  }
  set start_unit [unit_of $start]
  set end_unit [unit_of $end]
  if {$start_unit eq "u_config" || $end_unit eq "u_config" || [string match *cap* $end]} {
    return configuration
  }
  if {$end_unit eq "u_alloc"} {
    return allocator
  }
  if {$end_unit eq "u_xbar"} {
    return crossbar
  }
  return "$end_unit"
}

# failing endpoints, or with a limit above 0 every endpoint up to that slack
proc class_table {kind corner {limit 0.0}} {
  set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit]
  set label [expr {$limit > 0.0 ? "margin" : "class"}]
  set classes {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [path_class $start $end]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0.0 inf "" ""]
    }
    lassign [dict get $classes $class] count tns worst worst_start worst_end
    incr count
    set tns [expr {$tns + $slack}]
    if {$slack < $worst} {
      set worst $slack
      set worst_start $start
      set worst_end $end
    }
    dict set classes $class [list $count $tns $worst $worst_start $worst_end]
  }
  set total 0
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count tns worst worst_start worst_end
    incr total $count
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    if {$label eq "margin"} {
      puts [format "margin %s %s %-14s %6d endpoints, worst %8.1f ps, worst from %s to %s" \
        $check $corner $class $count $worst $worst_start $worst_end]
      continue
    }
    puts [format "class %s %s %-14s %6d endpoints, worst %8.1f ps, TNS %10.1f ps, worst from %s to %s" \
      $check $corner $class $count $worst $tns $worst_start $worst_end]
    # the class's worst path in full, and the same path at the other check
    set from [expr {[string first / $worst_start] < 0 ? [get_ports $worst_start] : [get_pins $worst_start]}]
    set to [expr {[string first / $worst_end] < 0 ? [get_ports $worst_end] : [get_pins $worst_end]}]
    foreach {check scene} [list $kind $corner [expr {$kind eq "max" ? "min" : "max"}] [expr {$kind eq "max" ? "FF" : "SS"}]] {
      puts "path $kind $corner $class: $check at $scene"
      report_checks -path_delay $check -scenes $scene -from $from -to $to -fields {slew cap input_pins} -digits 1
    }
  }
  puts [format "%s %s %s all %d %s endpoints" $label [expr {$kind eq "max" ? "setup" : "hold"}] $corner $total \
    [expr {$label eq "margin" ? "timed" : "failing"}]]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
class_table max SS
class_table min FF
class_table min SS
class_table max FF
# each class's worst slack, met or not, at the two checks that bind
class_table max SS 1e9
class_table min FF 1e9

# The row inputs' window: for each endpoint of a row input, the setup slack at
# SS plus its hold slack at FF scaled by the path's own SS to FF delay ratio,
# which is the room left at SS once hold is met exactly by delay that scales
# like the path's. A negative window cannot be met by delay alone.
proc data_delay {path} {
  set points [get_property $path points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}
set row_ports [get_ports [lmap base $row_inputs { string cat $base * }]]
set setup_paths [find_timing_paths -path_delay max -scenes SS -from $row_ports -group_path_count 1000000 -endpoint_path_count 1]
set hold_paths [find_timing_paths -path_delay min -scenes FF -from $row_ports -group_path_count 1000000 -endpoint_path_count 1]
foreach path $setup_paths {
  set end [get_full_name [get_property $path endpoint]]
  set setup($end) [list [get_property $path slack] [data_delay $path]]
}
set windows {}
set widths {}
foreach path $hold_paths {
  set end [get_full_name [get_property $path endpoint]]
  if {![info exists setup($end)]} {
    continue
  }
  lassign $setup($end) setup_slack delay_ss
  set hold_slack [get_property $path slack]
  set delay_ff [data_delay $path]
  set ratio [expr {$delay_ff > 0 ? $delay_ss / $delay_ff : 1.0}]
  set window [expr {$setup_slack + $ratio * $hold_slack}]
  lappend windows [list $window $end $setup_slack $hold_slack $ratio]
}
set windows [lsort -real -index 0 $windows]
set count [llength $windows]
if {$count == 0} {
  error "path classes: no row-input endpoint timed at both corners"
}
set negative 0
set setup_misses 0
set hold_misses 0
foreach entry $windows {
  lassign $entry window end setup_slack hold_slack ratio
  if {$window < 0} { incr negative }
  if {$setup_slack < 0} { incr setup_misses }
  if {$hold_slack < 0} { incr hold_misses }
}
lassign [lindex $windows 0] least least_end least_setup least_hold least_ratio
lassign [lindex $windows [expr {$count / 2}]] median
puts [format "window row inputs: %d endpoints, least %.1f ps at %s (setup %.1f ps at SS, hold %.1f ps at FF, ratio %.2f), median %.1f ps, %d below zero; %d miss setup at SS, %d miss hold at FF" \
  $count $least $least_end $least_setup $least_hold $least_ratio $median $negative $setup_misses $hold_misses]
