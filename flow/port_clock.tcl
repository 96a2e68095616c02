# Port registers. Port budgets count from the mean clock arrival of all
# registers, so the registers at the ports are hung where their own mean
# arrival is the mean of the other registers. Each row's capture gate is moved
# as it stands, with the subtree that the builder made behind it. The free
# port registers are gathered by place into groups behind a buffer of their
# own. A group hangs from the tree net whose arrival, plus the delay measured
# from that net to the group's registers, comes closest to the target at both
# corners, and a delay cell ahead of it trims the rest.
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# registers reached from a net through buffers and inverters alone
proc registers_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[is_register $master]} {
        lappend found [$iterm getInst]
      } elseif {[is_repeater $master]} {
        lappend nets [driven_net [$iterm getInst]]
      }
    }
  }
  return $found
}

# the first cell ahead of a clock pin that is no buffer or inverter
proc clock_source {iterm} {
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return $inst
    }
    set iterm [clock_iterm_of_repeater $inst]
  }
}

proc clock_iterm_of_repeater {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $corner]}]
  }
  expr {$total / [llength $pins]}
}

# registers on timed paths from the data inputs or to the outputs
set port_names {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {![$end is_path_delay] && [$end is_check]} {
    dict set port_names [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_property $end startpoint]
  if {![$start is_top_level_port]} {
    dict set port_names [get_full_name [get_cells -of_objects $start]] 1
  }
}
set port_registers {}
set other_pins {}
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  if {[dict exists $port_names [string map {\\ {}} [$inst getName]]]} {
    lappend port_registers $inst
  } else {
    lappend other_pins [iterm_name [clock_iterm $inst]]
  }
}
foreach corner $corners {
  set target($corner) [mean_arrival $other_pins $corner]
}
puts [format "cts: %d port registers, target %.1f ps at SS and %.1f ps at FF, the mean of %d other registers" \
  [llength $port_registers] $target(SS) $target(FF) [llength $other_pins]]

# groups: gates whose registers are all at ports, and the free port registers
set free {}
set gates {}
foreach inst $port_registers {
  set source [clock_source [clock_iterm $inst]]
  if {$source eq $mux} {
    lappend free $inst
  } elseif {$source ne "NULL" && [string match ICG* [[$source getMaster] getName]]} {
    dict set gates [$source getName] $source
  }
}
set groups {}
dict for {name gate} $gates {
  set behind [registers_behind [driven_net $gate]]
  set outside 0
  foreach inst $behind {
    if {$inst ni $port_registers} {
      incr outside
    }
  }
  if {$outside} {
    puts "cts: $name also clocks registers off the ports and stays where the tree put it"
    continue
  }
  lappend groups [list [clock_iterm $gate] [lmap inst $behind { iterm_name [clock_iterm $inst] }]]
}

# free registers split in halves across the longer side until groups are
# small and short
proc split_by_place {items size span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && $width + $height <= $span} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 $half-1] $size $span] [split_by_place [lrange $sorted $half end] $size $span]
}

