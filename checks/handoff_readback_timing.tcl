set role $::env(READBACK_ROLE)

foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_LINK)

# the hand-off constraints on the netlist and its parasitics, as the chip's
# timer would read them; the loads come before the parasitics
if {$role eq "constraints"} {
  puts "readback: constraints"
  read_sdc $::env(READBACK_SDC)
  puts "readback: parasitics"
  read_spef $::env(READBACK_SPEF)
  puts "readback: annotation"
  report_parasitic_annotation
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
    puts "unannotated $name loads [llength $loads]"
  }
  puts "readback: check_setup"
  check_setup -verbose
  puts "readback: slack"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  puts "readback: done"
  exit
}

# A zero budget on each port against the clock at the pin, the same in the
# block and around its timing view, so that the slack reads the arc, for a
# rising and a falling edge at the port.
read_sdc $::env(READBACK_SDC)
if {$role eq "block"} {
  read_spef $::env(READBACK_SPEF)
}
set channel [open $::env(READBACK_PORTS)]
set ports [split [string trim [read $channel]] "\n"]
close $channel
puts "readback: arcs"
foreach line $ports {
  lassign $line direction port
  set object [get_ports $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set slack [get_property $object slack_${side}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        puts "arc $port $edge $side none"
      } else {
        puts "arc $port $edge $side $slack"
      }
    }
  }
}
puts "readback: done"
