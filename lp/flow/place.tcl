set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir layout_procs.tcl]

load_stage $::env(LAYOUT_DIR)/2_pdn.odb
source [file join $flow_dir scan_replace.tcl]

# Spare cells for metal-only fixes, in clusters that stand on a grid over the
# standard-cell area, fixed before the first placement so that the placer
# works around them. The spare flops join the chains at stitching, since they
# are scan flops like the rest.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set reach [dbu $::env(SPARE_REACH)]

# the standard-cell area: the rows, which the floorplan cut around the banks and their halos
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments([expr {([$box yMin] - [$core yMin]) / $row_height}]) [list [$box xMin] [$box xMax]]
}

proc kept_out {x y} {
  set index [expr {($y - [$::core yMin]) / $::row_height}]
  if {![info exists ::segments($index)]} {
    return 1
  }
  foreach segment $::segments($index) {
    lassign $segment lx ux
    if {$x >= $lx && $x <= $ux} {
      return 0
    }
  }
  return 1
}

# points of the standard-cell area, every SPARE_SAMPLE um
set step [dbu $::env(SPARE_SAMPLE)]
set samples {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    if {![kept_out $x $y]} {
      lappend samples [list $x $y]
    }
  }
}

proc nearest_sample {x y} {
  set best {}
  set best_distance inf
  foreach sample $::samples {
    lassign $sample sample_x sample_y
    set distance [expr {hypot($sample_x - $x, $sample_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $sample
    }
  }
  return $best
}

# A square grid whose pitch puts each point of a cell within reach of a
# corner, less a margin for the shift onto a free span of a row; a point on a
# bank moves to the nearest point of the standard-cell area.
set pitch [expr {([microns $reach] - $::env(SPARE_MARGIN)) * sqrt(2.0)}]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set columns [expr {int(ceil($core_width / $pitch))}]
set grid_rows [expr {int(ceil($core_height / $pitch))}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * ([$core xMax] - [$core xMin]) / double($columns))}]
    set y [expr {[$core yMin] + round(($row + 0.5) * ([$core yMax] - [$core yMin]) / double($grid_rows))}]
    if {[kept_out $x $y]} {
      lassign [nearest_sample $x $y] x y
    }
    lappend points [list $x $y]
  }
}

# the cells of one cluster, side by side in one row
set kinds {}
set width 0
foreach {kind master_name} $::env(SPARE_CELLS) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no cell $master_name"
  }
  lappend kinds $kind $master
  incr width [$master getWidth]
}

# occupied spans of each row, by its bottom edge: taps and clusters already placed
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc span_free {lx ly ux} {
  if {![dict exists $::taken $ly]} {
    return 1
  }
  foreach span [dict get $::taken $ly] {
    lassign $span span_lx span_ux
    if {$lx < $span_ux && $ux > $span_lx} {
      return 0
    }
  }
  return 1
}

# the free span nearest the point: row segments by their distance from it,
# and in each a shift of at most SPARE_SHIFT um from the nearest start
proc free_span {x y width} {
  set ranked {}
  foreach entry $::rows {
    lassign $entry row ly uy lx ux
    if {$ux - $lx < $width} {
      continue
    }
    set start [expr {max($lx, min($ux - $width, $x - $width / 2))}]
    set distance [expr {hypot($start + $width / 2 - $x, ($ly + $uy) / 2 - $y)}]
    lappend ranked [list $distance $row $start $ly $lx $ux]
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 40] {
    lassign $entry distance row start ly lx ux
    set site [[$row getSite] getWidth]
    set start [expr {$lx + (($start - $lx) / $site) * $site}]
    set shifts [expr {[dbu $::env(SPARE_SHIFT)] / $site}]
    for {set shift 0} {$shift <= $shifts} {incr shift} {
      foreach candidate [list [expr {$start + $shift * $site}] [expr {$start - $shift * $site}]] {
        if {$candidate >= $lx && $candidate + $width <= $ux && [span_free $candidate $ly [expr {$candidate + $width}]]} {
          return [list $row $candidate $ly]
        }
      }
    }
  }
  error "spare: no free span near [microns $x] [microns $y]"
}

# the farthest point of the area from every cluster placed, and its distance
proc farthest_sample {} {
  set worst {}
  set worst_distance -1
  foreach sample $::samples {
    lassign $sample x y
    set nearest inf
    foreach centre $::centres {
      lassign $centre centre_x centre_y
      set nearest [expr {min($nearest, hypot($centre_x - $x, $centre_y - $y))}]
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst $sample
    }
  }
  list $worst $worst_distance
}

set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set clock_root [driven_net [clock_mux $clock_port]]
# A cluster for each grid point, then more where a point of the area is
# still out of reach of the clusters as placed.
proc place_cluster {x y} {
  global block kinds width clock_root spare_cells cluster taken centres
  lassign [free_span $x $y $width] row left bottom
  set high [odb::dbNet_create $block "spare_${cluster}_high"]
  set low [odb::dbNet_create $block "spare_${cluster}_low"]
  set cursor $left
  foreach {kind master} $kinds {
    set inst [odb::dbInst_create $block $master "spare_${cluster}_$kind"]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
    lappend spare_cells $inst
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      # tie outputs, the flop's clock; scan pins stay for the stitching
      if {$kind eq "tiehi" && [$iterm isOutputSignal]} {
        $iterm connect $high
      } elseif {$kind eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock_root
      } elseif {$kind eq "flop" && $pin in {SE SI}} {
        continue
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {$kind in $::env(SPARE_TIED_HIGH) ? $high : $low}]
      }
    }
  }
  set top [expr {$bottom + [[$row getSite] getHeight]}]
  dict lappend taken $bottom [list $left $cursor]
  lappend centres [list [expr {($left + $cursor) / 2}] [expr {($bottom + $top) / 2}]]
  incr cluster
}

set spare_cells {}
set cluster 0
set centres {}
foreach point $points {
  place_cluster {*}$point
}
set limit [expr {$reach - [dbu $::env(SPARE_MARGIN)]}]
while 1 {
  lassign [farthest_sample] worst worst_distance
  if {$worst_distance <= $limit} {
    break
  }
  place_cluster {*}$worst
}
puts [format "spare: %d clusters, %d on a %dx%d grid of %.1f um, farthest point of the area %.1f um from one" \
  $cluster [llength $points] $columns $grid_rows $pitch [microns $worst_distance]]
global_connect
set_dont_touch [get_cells [lmap inst $spare_cells { if {[string match *_flop [$inst getName]]} { continue } else { $inst getName } }]]
set_dont_touch [get_nets spare_*]
puts "spare: [llength $spare_cells] cells in $cluster clusters"

# first timing-driven placement at the real clock gives the flops their places
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source [file join $flow_dir scan_stitch.tcl]

# again from there, with the chains in
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# slew, load and fanout; scan_en is under case analysis in function and would
# otherwise keep every scan flop on one unbuffered net
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

# the channel regions only steer placement; they go now so that the clock tree
# and the hold buffers of the banks may use the channels as well
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# every supply pin on its net, new buffers included
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName] has [[$iterm getMTerm] getName] unconnected"
    }
  }
}

# timing at the slow corner on estimated wires, with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew input_pins} -digits 1 \
  > $::env(LAYOUT_DIR)/3_place_paths.rpt
report_design_area

write_db $::env(LAYOUT_DIR)/3_place.odb
write_def $::env(LAYOUT_DIR)/3_place.def
write_verilog $::env(LAYOUT_DIR)/3_place.v
