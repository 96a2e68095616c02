source $::env(PLATFORM_TCL)

proc read_physical_views {} {
  global platform
  read_lef $platform(tech_lef)
  foreach lef [concat $platform(cell_lefs) $platform(macro_lefs)] {
    read_lef $lef
  }
}

proc read_timing_views {} {
  global platform
  foreach lib [concat $platform(libs_ss) $platform(macro_libs)] {
    read_liberty $lib
  }
}

# design, constraints and wire models of a saved stage, at the slow corner
proc load_stage {odb} {
  global platform
  read_timing_views
  read_db $odb
  read_sdc $::env(SDC_FILE)
  source $platform(set_rc)

  # the platform's wire file leaves out the power-only layers, whose values
  # come from the extraction rules
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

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
