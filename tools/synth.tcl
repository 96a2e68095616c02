lassign $argv manifest out threads top sdc
set sources [lrange $argv 5 end]
source $manifest
file mkdir $out
set_thread_count $threads

# libraries at the slow corner, rvt ahead of lvt and the sram last
read_liberty {*}$platform(libs_ss)
read_liberty {*}$platform(macro_libs)
read_lef {*}$platform(tech_lef) {*}$platform(cell_lefs) {*}$platform(macro_lefs)

# flops only where a scan twin exists (DFFHQNx1 to x3 and SDFHx1 to x3) and
# only in rvt, which holds their leakage down; no latches, no inferred clock
# gates, and the platform's congestion list
set_dont_use {DFFHQNx*_ASAP7_75t_L DFFHQx4_* DFFASRHQNx1_* DFFLQ* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers pair one to one with the rtl, for the sign-off and equivalence checks
set_design_rules -same_polarity -no_loops -needed_arms
set_register_policy keep
set_keep_registers

# paths between registers get 5% beyond the sign-off derate, as room for what
# placement and routing lose
set_layout_estimate -figures {derate 0.05}

# units stay apart in the counts, and logic is still optimized across them
set_keep_hierarchy -all -across

read_rtl -top $top -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# sign-off counts port budgets from the mean clock arrival at the registers;
# a given latency makes synthesis count them from the register edge as well,
# in place of its estimate of the tree
set_clock_latency 0 [all_clocks]

# clock gates instantiated in the rtl stay, also where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort high -stages $out/stages

# no flop without a scan twin and no latch
set unscannable [get_cells -filter "ref_name =~ DFFHQx4* || ref_name =~ DFFLQ* || ref_name =~ DHL* || ref_name =~ DLL* || ref_name =~ DFFASR*"]
if {[llength $unscannable]} {
    error "cells without a scan twin: [lrange [lmap cell $unscannable { get_full_name $cell }] 0 9]"
}

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv

# summary figures
set cells [get_cells *]
set flops [get_cells -filter "ref_name =~ DFFHQN*"]
set clock_gates [get_cells -filter "ref_name =~ ICG*"]
set rvt [get_cells -filter "ref_name =~ *_ASAP7_75t_R"]
set lvt [get_cells -filter "ref_name =~ *_ASAP7_75t_L"]
set macros [get_cells -filter "is_macro == true"]
set standard [expr {[llength $rvt] + [llength $lvt]}]
set summary [open $out/summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "standard_cells $standard"
puts $summary "macros [llength $macros]"
puts $summary "flops [llength $flops]"
puts $summary "clock_gates [llength $clock_gates]"
puts $summary "rvt_cells [llength $rvt]"
puts $summary "lvt_cells [llength $lvt]"
puts $summary [format "rvt_share_pct %.1f" [expr {$standard ? 100.0 * [llength $rvt] / $standard : 0}]]
set area 0.0
foreach cell $cells { set area [expr {$area + [get_property $cell area]}] }
puts $summary [format "area_um2 %.1f" $area]

# slack by the layout estimate, and by ideal clocks with fan-out wires
set estimated {}
set report [open $out/estimate.txt]
foreach line [split [read $report] "\n"] {
    if {[regexp {^Path .*, slack (-?[0-9.]+)$} $line -> slack]} { lappend estimated $slack }
}
close $report
puts $summary [format "estimated_slack_ps %.1f" [lindex [lsort -real $estimated] 0]]
puts $summary [format "ideal_clock_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "ideal_clock_tns_ps %.1f" [total_negative_slack -max]]
close $summary

# cells by unit, from the instance path in the flat netlist
foreach cell $cells {
    set unit [lindex [split [get_full_name $cell] "./"] 0]
    if {[llength [split [get_full_name $cell] "./"]] == 1} { set unit top }
    regsub {\[\d+\]$} $unit {} unit
    set ref [get_property $cell ref_name]
    dict incr unit_cells $unit
    dict incr unit_flops $unit [string match DFFHQN* $ref]
    dict incr unit_gates $unit [string match ICG* $ref]
    dict incr unit_lvt $unit [string match *_ASAP7_75t_L $ref]
}
set units [open $out/units.txt w]
puts $units [format "%-16s %8s %8s %8s %8s" unit cells flops gates lvt]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $units [format "%-16s %8d %8d %8d %8d" $unit [dict get $unit_cells $unit] [dict get $unit_flops $unit] \
        [dict get $unit_gates $unit] [dict get $unit_lvt $unit]]
}
close $units
