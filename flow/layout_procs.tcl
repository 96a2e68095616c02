source $::env(PLATFORM_TCL)

proc read_physical_views {} {
  global platform
  read_lef $platform(tech_lef)
  foreach lef [concat $platform(cell_lefs) $platform(macro_lefs)] {
    read_lef $lef
  }
}

# one corner as the session's only one, or several by name; the sram's single
# view serves every corner
proc read_timing_views {{corners SS}} {
  global platform
  if {[llength $corners] == 1} {
    set key libs_[string tolower $corners]
    foreach lib [concat $platform($key) $platform(macro_libs)] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    set key libs_[string tolower $corner]
    foreach lib [concat $platform($key) $platform(macro_libs)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Design, constraints and wire models of a saved stage, at the slow corner
# unless others are named. Behind the clock tree the constraints pick their
# reference register by its arrival, so the stage's parasitics, where given
# as a script, come before them.
proc load_stage {odb {corners SS} {parasitics ""}} {
  global platform
  read_timing_views $corners
  read_db $odb
  source $platform(set_rc)

  # the platform's wire file leaves out the power-only layers, whose values
  # come from the extraction rules
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  uplevel #0 $parasitics
  read_sdc $::env(SDC_FILE)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# a value rounded up to the next point of a grid that starts at origin
proc snap_up {value grid {origin 0.0}} {
  set steps [expr {ceil(($value - $origin) / $grid - 1e-9)}]
  expr {$origin + $steps * $grid}
}

# scan flop that replaces a plain flop of the same drive and flavour, or ""
proc scan_twin {master_name} {
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    return ""
  }
  return "SDFH${drive}_$flavour"
}

proc instances_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# a buffer or an inverter: one signal input and one signal output
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc is_register {master} {
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# registers that drive a macro's inputs or take its outputs, through buffers and
# inverters alone
proc macro_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set towards [expr {[$iterm isInputSignal] ? "driver" : "loads"}]
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $macro || ($towards eq "driver") != [$other isOutputSignal]} {
          continue
        }
        set master [$inst getMaster]
        if {[is_register $master]} {
          lappend found $inst
        } elseif {[is_repeater $master]} {
          foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial] && [$pin isOutputSignal] != ($towards eq "driver")} {
              lappend nets [$pin getNet]
            }
          }
        }
      }
    }
  }
  lsort -unique $found
}

# the cell where the clock port meets the test clock: the first one behind the
# port that is no buffer or inverter
proc clock_mux {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $loads] != 1} {
      error "clock: [$net getName] from $port has [llength $loads] loads, not one"
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_repeater [$inst getMaster]]} {
      return $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock nets that the root reaches through buffers and inverters alone, root first
proc ungated_clock_nets {root} {
  set found [list $root]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater [$inst getMaster]]} {
        set net [driven_net $inst]
        if {$net ne "NULL"} {
          lappend found $net
        }
      }
    }
  }
  return $found
}

# rising clock arrival at a pin in ps, midway between early and late, at one corner
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival at $pin in $corner"
  }
  expr {($early + $late) / 2.0}
}

# markers in a report of the router's checker
proc drc_markers {report} {
  if {![file exists $report]} {
    error "no report of the router's checker at $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# Shift runs through the core clock's tree, so hold on the scan paths is
# repaired in function, with scan_en free and given the least delay that the
# shift mode gives it. In a mode that leaves scan_en free both do nothing.
proc release_scan_enable {} {
  set ::scan_enable_released 0
  if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]] ne "0"} {
    return
  }
  unset_case_analysis [get_ports scan_en]
  if {![info exists ::scan_enable_timed]} {
    set_input_delay {*}[at_mean_arrival [get_name [lindex [all_clocks] 0]]] -min 0 [get_ports scan_en]
    set ::scan_enable_timed 1
  }
  set ::scan_enable_released 1
}

proc hold_scan_enable {} {
  if {$::scan_enable_released} {
    set_case_analysis 0 [get_ports scan_en]
  }
}
