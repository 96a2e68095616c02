# The 1 GHz grade's hand-off views: the project's, with the constraints'
# comments naming the grade's constraint file and the room that its period
# leaves inside the block.
source [file join [file dirname [info script]] .. .. flow layout_procs.tcl]

set out $::env(HANDOFF_DIR)
set top $::env(DESIGN_NAME)
set database $::env(HANDOFF_DATABASE)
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

  # interfaces in the order written; the first whose patterns match a port
  # takes it; the room inside the block is the period less the budget and the
  # setup uncertainty
  set period [get_property [lindex [all_clocks] 0] period]
  set room_row [format %.0f [expr {$period - 765 - 35}]]
  set room_ready [format %.0f [expr {$period - 470 - 35}]]
  set room_egress [format %.0f [expr {$period - 530 - 35}]]
  set interfaces(func) [subst -nocommands -nobackslashes {
    row {row_data* row_start* row_end* row_valid* row_class* row_req*}
    "the row buses cross all sixteen columns without repeater flops, so the
ingress port's flop and the wire to the farthest column take 765 ps, and the
capture flop gets the $room_row ps left after the setup uncertainty"
    row_gnt {row_gnt*}
    "the grants return to the ingress ports over the same sixteen columns, so
they take the row budget as well and leave $room_row ps from the grant flop"
    egress_ready {eg_ready}
    "the egress port's ready arrives 470 ps into the cycle, which leaves $room_ready ps
to the fifo state"
    egress {eg_*}
    "the egress port takes 530 ps to capture the stream, which leaves $room_egress ps
from the stream flop"
    other {slice_id* rst_n scan_in* scan_out*}
    "the strap, reset and scan ports take the row budget, which is the longest
outside delay of the block"
  }]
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
  puts $channel "# written by make handoff from $::env(SDC_FILE) on the routed layout"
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

  # The sign-off timer gives the clock mux's output the slews of all its
  # inputs, the case-held select and the stopped clock included, while this
  # tool takes them from the live clock alone and sees a sharper root. The
  # root is given the slews that it has with the cases lifted, which are the
  # timer's, so that the view's clock arrives as late and as early as there.
  set channel [open $out/${top}_$mode.sdc]
  set text [read $channel]
  close $channel
  set cases [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $text]
  set roots {}
  foreach clock [all_clocks] {
    set mux [clock_mux [get_full_name [get_property $clock sources]]]
    lappend roots [get_pins -of_objects [get_cells [$mux getName]] -filter "direction == output"]
  }
  foreach {line value port} $cases {
    unset_case_analysis [get_ports $port]
  }
  set slews {}
  foreach root $roots {
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend slews $root $side $edge [get_property $root slew_${side}_$edge]
      }
    }
  }
  foreach {line value port} $cases {
    set_case_analysis $value [get_ports $port]
  }
  foreach {root side edge slew} $slews {
    puts "handoff: $mode $corner clock root [get_full_name $root] $side $edge slew [format %.2f [get_property $root slew_${side}_$edge]] ps held, [format %.2f $slew] ps assigned"
    set_assigned_transition -$side -$edge $slew $root
  }

  # An input bounded by a maximum delay that ignores clock latency (the
  # asynchronous reset into its synchronizer) is timed in the block without
  # the capture clock's latency, which the model's setup arc credits. Its
  # setup arcs are raised by the capture register's early clock arrival.
  set credit [dict create]
  foreach {line port} [regexp -all -inline -line {^set_max_delay -ignore_clock_latency -from \[get_ports \{(\S+)\}\]} $text] {
    # the worst path to a register: on the grade's netlist the worst of all
    # ends at an internal pin of the reset bypass mux, not at a register
    set paths [find_timing_paths -from [get_ports $port] -to [all_registers -data_pins] -path_delay max \
      -group_path_count 1]
    if {![llength $paths]} {
      error "handoff: no path from $port, which the constraints bound"
    }
    set clock_pin [get_full_name [get_cells -of_objects [[lindex $paths 0] endpoint]]]/CLK
    with_output_to_variable arrival [list report_arrival -digits 3 [get_pins $clock_pin]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
      error "handoff: no rising clock arrival at $clock_pin"
    }
    # A path from the port that ends at no register (inside the reset bypass
    # mux) and has less slack than the register's is not in the model, so the
    # arc is raised further by what it lacks against the register's path.
    # Rising and falling inputs are taken apart, since one credit serves both.
    set shortfall 0.0
    set short_end ""
    foreach edge {rise fall} {
      set to_register [find_timing_paths -${edge}_from [get_ports $port] -to [all_registers -data_pins] \
        -path_delay max -group_path_count 1]
      set worst [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 1]
      if {![llength $to_register] || ![llength $worst]} {
        error "handoff: no $edge path from $port, which the constraints bound"
      }
      set lack [expr {[get_property [lindex $to_register 0] slack] - [get_property [lindex $worst 0] slack]}]
      if {$lack > $shortfall} {
        set shortfall $lack
        set short_end "$edge to [get_full_name [[lindex $worst 0] endpoint]]"
      }
    }
    dict set credit $port [expr {$early + $shortfall}]
    puts "handoff: $mode $corner setup of $port raised by the early clock arrival at $clock_pin, $early ps,\
      and by [format %.3f $shortfall] ps that a path ($short_end) lacks"
  }

  write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $out/${top}_${mode}_$corner.raw.lib

  # The two timers still differ by some tenths of a ps on a path, and a view
  # is read between the load points of its tables, so every check and late
  # delay is raised and every early delay lowered by HANDOFF_GUARD ps. The
  # tool writes a delay arc's early times in the group with an sdf_cond.
  set guard $::env(HANDOFF_GUARD)
  set channel [open $out/${top}_${mode}_$corner.raw.lib]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set shift 0
  set counts {check 0 late 0 early 0}
  set port ""
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> port]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set early 0
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
      set early 1
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
      if {[regexp {^(setup|hold|recovery|removal)_} $type]} {
        set shift $guard
        if {[regexp {^setup_} $type] && [dict exists $credit $port]} {
          set shift [expr {$guard + [dict get $credit $port]}]
        }
        dict incr counts check
      } elseif {[regexp {^(rising_edge|falling_edge|combinational)} $type]} {
        set shift [expr {$early ? -$guard : $guard}]
        dict incr counts [expr {$early ? "early" : "late"}]
      }
    } elseif {[regexp {^\s*\}} $line]} {
      set shift 0
    }
    if {$shift != 0 && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
      set moved [lmap value [split $numbers ","] {format %.2f [expr {$value + $shift}]}]
      set line "$head\"[join $moved ","]\"$tail"
    }
    lappend kept $line
  }
  puts "handoff: $mode $corner guard of $guard ps on [dict get $counts check] check,\
    [dict get $counts late] late and [dict get $counts early] early tables"
  set channel [open $out/${top}_${mode}_$corner.raw.lib w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  restamp $out/${top}_${mode}_$corner.raw.lib $out/${top}_${mode}_$corner.lib "/* %s */"
  exit
}

error "handoff: unknown step $step"
