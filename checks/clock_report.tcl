source [file join [file dirname [info script]] .. flow layout_procs.tcl]

# Sign-off's parasitics of this layout where they are given, else our own
# extraction once routed, else the estimate that the tree was built with. They
# come before the constraints, which pick their reference register by arrival.
proc read_parasitics {} {
  global corners platform
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set folder [expr {[info exists ::env(CLOCK_REPORT_PARASITICS)] ? $::env(CLOCK_REPORT_PARASITICS) : ""}]
  set current [expr {$folder ne ""}]
  foreach corner $corners {
    set path [file join $folder $corner.spef]
    if {![file exists $path] || [file mtime $path] < [file mtime $::env(CLOCK_REPORT_ODB)]} {
      set current 0
    }
  }
  if {$routed && $current} {
    foreach corner $corners {
      read_spef -corner $corner [file join $folder $corner.spef]
    }
    return "sign-off's parasitics from $folder"
  }
  if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform(rcx_rules)
    return "extracted wires"
  }
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  return "estimated wires"
}

set ::clock_tree_built 1
set corners {SS TT FF}
load_stage $::env(CLOCK_REPORT_ODB) $corners {
  set wires [read_parasitics]
}
set block [ord::get_db_block]

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ([[$inst getMaster] isBlock] && [$iterm isInputSignal]
        && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK")} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner $pin]
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "clock report: no rising slew at $pin in $corner"
  }
  return $late
}

# groups: the banks, the registers at ports and every other register
set srams {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {[is_register $master]} {
    lappend registers $inst
  }
}

# registers on timed paths from the data inputs or to the outputs, as the port
# budgets see them
set at_ports {}
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  if {![$end is_path_delay] && [$end is_check]} {
    dict set at_ports [get_name [get_cells -of_objects [get_property $end endpoint]]] 1
  }
}
set ends [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  set start [get_property $end startpoint]
  if {![$start is_top_level_port]} {
    dict set at_ports [get_name [get_cells -of_objects $start]] 1
  }
}

# registers behind a clock gate, and those on the free branches of the tree
set free_nets {}
foreach net [ungated_clock_nets [driven_net [clock_mux [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]]]] {
  dict set free_nets [$net getName] 1
}

set groups [dict create sram {} port {} other {} gated {} free {}]
foreach inst $srams {
  dict lappend groups sram [clock_pin_of $inst]
}
foreach inst $registers {
  set pin [clock_pin_of $inst]
  set name [string map {\\ {}} [$inst getName]]
  dict set pin_of_register $name $pin
  if {[dict exists $at_ports $name]} {
    dict lappend groups port $pin
  } else {
    dict lappend groups other $pin
  }
  set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
  dict lappend groups [expr {[dict exists $free_nets [$net getName]] ? "free" : "gated"}] $pin
}

foreach group {sram port other} {
  foreach pin [dict get $groups $group] {
    foreach corner $corners {
      set arrival($pin,$corner) [pin_arrival $pin $corner]
    }
    set slew($pin) [pin_slew $pin TT]
  }
}

