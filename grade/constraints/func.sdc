# core clock of the 1 GHz grade; its period (ps) comes from the mode's
# variables in sign-off and from the grade's settings in the flow, and no
# default is taken
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "CLK_PERIOD_PS is not set: the grade's period must be given"
}
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
source [file join [file dirname [info script]] .. .. constraints derates.sdc]

# test_mode and scan_en are tied low in function, so the clock mux passes clk
# and the reset synchronizer is in the path
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# row buses and grants
set row_inputs [get_ports {row_data[*] row_start[*] row_end[*] row_valid[*] row_class[*] row_req[*]}]
set_input_delay {*}$outside -max 765 $row_inputs
set_input_delay {*}$outside -min 0 $row_inputs
set_output_delay {*}$outside -max 765 [get_ports {row_gnt[*]}]
set_output_delay {*}$outside -min 0 [get_ports {row_gnt[*]}]

# egress stream
set egress_outputs [get_ports {eg_data[*] eg_valid eg_start eg_end eg_class}]
set_input_delay {*}$outside -max 470 [get_ports eg_ready]
set_input_delay {*}$outside -min 0 [get_ports eg_ready]
set_output_delay {*}$outside -max 530 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# strap, reset and scan ports
set other_inputs [get_ports {slice_id[*] rst_n scan_in[*]}]
set_input_delay {*}$outside -max 765 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 765 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rst_n is asynchronous to clk and reaches only the first stage of its
# synchronizer, so it has no hold check. Its bound counts from the input delay,
# which already holds the 765 ps budget and the mean clock arrival, and leaves
# one more period for the route to the synchronizer.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
