set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir layout_procs.tcl]

load_stage $::env(LAYOUT_DIR)/3_place.odb {SS FF}
set block [ord::get_db_block]

# Every port that meets logic gets a buffer beside its pin. The placement
# leaves a few on logic directly, and sign-off wants a buffer at each port.
proc meets_logic {net} {
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
      return 1
    }
  }
  return 0
}

set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set core [$block getCoreArea]
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] in {POWER GROUND CLOCK}
      || [$bterm getName] in $clock_ports || ![meets_logic $net]} {
    continue
  }
  # the port keeps its net, whose name a netlist gives the port alone
  set name [$bterm getName]
  set index [llength $buffered]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$index"]
  set inside [odb::dbNet_create $block "port_net_$index"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inside
  }
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect [expr {[$bterm getIoType] eq "INPUT" ? $net : $inside}]
    } elseif {[$pin isOutputSignal]} {
      $pin connect [expr {[$bterm getIoType] eq "INPUT" ? $inside : $net}]
    }
  }
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$box xMin]))}]
  set y [expr {[$box yMin] > [$core yMax] ? [$core yMax] - [$port_buffer getHeight] : [$core yMin]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffered $name
}
global_connect
if {[llength $buffered]} {
  set_dont_touch [get_cells port_buffer_*]
}
puts "cts: [llength $buffered] ports buffered"

# clock wires are estimated as routed on M5, not at the platform's average
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# both clocks share the tree behind the clock mux
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set mux [clock_mux $clock_port]
set root [driven_net $mux]
puts "cts: tree root [$root getName] behind [$mux getName] ([[$mux getMaster] getName])"

# The clock mux and the clock gates take their LVT twins, as the tree's
# buffers do (CTS_BUFFERS): a shorter tree gives back its derates to the
# port paths.
proc lvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L twin]} {
    return 0
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    error "cts: $name has no LVT twin"
  }
  $inst swapMaster $master
  return 1
}
set swapped [lvt_twin $mux]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr swapped [lvt_twin $inst]
  }
}
puts "cts: $swapped clock-path cells swapped to LVT"

# Each bank is clocked through a gate of its own, enabled by the register
# that drives its chip enable. The gates come off the root and are hung on the
# finished tree ahead of their banks' channel registers. On the root the tree
# builder would give them a branch of their own and clock the banks far
# earlier than their hold needs.
set sram_pins {}
set bank_gates {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    error "cts: bank [$inst getName] is on the root, not behind its gate"
  }
  if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[driven_net $inst] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend sram_pins $load
      lappend bank_gates $iterm
    }
  }
}
if {![llength $sram_pins]} {
  error "cts: no bank found behind a clock gate"
}
foreach iterm $bank_gates {
  $iterm disconnect
}
puts "cts: [llength $sram_pins] bank gates held off the tree"

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) {*}$::env(CTS_TOOL_ARGS)

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
estimate_parasitics -placement

