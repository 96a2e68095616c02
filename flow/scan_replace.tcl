set db [ord::get_db]
set block [ord::get_db_block]

# plain flops give way to their scan twins; SI and SE stay open until stitching
set swapped 0
foreach inst [$block getInsts] {
  set twin_name [scan_twin [[$inst getMaster] getName]]
  if {$twin_name eq ""} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: no $twin_name in the libraries"
  }

  set name [$inst getName]
  set region [$inst getRegion]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}

# anything else that holds state, but for clock gates and banks, would be left out of the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDFH|ICG)} [$master getName]]} {
    continue
  }
  if {[$master isSequential]} {
    error "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}

global_connect
puts "scan: $swapped flops replaced by scan flops"
