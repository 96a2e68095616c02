source [file join [file dirname [info script]] .. .. flow layout_procs.tcl]

read_physical_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]

# cell area, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Release 1.1's outline, which its LEF gives to the chip: the core's row count
# is a setting here, not the result of the starting utilization, because the
# clock gates and the spare cells change the cell area
set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin_x [snap_up $::env(CORE_MARGIN) $site_width]
set margin_y [snap_up $::env(CORE_MARGIN) $row_height]
set rows $::env(CORE_ROWS)
set die_height [expr {2 * $margin_y + $rows * $row_height}]
set die_width [expr {1.5 * $die_height}]
set sites [expr {int(floor(($die_width - 2 * $margin_x) / $site_width))}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $sites * $site_width}]
set core_uy [expr {$core_ly + $rows * $row_height}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

puts [format "floorplan: cells %.1f um2 (scan flops), macros %.1f um2, core %.2f x %.2f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site [$site getName]

# the M2 tracks of this kit follow the cells' pin grid, which the LEF pitch does not give
source $::env(MAKE_TRACKS)

# banks: facing pairs, MY on the left and R0 on the right of a shared channel
set banks [lsort -dictionary [lmap inst [instances_of_master $::env(SRAM_MASTER)] { $inst getName }]]
set bank_count [llength $banks]
set sram [$db findMaster $::env(SRAM_MASTER)]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set channel $::env(MACRO_CHANNEL)
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)

# the upper row takes the odd pair where there is one; at twelve banks each row
# holds three pairs
set upper_pairs [expr {($bank_count / 2 + 1) / 2}]
set lower_pairs [expr {$bank_count / 2 - $upper_pairs}]
if {$bank_count % 2 || $lower_pairs < 1 || $lower_pairs > $upper_pairs} {
  error "floorplan: $bank_count banks do not make two rows of facing pairs"
}

# pair offsets from the left edge of the block, on the site grid
set pair_offsets {}
set offset 0.0
for {set pair 0} {$pair < $upper_pairs} {incr pair} {
  set right_offset [snap_up [expr {$offset + $macro_width + $channel}] $site_width]
  lappend pair_offsets [list $offset $right_offset]

  # Back-to-back banks of neighbouring pairs keep their halos apart, since
  # their M4 supply pins and obstructions reach their outer edges.
  set offset [snap_up [expr {$right_offset + $macro_width + 2 * $halo_x}] $site_width]
}
set block_width [expr {[lindex $pair_offsets end 1] + $macro_width}]
set block_lx [snap_up [expr {$core_lx + ($core_width - $block_width) / 2}] $site_width $core_lx]

# A bank's pins lie on their layer's tracks only in some rows, and the router
# cannot reach a pin that is off them, so each row of banks is raised to the
# next such row.
foreach mterm [$sram getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_offset [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
lassign [[$block findTrackGrid [$pin_shape getTechLayer]] getGridPatternY 0] track_origin - track_step

proc onto_pin_tracks {y} {
  global pin_offset track_origin track_step row_height
  for {set rows 0} {$rows < 64} {incr rows} {
    set lifted [expr {$y + $rows * $row_height}]
    if {([dbu $lifted] + $pin_offset - $track_origin) % $track_step == 0} {
      return $lifted
    }
  }
  error "floorplan: no row puts the bank pins on their tracks"
}

set lower_y [onto_pin_tracks [snap_up [expr {$core_ly + $::env(EGRESS_BAND)}] $row_height $core_ly]]
set upper_y [onto_pin_tracks [snap_up [expr {$lower_y + $macro_height}] $row_height $core_ly]]
set upper_band [expr {$core_uy - $upper_y - $macro_height}]
if {$upper_band < $::env(EGRESS_BAND)} {
  error "floorplan: only [format %.1f $upper_band] um left above the banks"
}

# a lower row with fewer pairs takes the outer channels first and leaves the centre to egress
set outer_first {}
for {set left 0; set right [expr {$upper_pairs - 1}]} {$left <= $right} {incr left; incr right -1} {
  lappend outer_first $left
  if {$right != $left} {
    lappend outer_first $right
  }
}
set slots {}
for {set pair 0} {$pair < $upper_pairs} {incr pair} {
  lappend slots [list $pair $upper_y]
}
foreach pair [lsort -integer [lrange $outer_first 0 [expr {$lower_pairs - 1}]]] {
  lappend slots [list $pair $lower_y]
}

set index 0
foreach slot $slots {
  lassign $slot pair y
  lassign [lindex $pair_offsets $pair] left_offset right_offset
  set left_x [expr {$block_lx + $left_offset}]
  set right_x [expr {$block_lx + $right_offset}]
  set pair_banks [lrange $banks $index [expr {$index + 1}]]
  place_macro -macro_name [lindex $pair_banks 0] -location [list $left_x $y] -orientation MY -exact
  place_macro -macro_name [lindex $pair_banks 1] -location [list $right_x $y] -orientation R0 -exact

  # Both banks' write and read registers are held in the channel between them,
  # which also keeps other logic out of it during global placement. A density
  # cap would not serve: the legalizer treats it as a hard blockage.
  set region [odb::dbRegion_create $block "channel_[expr {$index / 2}]"]
  odb::dbBox_create $region [dbu [expr {$left_x + $macro_width + $halo_x}]] [dbu $y] \
    [dbu [expr {$right_x - $halo_x}]] [dbu [expr {$y + $macro_height}]]
  foreach name $pair_banks {
    foreach register [macro_registers [$block findInst $name]] {
      $region addInst $register
    }
  }
  puts "floorplan: [llength [$region getRegionInsts]] registers in the channel of $pair_banks"
  incr index 2
}

# halos keep cells off the pin edges and the row ends beside each bank
foreach name $banks {
  set inst [$block findInst $name]
  odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
  $inst setPlacementStatus FIRM
}

# pins: row buses on the top edge, row 0 at the left
proc pin_row {name} {
  if {[regexp {^row_data\[([0-9]+)\]$} $name -> bit]} {
    return [expr {$bit / 64}]
  }
  if {[regexp {^row_(start|end|valid|class|req|gnt)\[([0-9]+)\]$} $name -> kind row]} {
    return $row
  }
  error "floorplan: row port $name has no row"
}

proc pin_order {name} {
  set kinds {row_req row_gnt row_valid row_start row_end row_class row_data eg_data}
  regexp {^([a-z_]+)(\[([0-9]+)\])?$} $name -> base - bit
  set rank [lsearch $kinds $base]
  if {$rank < 0} {
    set rank [llength $kinds]
  }
  if {$bit eq ""} {
    set bit 0
  }
  expr {$rank * 10000 + $bit}
}

# even spread over a span of one edge, alternating the vertical pin layers
proc place_edge_pins {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "top" ? [microns [$die yMax]] : [microns [$die yMin]]}]
  set layers $::env(PIN_LAYERS)
  set pitch [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name [lsort -command {apply {{a b} {expr {[pin_order $a] - [pin_order $b]}}}} $names] {
    set x [expr {$from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set row_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match row_* $name]} {
    dict lappend row_pins [pin_row $name] $name
  }
}
set row_count [dict size $row_pins]
set top_pins [llength [concat {*}[dict values $row_pins]]]

# every pin needs a free track on each side on its own layer
set pin_pitch [expr {$core_width / $top_pins}]
set layer_count [llength $::env(PIN_LAYERS)]
foreach layer $::env(PIN_LAYERS) {
  set track_pitch [microns [[[$db getTech] findLayer $layer] getPitch]]
  if {$layer_count * $pin_pitch < 2 * $track_pitch} {
    error "floorplan: $top_pins top pins at [format %.3f $pin_pitch] um do not fit on $::env(PIN_LAYERS)"
  }
}
puts [format "floorplan: %d top pins in %d rows, %.3f um apart over %s" $top_pins $row_count $pin_pitch $::env(PIN_LAYERS)]

set group_width [expr {$core_width / $row_count}]
for {set row 0} {$row < $row_count} {incr row} {
  set from [expr {$core_lx + $row * $group_width}]
  place_edge_pins [dict get $row_pins $row] top $from [expr {$from + $group_width}]
}

# egress at the bottom centre, clock, reset, strap and test controls beside it
set centre [expr {$core_lx + $core_width / 2}]
set bottom_pitch [expr {max($pin_pitch, 0.288)}]
set egress_pins {}
set control_pins {}
set scan_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    row_* {}
    eg_* { lappend egress_pins $name }
    clk - rst_n - slice_id* - scan_clk - scan_en - test_mode { lappend control_pins $name }
    scan_in* - scan_out* { lappend scan_pins $name }
    default { error "floorplan: port $name has no edge" }
  }
}
set egress_lx [expr {$centre - [llength $egress_pins] * $bottom_pitch / 2}]
set egress_ux [expr {$centre + [llength $egress_pins] * $bottom_pitch / 2}]
place_edge_pins $egress_pins bottom $egress_lx $egress_ux
place_edge_pins [lsort -dictionary $control_pins] bottom \
  [expr {$egress_lx - [llength $control_pins] * $bottom_pitch - 1.0}] [expr {$egress_lx - 1.0}]

# scan ends under the strip of the core that each chain will take
foreach name $scan_pins {
  regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain
  set x [expr {$core_lx + ($chain + 0.5) * $core_width / $::env(SCAN_CHAINS)}]
  set x [expr {$direction eq "in" ? $x - 1.0 : $x + 1.0}]
  place_edge_pins [list $name] bottom [expr {$x - $bottom_pitch / 2}] [expr {$x + $bottom_pitch / 2}]
}

# well taps and row ends, with the rows cut around the banks
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