# Each bank gets a buffer of its own beside its clock pin, behind its gate, and
# the gate is fed from the tree net whose arrival puts the bank the set advance
# ahead of its channel registers at both corners. The gate cannot drive the
# bank's clock pin within its slew limit, hence the buffer. The wire to a high
# tree net does not scale with the corner, so each pick is measured at both.
proc channel_arrival {sram corner} {
  set times {}
  foreach register [macro_registers $sram] {
    foreach iterm [$register getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend times [pin_arrival "[$register getName]/[[$iterm getMTerm] getName]" $corner]
      }
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc nearest_pin {net x y} {
  set best inf
  foreach iterm [$net getITerms] {
    lassign [centre_of [[$iterm getInst] getBBox]] pin_x pin_y
    set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $best
}

proc advance_error {ahead_ss ahead_ff} {
  set error [expr {abs($ahead_ff - $::env(SRAM_CLOCK_ADVANCE_FF)) + abs($ahead_ss - $::env(SRAM_CLOCK_ADVANCE_SS)) / 2.0}]
  if {$ahead_ff < $::env(SRAM_CLOCK_ADVANCE_MIN)} {
    set error [expr {$error + 1000.0}]
  }
  return $error
}

set corners {SS FF}
set candidates {}
foreach net [ungated_clock_nets $root] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      foreach corner $corners {
        set tap($net,$corner) [pin_arrival $pin $corner]
      }
      lappend candidates $net
    }
  }
}

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set gap [dbu [expr {$::env(MACRO_HALO_X) + 0.5}]]
set reach [dbu $::env(SRAM_CLOCK_REACH)]
set banks [llength $sram_pins]
for {set bank 0} {$bank < $banks} {incr bank} {
  set iterm [lindex $sram_pins $bank]
  set sram($bank) [$iterm getInst]
  set clock_pin($bank) "[$sram($bank) getName]/[[$iterm getMTerm] getName]"

  # just outside the halo, on the channel side of the pin
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set macro_box [$sram($bank) getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set y [expr {$pin_y - [$buffer_master getHeight] / 2}]

  # the gate drives the buffer, the buffer the bank, and the gate stands below the buffer
  set gate [[lindex $bank_gates $bank] getInst]
  set gated [$iterm getNet]
  $iterm disconnect
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$bank"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $gate setLocation $x [expr {$y - [[$gate getMaster] getHeight]}]
  set net [odb::dbNet_create $block "sram_clock_$bank"]
  $net setSigType CLOCK
  $iterm connect $net
  foreach pin [$buffer getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $net
    } elseif {[$pin isInputSignal]} {
      $pin connect $gated
    }
  }
  set input($bank) [lindex $bank_gates $bank]
  # the tree nets within reach, or the nearest few where the tree is sparse
  set by_distance [lsort -real -index 1 [lmap net $candidates { list $net [nearest_pin $net $x $y] }]]
  set nearby($bank) {}
  foreach entry $by_distance {
    lassign $entry net distance
    if {$distance > $reach && [llength $nearby($bank)] >= $::env(SRAM_CLOCK_CHOICES)} {
      break
    }
    lappend nearby($bank) $net
  }
  foreach corner $corners {
    set channel($bank,$corner) [channel_arrival $sram($bank) $corner]
    set offset($bank,$corner) [expr {$::env(SRAM_CLOCK_GATE_DELAY) + $::env(SRAM_CLOCK_BUFFER_DELAY)}]
  }
}
global_connect

proc hang {bank net} {
  upvar #0 input input
  if {[$input($bank) getNet] ne "NULL"} {
    $input($bank) disconnect
  }
  $input($bank) connect $net
}

# Each round tries, for every bank, the tree net not yet tried whose arrival
# promises the advance best, with the mean delay measured so far from a tap
# to the bank.
for {set round 0} {$round < $::env(SRAM_CLOCK_ROUNDS)} {incr round} {
  for {set bank 0} {$bank < $banks} {incr bank} {
    set best {}
    set best_error inf
    foreach net $nearby($bank) {
      if {[info exists result($bank,$net)]} {
        continue
      }
      foreach corner $corners {
        set ahead($corner) [expr {$channel($bank,$corner) - $tap($net,$corner) - $offset($bank,$corner)}]
      }
      set error [advance_error $ahead(SS) $ahead(FF)]
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
    }
    if {$best ne {}} {
      hang $bank $best
    }
    set picked($bank) $best
  }
  estimate_parasitics -placement
  for {set bank 0} {$bank < $banks} {incr bank} {
    set net $picked($bank)
    if {$net eq {}} {
      continue
    }
    foreach corner $corners {
      set arrival [pin_arrival $clock_pin($bank) $corner]
      lappend delays($bank,$corner) [expr {$arrival - $tap($net,$corner)}]
      set offset($bank,$corner) [expr {[tcl::mathop::+ {*}$delays($bank,$corner)] / [llength $delays($bank,$corner)]}]
      set channel($bank,$corner) [channel_arrival $sram($bank) $corner]
      set ahead($corner) [expr {$channel($bank,$corner) - $arrival}]
    }
    set result($bank,$net) [advance_error $ahead(SS) $ahead(FF)]
    puts [format "cts: round %d, %s from %s, %.1f ps ahead at SS, %.1f ps at FF" \
      $round [$sram($bank) getName] [$net getName] $ahead(SS) $ahead(FF)]
  }
}

