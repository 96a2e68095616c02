lassign $argv manifest netlist threads top
set sources [lrange $argv 4 end]
source $manifest
set_thread_count $threads

read_liberty {*}$platform(libs_ss)
read_liberty {*}$platform(macro_libs)

# every register stays, under its rtl name, so that the two releases pair by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $top -ignore_assertions {*}$sources

# generic gates, stopped before mapping to library cells (the name picks the form)
synthesize -stop_after blast -dump blast=$netlist