proc stats {pins corner} {
  upvar #0 arrival arrival
  set values [lmap pin $pins { set arrival($pin,$corner) }]
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set clock [get_name [lindex [all_clocks] 0]]
set period [get_property [lindex [all_clocks] 0] period]
set sinks [concat [dict get $groups port] [dict get $groups other]]
puts "clock report: clock $clock, period $period ps, $wires"
puts "clock report: [llength [dict get $groups sram]] bank clock pins, [llength [dict get $groups port]] port registers, [llength [dict get $groups other]] other registers"
puts ""
puts [format "%-8s %-6s %8s %8s %8s %8s %10s %12s" group corner min mean max skew "off mean" "slew at TT"]
foreach corner $corners {
  lassign [stats $sinks $corner] - mean($corner) -
  foreach group {sram port other gated free} {
    set pins [dict get $groups $group]
    if {![llength $pins]} {
      continue
    }
    lassign [stats $pins $corner] low average high
    set off [tcl::mathfunc::max {*}[lmap pin $pins { expr {abs($arrival($pin,$corner) - $mean($corner))} }]]
    set sharpest [tcl::mathfunc::max {*}[lmap pin $pins { set slew($pin) }]]
    puts [format "%-8s %-6s %8.1f %8.1f %8.1f %8.1f %10.1f %12.1f" $group $corner $low $average $high \
      [expr {$high - $low}] $off $sharpest]
  }
}

# port registers against the mean of all registers, which the port budgets
# count from
set row_pins {}
foreach end [find_timing_paths -from [get_ports row_*] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {![$end is_path_delay] && [$end is_check]} {
    lappend row_pins [dict get $pin_of_register [get_full_name [get_cells -of_objects [get_property $end endpoint]]]]
  }
}
set row_pins [lsort -unique $row_pins]
puts ""
foreach {name pins} [list "port window" [dict get $groups port] "row capture" $row_pins] {
  if {![llength $pins]} {
    continue
  }
  foreach corner $corners {
    set offsets [lmap pin $pins { expr {$arrival($pin,$corner) - $mean($corner)} }]
    puts [format "%-12s %-3s %+6.1f to %+6.1f ps from the mean of %.1f ps, %d registers" $name $corner \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean($corner) [llength $pins]]
  }
}

# The worst row inputs at SS, split into the port buffer, wire, delay cells,
# other cells, setup and the capture clock against the launch reference.
proc row_input_parts {text} {
  set parts [dict create buffer 0.0 wire 0.0 delay 0.0 logic 0.0 setup 0.0]
  set clocks {}
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> value]} {
      lappend clocks $value
    } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library setup time} $line -> value]} {
      dict set parts setup [expr {-$value}]
    } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> value pin cell]} {
      if {$cell in {in out}} {
        continue
      }
      set inst [join [lrange [split $pin /] 0 end-1] /]
      set role [expr {[get_property [get_pins $pin] direction] eq "input" ? "wire"
        : [string match port_buffer* $inst] ? "buffer"
        : $cell in $::env(HOLD_CELLS) ? "delay" : "logic"}]
      dict set parts $role [expr {[dict get $parts $role] + $value}]
    }
  }
  if {[llength $clocks] != 2} {
    error "clock report: no launch and capture clock in a row input path"
  }
  dict set parts clock [expr {[lindex $clocks 1] - [lindex $clocks 0]}]
  return $parts
}

if {$clock eq "clk"} {
puts ""
puts [format "%-44s %7s %7s %7s %7s %7s %7s %8s" "row input at SS" slack buffer wire delay logic setup clock]
set ends [find_timing_paths -from [get_ports row_*] -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack]
if {![llength $ends]} {
  error "clock report: no timed row input"
}
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  set start [get_full_name [get_property $end startpoint]]
  with_output_to_variable text [list report_checks -scene SS -from [get_ports $start] -through [get_pins $endpoint] \
    -path_delay max -fields {input_pins} -digits 1]
  set parts [row_input_parts $text]
  if {![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    error "clock report: no slack for $endpoint"
  }
  puts [format "%-44s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f" "$start > [lindex [split $endpoint /] 0]" $slack \
    [dict get $parts buffer] [dict get $parts wire] [dict get $parts delay] [dict get $parts logic] \
    [dict get $parts setup] [dict get $parts clock]]
}
}

# each bank against its channel registers; the specification's design review
# asks for 30 ps at the fast corner
puts ""
puts [format "%-28s %10s %10s %10s %14s %12s" bank "ahead SS" "ahead TT" "ahead FF" "least FF" "slew at TT"]
set short 0
foreach inst $srams {
  set pin [clock_pin_of $inst]
  set channel [lmap register [macro_registers $inst] { clock_pin_of $register }]
  set line [format "%-28s" [string map {\\ {}} [$inst getName]]]
  foreach corner $corners {
    lassign [stats $channel $corner] low average
    append line [format " %10.1f" [expr {$average - $arrival($pin,$corner)}]]
  }
  lassign [stats $channel FF] low
  set least [expr {$low - $arrival($pin,FF)}]
  append line [format " %14.1f %12.1f" $least $slew($pin)]
  puts $line
  lassign [stats $channel FF] - average
  if {$average - $arrival($pin,FF) < $::env(SRAM_CLOCK_ADVANCE_LIMIT)} {
    incr short
  }
}
if {$short} {
  puts "FAIL clock report: $short banks less than $::env(SRAM_CLOCK_ADVANCE_LIMIT) ps ahead of their channel registers at FF"
  exit 1
}
puts "PASS clock report: every bank at least $::env(SRAM_CLOCK_ADVANCE_LIMIT) ps ahead of its channel registers at FF"