# the best pick measured
for {set bank 0} {$bank < $banks} {incr bank} {
  set best {}
  set best_error inf
  foreach key [array names result "$bank,*"] {
    if {$result($key) < $best_error} {
      set best_error $result($key)
      set best [lindex [split $key ,] 1]
    }
  }
  hang $bank $best
  set trimmed($bank) [list $best_error ""]
}

# The tree's levels lie some 40 ps apart at the slow corner, so a delay cell
# may go ahead of each bank's gate, the one measured best or none. The
# buffer itself stays strong, since the bank's clock pin is a heavy load.
set trim_master [[ord::get_db] findMaster [lindex $::env(SRAM_CLOCK_TRIM_CELLS) 0]]
for {set bank 0} {$bank < $banks} {incr bank} {
  set buffer [$input($bank) getInst]
  set tap_net($bank) [$input($bank) getNet]
  set trim($bank) [odb::dbInst_create $block $trim_master "sram_clock_trim_$bank"]
  lassign [$buffer getLocation] x y
  $trim($bank) setLocation $x [expr {$y + [$buffer_master getHeight]}]
  $trim($bank) setPlacementStatus PLACED
  set trim_net($bank) [odb::dbNet_create $block "sram_clock_trim_net_$bank"]
  $trim_net($bank) setSigType CLOCK
  $input($bank) disconnect
  $input($bank) connect $trim_net($bank)
  foreach pin [$trim($bank) getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $tap_net($bank)
    } elseif {[$pin isOutputSignal]} {
      $pin connect $trim_net($bank)
    }
  }
}
global_connect
foreach master_name $::env(SRAM_CLOCK_TRIM_CELLS) {
  set master [[ord::get_db] findMaster $master_name]
  for {set bank 0} {$bank < $banks} {incr bank} {
    $trim($bank) swapMaster $master
  }
  estimate_parasitics -placement
  for {set bank 0} {$bank < $banks} {incr bank} {
    foreach corner $corners {
      set ahead($corner) [expr {[channel_arrival $sram($bank) $corner] - [pin_arrival $clock_pin($bank) $corner]}]
    }
    set error [advance_error $ahead(SS) $ahead(FF)]
    if {$error < [lindex $trimmed($bank) 0]} {
      set trimmed($bank) [list $error $master_name]
    }
  }
}
for {set bank 0} {$bank < $banks} {incr bank} {
  set master_name [lindex $trimmed($bank) 1]
  if {$master_name eq ""} {
    $input($bank) disconnect
    $input($bank) connect $tap_net($bank)
    odb::dbInst_destroy $trim($bank)
    odb::dbNet_destroy $trim_net($bank)
  } else {
    $trim($bank) swapMaster [[ord::get_db] findMaster $master_name]
  }
}
estimate_parasitics -placement

