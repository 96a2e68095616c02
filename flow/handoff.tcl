source [file join [file dirname [info script]] layout_procs.tcl]

set out $::env(HANDOFF_DIR)
set top $::env(DESIGN_NAME)
set database $::env(LAYOUT_DIR)/7_eco.odb
set step $::env(HANDOFF_STEP)

# A committed view starts with the make target that wrote it, in place of the
# tool's own first comment, which names its version, so that a rebuild with
# another version still compares equal.
proc restamp {from to comment} {
  set channel [open $from]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {[regexp {^(#|/\*)} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set channel [open $to w]
  puts $channel [format $comment "written by make handoff"]
  puts $channel [join $lines "\n"]
  close $channel
  file delete $from
}

# physical views, netlist and parasitics
if {$step eq "physical"} {
  read_timing_views SS
  read_db $database

  # the chosen routing layers blocked over the die; the implant layers mean
  # nothing to the chip's router
  write_abstract_lef -bloat_occupied_layers $out/$top.raw.lef
  set blocked $::env(HANDOFF_BLOCKED_LAYERS)
  set channel [open $out/$top.raw.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set found {}
  set obstruction 0
  set keep 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in $blocked}]
      lappend found $layer
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
      set keep 1
    }
    if {$keep} {
      lappend kept $line
    }
  }
  foreach layer $blocked {
    if {$layer ni $found} {
      error "handoff: the abstract has no obstruction on $layer"
    }
  }
  set channel [open $out/$top.raw.lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  restamp $out/$top.raw.lef $out/$top.lef "# %s"

  write_verilog $out/$top.v
  extract_parasitics -ext_model_file $platform(rcx_rules)
  write_spef $out/$top.spef
  exit
}

# Constraints of one mode as the chip will read them: resolved on the routed
# tree at every corner, without the sourced arrival procedures, without the
# drivers that stand in for the chip's, and with one command for each budget.
if {$step eq "constraints"} {
  set mode $::env(HANDOFF_MODE)
  set corners {SS TT FF}
  set ::clock_tree_built 1
  load_stage $database $corners [list read_spef $out/$top.spef]
  file mkdir $out/work
  set resolved $out/work/${top}_$mode.sdc
  write_sdc -no_timestamp $resolved

  # interfaces in the order written; the first whose patterns match a port takes it
  set interfaces(func) {
    row {row_data* row_start* row_end* row_valid* row_class* row_req*}
    "the row buses cross all sixteen columns without repeater flops, so the
ingress port's flop and the wire to the farthest column take 765 ps, and the
capture flop gets the 376 ps left after the setup uncertainty"
    row_gnt {row_gnt*}
    "the grants return to the ingress ports over the same sixteen columns, so
they take the row budget as well and leave 376 ps from the grant flop"
    egress_ready {eg_ready}
    "the egress port's ready arrives 470 ps into the cycle, which leaves 671 ps
to the fifo state"
    egress {eg_*}
    "the egress port takes 530 ps to capture the stream, which leaves 611 ps
from the stream flop"
    other {slice_id* rst_n scan_in* scan_out*}
    "the strap, reset and scan ports take the row budget, which is the longest
outside delay of the block"
  }
  set cases(func) "test_mode and scan_en are tied low in function, so the clock mux passes
clk and the reset synchronizer is in the path"
  set cases(shift) "test_mode is held high on the tester, so the clock mux passes scan_clk and
rst_n bypasses its synchronizer, and scan_en stays free to time shift and capture"
  set interfaces(shift) {
    all {*}
    "the tester drives and samples every port against scan_clk, with 4 ns of
its 10 ns period outside the block on each side"
  }

  # whole buses of the design, for writing them as name[*]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict incr widths $base
    }
  }
  proc port_list {ports} {
    global widths
    set singles {}
    foreach port $ports {
      if {[regexp {^(.+)\[(\d+)\]$} $port -> base index]} {
        dict incr present $base
      } else {
        lappend singles $port
      }
    }
    set items $singles
    foreach port $ports {
      if {[regexp {^(.+)\[(\d+)\]$} $port -> base index]} {
        if {[dict get $present $base] == [dict get $widths $base]} {
          lappend items "$base\[*\]"
        } else {
          lappend items $port
        }
      }
    }
    return "\[get_ports {[join [lsort -unique -dictionary $items] " "]}\]"
  }

  # commands of the resolved file by group, each once, since the derates come
  # once for each corner; continued lines are joined first
  set channel [open $resolved]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach group {design clocks cases derates exceptions} {
    set commands($group) {}
  }
  set loads {}
  set delays {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#" || [info exists seen($line)]} {
      continue
    }
    set seen($line) 1
    regexp {^(\S+)} $line -> command
    switch -- $command {
      current_design {
        lappend commands(design) $line
      }
      create_clock - set_propagated_clock - set_clock_uncertainty - set_clock_latency - set_clock_transition {
        lappend commands(clocks) $line
      }
      set_case_analysis {
        lappend commands(cases) $line
      }
      set_timing_derate {
        lappend commands(derates) $line
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        lappend commands(exceptions) $line
      }
      set_driving_cell {
      }
      set_load - set_input_delay - set_output_delay {
        if {![regexp {^(.*) \[get_ports \{([^\}]*)\}\]$} $line -> head ports]} {
          error "handoff: no port list at the end of: $line"
        }
        if {$command eq "set_load"} {
          dict lappend loads $head {*}$ports
          continue
        }
        foreach port $ports {
          set owner ""
          foreach {name patterns reason} $interfaces($mode) {
            foreach pattern $patterns {
              if {[string match $pattern $port]} {
                set owner $name
                break
              }
            }
            if {$owner ne ""} {
              break
            }
          }
          if {$owner eq ""} {
            error "handoff: port $port belongs to no interface of mode $mode"
          }
          set heads [expr {[dict exists $delays $owner] ? [dict get $delays $owner] : {}}]
          dict lappend heads $head $port
          dict set delays $owner $heads
        }
      }
      default {
        error "handoff: no group for the resolved command $command"
      }
    }
  }

  # the register that the budgets count from, against the mean of all registers
  if {![regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $text -> reference]} {
    error "handoff: the resolved constraints of $mode name no reference pin"
  }
  set clock [get_name [lindex [all_clocks] 0]]
  set arrivals {}
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set at [pin_arrival $reference $corner]
    lappend arrivals [format "%.1f ps at %s (mean %.1f ps)" $at $corner $mean]
    puts "handoff: $mode reference $reference at $corner [format %.1f $at] ps, mean [format %.1f $mean] ps"
  }

  set channel [open $out/${top}_$mode.sdc w]
  puts $channel "# written by make handoff from constraints/$mode.sdc on the routed layout"
  puts $channel "set_units -time ps -capacitance fF"
  puts $channel [join $commands(design) "\n"]

  puts $channel "\n# clock, propagated through the block's own tree"
  puts $channel [join $commands(clocks) "\n"]

  puts $channel "\n# [string map {"\n" "\n# "} $cases($mode)]"
  puts $channel [join $commands(cases) "\n"]

  puts $channel "\n# on-chip variation, 10% on the sram, which has a typical view only"
  puts $channel [join $commands(derates) "\n"]

  puts $channel "\n# the specification's load; the chip's own wiring replaces it"
  dict for {head ports} $loads {
    puts $channel "$head [port_list $ports]"
  }

  puts $channel "\n# Port budgets count from the mean clock arrival at the block's registers."
  puts $channel "# $reference is the register nearest that mean at every corner:"
  puts $channel "# [join $arrivals ", "] after $clock at the pin."
  foreach {name patterns reason} $interfaces($mode) {
    if {![dict exists $delays $name]} {
      error "handoff: interface $name of mode $mode has no port budget"
    }
    puts $channel "\n# [string map {"\n" "\n# "} $reason]"
    dict for {head ports} [dict get $delays $name] {
      puts $channel "$head [port_list $ports]"
    }
  }

  if {[llength $commands(exceptions)]} {
    foreach line $commands(exceptions) {
      if {[string first {[get_ports {rst_n}]} $line] < 0} {
        error "handoff: the exception has no written reason: $line"
      }
    }
    puts $channel "\n# rst_n is asynchronous to clk and reaches only the first stage of its"
    puts $channel "# synchronizer, so it has no hold check and is bounded to two periods"
    puts $channel "# from its input delay"
    puts $channel [join $commands(exceptions) "\n"]
  }
  close $channel
  exit
}

# Timing view of one mode at one corner. Every view is written in a session
# that holds its corner alone, because with several corners loaded a view
# takes clock-to-output delays from the slow one.
if {$step eq "liberty"} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  read_timing_views $corner
  read_db $database
  read_sdc $out/${top}_$mode.sdc
  read_spef $out/$top.spef
  write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $out/${top}_${mode}_$corner.raw.lib
  restamp $out/${top}_${mode}_$corner.raw.lib $out/${top}_${mode}_$corner.lib "/* %s */"
  exit
}

error "handoff: unknown step $step"