set items [lmap inst $free { concat [list $inst] [centre_of [$inst getBBox]] }]
set group_master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
set index 0
foreach cluster [split_by_place $items $::env(PORT_CLOCK_GROUP_SIZE) [dbu $::env(PORT_CLOCK_GROUP_SPAN)]] {
  set buffer [odb::dbInst_create $block $group_master "port_clock_buffer_$index"]
  set net [odb::dbNet_create $block "port_clock_$index"]
  $net setSigType CLOCK
  set xs [lmap item $cluster { lindex $item 1 }]
  set ys [lmap item $cluster { lindex $item 2 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$group_master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$group_master getHeight] / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set pins {}
  foreach item $cluster {
    set iterm [clock_iterm [lindex $item 0]]
    $iterm disconnect
    $iterm connect $net
    lappend pins [iterm_name $iterm]
  }
  foreach pin [$buffer getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  lappend groups [list [clock_iterm_of_repeater $buffer] $pins]
  incr index
}
global_connect

# tree buffers left without loads once their registers or gates have moved
proc remove_idle_clock_buffers {root} {
  set removed 0
  while 1 {
    set idle [lmap net [ungated_clock_nets $root] {
      expr {$net ne $root && [llength [$net getITerms]] == 1 ? $net : [continue]}
    }]
    if {![llength $idle]} {
      return $removed
    }
    foreach net $idle {
      odb::dbInst_destroy [[$net getFirstOutput] getInst]
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
set removed [remove_idle_clock_buffers $root]
puts "cts: [llength $groups] port groups, [llength $free] free port registers in $index of them, $removed idle tree buffers removed"
estimate_parasitics -placement

# taps: the tree's free nets, less the banks' and the groups' own
set port_taps {}
foreach net [ungated_clock_nets $root] {
  if {[string match sram_clock* [$net getName]] || [string match port_clock* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $net eq $root || [llength [$net getITerms]] < 2} {
    continue
  }
  lappend port_taps $net
}

proc rehang {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# distance from the target at both corners, and a large penalty for a slow
# clock edge at any of the group's pins
proc group_error {pins} {
  upvar #0 target target
  set error 0.0
  foreach corner {SS FF} {
    set error [expr {$error + abs([mean_arrival $pins $corner] - $target($corner))}]
  }
  foreach pin $pins {
    with_output_to_variable text [list report_slews -scene SS $pin]
    if {[regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew] && $slew > $::env(PORT_CLOCK_SLEW_SS)} {
      return [expr {$error + 1000.0}]
    }
  }
  return $error
}

proc tap_arrival {net corner} {
  pin_arrival [iterm_name [$net getFirstOutput]] $corner
}

# One group at a time, the nearby tree nets that promise best are tried and
# measured, then a delay cell ahead of the group where it helps. Later groups
# see the load of earlier ones.
set reach [dbu $::env(PORT_CLOCK_REACH)]
set trim_master [[ord::get_db] findMaster [lindex $::env(PORT_CLOCK_TRIM_CELLS) 0]]
set count [llength $groups]
set tap_use {}
foreach {pass tries} [list 1 $::env(PORT_CLOCK_TRIES) 2 [expr {2 * $::env(PORT_CLOCK_TRIES)}] \
    3 [expr {2 * $::env(PORT_CLOCK_TRIES)}]] {
for {set group 0} {$group < $count} {incr group} {
  lassign [lindex $groups $group] group_input pins
  set owner [$group_input getInst]

  # later passes take up again the groups that later ones pushed off
  if {$pass > 1} {
    set offsets {}
    foreach corner $corners {
      lappend offsets [expr {abs([mean_arrival $pins $corner] - $target($corner))}]
    }
    if {[tcl::mathfunc::max {*}$offsets] <= $::env(PORT_CLOCK_WINDOW)} {
      continue
    }
    if {[lindex $port_trim($group) 1] ne ""} {
      set old_trim [[$group_input getNet] getFirstOutput]
      rehang $group_input $port_tap_net($group)
      set old_net [$old_trim getNet]
      odb::dbInst_destroy [$old_trim getInst]
      odb::dbNet_destroy $old_net
    }
  }
  lassign [centre_of [$owner getBBox]] x y
  if {[info exists port_tap_net($group)]} {
    dict incr tap_use $port_tap_net($group) -1
  }
  set open_taps [lmap net $port_taps {
    expr {[dict exists $tap_use $net] && [dict get $tap_use $net] >= $::env(PORT_CLOCK_TAP_GROUPS) ? [continue] : $net}
  }]
  set near {}
  foreach entry [lsort -real -index 1 [lmap net $open_taps { list $net [nearest_pin $net $x $y] }]] {
    lassign $entry net distance
    if {$distance > $reach && [llength $near] >= $::env(PORT_CLOCK_CHOICES)} {
      break
    }
    lappend near $net
  }

  # delay from the tap to the registers where the group hangs now
  set best_net [$group_input getNet]
  if {$best_net eq "NULL"} {
    set best_net [lindex $near 0]
    rehang $group_input $best_net
    estimate_parasitics -placement
  }
  foreach corner $corners {
    set delay($corner) [expr {[mean_arrival $pins $corner] - [tap_arrival $best_net $corner]}]
  }
  set best_error [group_error $pins]

  set ranked {}
  foreach net $near {
    set error 0.0
    foreach corner $corners {
      set error [expr {$error + abs([tap_arrival $net $corner] + $delay($corner) - $target($corner))}]
    }
    lappend ranked [list $net $error]
  }
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$tries - 1}]] {
    set net [lindex $entry 0]
    if {$net eq $best_net} {
      continue
    }
    rehang $group_input $net
    estimate_parasitics -placement
    set error [group_error $pins]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  rehang $group_input $best_net

  # a group's own buffer is sized for the last few ps
  if {[string match port_clock_buffer* [$owner getName]]} {
    set best_size [[$owner getMaster] getName]
    foreach master_name $::env(PORT_CLOCK_BUFFER_SIZES) {
      $owner swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      set error [group_error $pins]
      if {$error < $best_error} {
        set best_error $error
        set best_size $master_name
      }
    }
    $owner swapMaster [[ord::get_db] findMaster $best_size]
    estimate_parasitics -placement
  }

  set group_trim [odb::dbInst_create $block $trim_master "port_clock_trim_${group}_$pass"]
  lassign [$owner getLocation] owner_x owner_y
  $group_trim setLocation $owner_x [expr {$owner_y + [[$owner getMaster] getHeight]}]
  $group_trim setPlacementStatus PLACED
  set group_trim_net [odb::dbNet_create $block "port_clock_trim_net_${group}_$pass"]
  $group_trim_net setSigType CLOCK
  rehang $group_input $group_trim_net
  foreach pin [$group_trim getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $best_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $group_trim_net
    }
  }
  set best_trim ""
  foreach master_name $::env(PORT_CLOCK_TRIM_CELLS) {
    $group_trim swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set error [group_error $pins]
    if {$error < $best_error} {
      set best_error $error
      set best_trim $master_name
    }
  }
  if {$best_trim eq ""} {
    rehang $group_input $best_net
    odb::dbInst_destroy $group_trim
    odb::dbNet_destroy $group_trim_net
  } else {
    $group_trim swapMaster [[ord::get_db] findMaster $best_trim]
  }
  estimate_parasitics -placement
  set port_tap_net($group) $best_net
  dict incr tap_use $best_net
  set port_trim($group) [list $best_error $best_trim]
}
}
global_connect

for {set group 0} {$group < $count} {incr group} {
  lassign [lindex $groups $group] group_input pins
  set line [format "cts: port group %s, %d registers, from %s%s" [[$group_input getInst] getName] [llength $pins] \
    [$port_tap_net($group) getName] [expr {[lindex $port_trim($group) 1] eq "" ? "" : " through [lindex $port_trim($group) 1]"}]]
  foreach corner $corners {
    append line [format ", %+.1f ps at %s" [expr {[mean_arrival $pins $corner] - $target($corner)}] $corner]
  }
  puts $line
}
foreach corner $corners {
  set offsets {}
  foreach group $groups {
    lappend offsets [expr {[mean_arrival [lindex $group 1] $corner] - $target($corner)}]
  }
  puts [format "cts: port groups' mean arrival %.1f to %+.1f ps from the target at %s" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $corner]
}
puts "cts: [remove_idle_clock_buffers $root] more idle tree buffers removed"