# Banks that share a tree net load it, so a pick measured alone can fall
# under the floor at FF once every bank hangs. Such a bank drops its trim cell
# and takes its other measured nets in order of promise until the floor holds,
# or else the net that put it furthest ahead at FF.
for {set bank 0} {$bank < $banks} {incr bank} {
  if {[channel_arrival $sram($bank) FF] - [pin_arrival $clock_pin($bank) FF] >= $::env(SRAM_CLOCK_ADVANCE_MIN)} {
    continue
  }
  if {[lindex $trimmed($bank) 1] ne ""} {
    $input($bank) disconnect
    $input($bank) connect $tap_net($bank)
    odb::dbInst_destroy $trim($bank)
    odb::dbNet_destroy $trim_net($bank)
    set trimmed($bank) [list [lindex $trimmed($bank) 0] ""]
  }
  set ranked [lsort -real -index 1 [lmap key [array names result "$bank,*"] {
    list [lindex [split $key ,] 1] $result($key)
  }]]
  set furthest {}
  set furthest_ff -inf
  foreach entry $ranked {
    set net [lindex $entry 0]
    hang $bank $net
    estimate_parasitics -placement
    set ahead_ff [expr {[channel_arrival $sram($bank) FF] - [pin_arrival $clock_pin($bank) FF]}]
    puts [format "cts: %s retried on %s, %.1f ps ahead at FF" [$sram($bank) getName] [$net getName] $ahead_ff]
    if {$ahead_ff > $furthest_ff} {
      set furthest_ff $ahead_ff
      set furthest $net
    }
    if {$ahead_ff >= $::env(SRAM_CLOCK_ADVANCE_MIN)} {
      break
    }
  }
  if {$furthest_ff < $::env(SRAM_CLOCK_ADVANCE_MIN)} {
    hang $bank $furthest
    estimate_parasitics -placement
  }
  set tap_net($bank) [$input($bank) getNet]
}

for {set bank 0} {$bank < $banks} {incr bank} {
  foreach corner $corners {
    set ahead($corner) [expr {[channel_arrival $sram($bank) $corner] - [pin_arrival $clock_pin($bank) $corner]}]
  }
  puts [format "cts: %s clocked %.1f ps ahead of its channel at SS, %.1f ps at FF, from %s%s" \
    [$sram($bank) getName] $ahead(SS) $ahead(FF) [$tap_net($bank) getName] \
    [expr {[lindex $trimmed($bank) 1] eq "" ? "" : " through [lindex $trimmed($bank) 1]"}]]
}

# registers at the ports, hung at the mean arrival
if {$::env(PORT_CLOCK_GROUPS)} {
  source [file join $flow_dir port_clock.tcl]
}

# each spare flop on the leaf whose buffer stands nearest to it, the port
# registers' buffers among them
set leaves {}
foreach net [ungated_clock_nets $root] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [[$iterm getInst] getMaster]]} {
      lappend leaves [list $net {*}[centre_of [[$driver getInst] getBBox]]]
      break
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} {
    continue
  }
  lassign [centre_of [$inst getBBox]] x y
  set nearest {}
  set nearest_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $net
    }
  }
  set flop_clock [$inst findITerm CLK]
  if {[$flop_clock getNet] ne $nearest} {
    $flop_clock disconnect
    $flop_clock connect $nearest
    incr moved
  }
}
puts "cts: $moved spare flops moved to their nearest leaf of [llength $leaves]"

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency -scenes SS
report_clock_latency -scenes FF

# slew and load with the scan enable tree in view, setup at the slow corner,
# then hold at both
release_scan_enable
repair_design
hold_scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Sizing recovery: cells on paths with slack beyond the setup margin are made
# smaller, or RVT again, for their power; the flops keep RVT (DONT_USE_CELLS).
repair_timing -recover_power $::env(RECOVER_POWER_PATHS) -setup_margin $::env(SETUP_MARGIN)
report_worst_slack -max -digits 1

# The delay cells that the synthesis bars with the other weak cells are freed
# for hold alone. The budgeted input ports (WINDOW_PORTS) are left out here:
# on the placement estimate their hold would be repaired with a margin that
# overshoots their window, so the ECO repairs them on the extracted routes.
set window_ports [get_ports [lmap base $::env(WINDOW_PORTS) { string cat $base * }]]
set_false_path -hold -from $window_ports
release_scan_enable
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
hold_scan_enable
unset_path_exceptions -hold -from $window_ports
puts "cts: hold on [llength $window_ports] budgeted input ports left to the ECO"

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 \
  > $::env(LAYOUT_DIR)/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 \
  >> $::env(LAYOUT_DIR)/4_cts_paths.rpt
report_design_area
puts "cts: [llength [$block getInsts]] instances"

write_db $::env(LAYOUT_DIR)/4_cts.odb
