proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc cell_record {} {
  lmap inst [[ord::get_db_block] getInsts] {
    list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
  }
}

# the mapping's edits, as connections only
proc metal_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "metal eco: net $name stands already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc metal_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "metal eco: no pin $inst_name/$pin_name or net $net_name"
  }

  # spare cells and their tie nets are kept from repair by dont_touch, which
  # also refuses an edit
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    set old_held [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}

