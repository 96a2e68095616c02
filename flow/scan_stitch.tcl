set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the synthesis ties scan_out low, through a port buffer or from a tie cell directly;
# the port moves to the chain and the tie logic left without loads is removed
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![is_repeater $master] && ![string match TIE* [$master getName]]} {
      error "scan: [$inst getName] drives a scan output"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# A chain may end on a data flop that has no reset, so scan_out passes the
# chain only while scan_en is high and stays low in function.
proc connect_scan_out {name chain_net chain scan_enable last} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set tie_net [$bterm getNet]
  $bterm disconnect
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $scan_enable
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated_net
  $bterm connect $gated_net
  if {$tie_net ne "NULL"} {
    remove_unloaded $tie_net
  }
}

# flops whose D comes from a port through buffers alone: the reset synchronizer's first stage
proc flops_fed_by_port {name} {
  set found {}
  set nets [list [port_net $name]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      } elseif {[is_repeater $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# scan flops in strips of equal count across the core, left to right
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
if {$flop_count < 3 * $chain_count} {
  error "scan: $flop_count flops are too few for $chain_count chains"
}

set inner_only [flops_fed_by_port rst_n]
set scan_enable [port_net scan_en]
set band [dbu 2.16]
set lengths {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]

  # up through the left half of the strip and down through the right half, so
  # that both ends lie at the bottom edge near the chain's ports; each half
  # runs in bands of a few rows, snaking left and right
  set middle [expr {[llength $strip] / 2}]
  set order {}
  foreach half [list [lrange $strip 0 $middle-1] [lrange $strip $middle end]] direction {1 -1} {
    set keyed {}
    foreach flop $half {
      lassign $flop inst x y
      set row_band [expr {$y / $band}]
      set along [expr {$row_band % 2 ? -$x : $x}]
      lappend keyed [list [expr {$direction * $row_band}] $along $inst]
    }
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $flop 2]
    }
  }

  # the reset synchronizer's first stage never ends a chain
  foreach end {0 end} inward {1 end-1} {
    if {[[lindex $order $end] getName] in $inner_only} {
      set swap [lindex $order $inward]
      lset order $inward [lindex $order $end]
      lset order $end $swap
    }
  }

  # scan_in, SI through QN, scan_out
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [output_net $inst QN]
  }
  connect_scan_out "scan_out\[$chain\]" $previous $chain $scan_enable [lindex $order end]
  lappend lengths [llength $order]
}
puts "scan: $chain_count chains of [join $lengths {, }] flops"
