set top $::env(READBACK_TOP)
set blocked $::env(READBACK_BLOCKED_LAYERS)
set pin_layers $::env(READBACK_PIN_LAYERS)
set failures 0

proc judge {passed item detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
  if {!$passed} {
    incr ::failures
  }
}

# the abstract and one timing view, linked as the chip would instantiate them
read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)
read_liberty $::env(READBACK_LIB)
read_verilog $::env(READBACK_WRAPPER)
link_design ${top}_wrapper

set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "readback: the abstract has no macro $top"
}

# pin order file: edge order pin direction layer x y width height
set channel [open $::env(READBACK_PINS)]
set expected {}
set straps {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^# die (\S+) (\S+)$} $line -> die_width die_height]} {
    continue
  }
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge order name direction layer x y width height
  set box [list $layer [expr {round(($x - $width / 2) * $scale)}] [expr {round(($y - $height / 2) * $scale)}] \
    [expr {round(($x + $width / 2) * $scale)}] [expr {round(($y + $height / 2) * $scale)}]]
  if {$edge eq "span"} {
    dict lappend straps $name $box
  } else {
    dict set expected $name [list $edge $direction $box]
  }
}
close $channel
if {![info exists die_width] || ![dict size $expected] || ![dict size $straps]} {
  error "readback: $::env(READBACK_PINS) has no die size, signal pins or supply straps"
}

# size
set width [expr {round($die_width * $scale)}]
set height [expr {round($die_height * $scale)}]
judge [expr {[$master isBlock] && [$master getWidth] == $width && [$master getHeight] == $height}] size \
  "[expr {[$master isBlock] ? "block" : "not a block"}], [expr {[$master getWidth] / double($scale)}] by [expr {[$master getHeight] / double($scale)}] um, die $die_width by $die_height um"

# each signal pin on its layer and edge, where the pin order file has it
set misplaced {}
set unknown {}
set layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $expected $name]} {
    lappend unknown $name
    continue
  }
  lassign [dict get $expected $name] edge direction box
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  dict incr layers [lindex $boxes 0 0]
  if {$boxes ne [list $box] || [string tolower [$mterm getIoType]] ne $direction} {
    lappend misplaced "$name ([string tolower [$mterm getIoType]] $boxes, expected $direction $box)"
  }
  dict unset expected $name
}
judge [expr {![llength $misplaced] && ![llength $unknown] && ![dict size $expected]}] signal_pins \
  "[llength $misplaced] off their place, [llength $unknown] not in the pin order file, [dict size $expected] missing[expr {\
  [llength $misplaced] + [llength $unknown] + [dict size $expected] ? ", first [lrange [concat $misplaced $unknown [dict keys $expected]] 0 2]" : ""}]"
judge [expr {[lsort [dict keys $layers]] eq [lsort $pin_layers]}] pin_layers "[dict get $layers]"

# supply pins: the straps across the die, and nothing outside them
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set spans {}
  set stray 0
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if {$y1 == 0 && $y2 == $height} {
      lappend spans $box
    }
  }
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set inside 0
    foreach span $spans {
      lassign $span span_layer sx1 sy1 sx2 sy2
      if {$layer eq $span_layer && $sx1 <= $x1 && $x2 <= $sx2} {
        set inside 1
      }
    }
    if {!$inside} {
      incr stray
    }
  }
  set wanted [expr {[dict exists $straps $name] ? [dict get $straps $name] : {}}]
  judge [expr {[lsort $spans] eq [lsort $wanted] && !$stray && [llength $spans]}] supply_$name \
    "[llength $spans] straps across the die on [lsort -unique [lmap span $spans {lindex $span 0}]],\
    [llength $wanted] in the pin order file, $stray shapes outside them"
  dict unset straps $name
}
judge [expr {![dict size $straps]}] supply_pins \
  "supply nets of the pin order file missing from the abstract: [expr {[dict size $straps] ? [dict keys $straps] : "none"}]"

# obstructions over the whole die on the blocked layers, and nowhere else
set covered {}
set others {}
foreach shape [$master getObstructions] {
  set layer [[$shape getTechLayer] getName]
  if {$layer ni $blocked} {
    lappend others $layer
  } elseif {[$shape xMin] <= 0 && [$shape yMin] <= 0 && [$shape xMax] >= $width && [$shape yMax] >= $height} {
    lappend covered $layer
  }
}
set uncovered [lmap layer $blocked { if {$layer in $covered} { continue } else { set layer } }]
judge [expr {![llength $uncovered] && ![llength $others]}] obstructions \
  "[llength $covered] layers blocked over the die, not blocked: [expr {[llength $uncovered] ? $uncovered : "none"}],\
  blocked outside [join $blocked " "]: [expr {[llength $others] ? [lsort -unique $others] : "none"}]"

# the timing view's pins against the abstract's
set instance [[ord::get_db_block] findInst u_$top]
set mismatched {}
set lib_pins 0
foreach pin [get_pins u_$top/*] {
  set name [get_property $pin lib_pin_name]
  set mterm [$master findMTerm $name]
  incr lib_pins
  if {$mterm eq "NULL" || [string tolower [$mterm getIoType]] ne [get_property $pin direction]} {
    lappend mismatched $name
  }
}
set signal_mterms [llength [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} { continue } else { set mterm } }]]
judge [expr {$instance ne "NULL" && [$instance getMaster] eq $master && ![llength $mismatched] && $lib_pins == $signal_mterms}] \
  liberty_pins "[file tail $::env(READBACK_LIB)]: $lib_pins pins, $signal_mterms signal pins in the abstract,\
  [llength $mismatched] differ[expr {[llength $mismatched] ? ", first [lrange $mismatched 0 2]" : ""}]"

puts "readback layout: $failures failed"
puts "readback: done"
