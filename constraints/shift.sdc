# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
source [file join [file dirname [info script]] derates.sdc]

# test_mode is tied high on the tester, so the clock mux passes scan_clk and
# rst_n bypasses its synchronizer; scan_en stays free to time shift and capture
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every data port against the scan clock
set timed_inputs [get_ports {row_data[*] row_start[*] row_end[*] row_valid[*] row_class[*] row_req[*]
    eg_ready slice_id[*] rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
