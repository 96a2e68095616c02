source [file join [file dirname [info script]] layout_procs.tcl]

read_db $::env(LAYOUT_DIR)/1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 to M7, and the M8 and M9 mesh
# The M9 straps are the block's supply pins over their whole length, because the chip's
# mesh lands on them anywhere. Pins only at the die edges fed the core along thin M9.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 5.4 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# the kit's rules want V6 cuts 45 nm apart and V8 cuts 57 nm apart, more than the
# generated via arrays leave
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.12

# banks: M5 straps across their M4 supply rails, and M6 and M7 at twice the core's
# density above them, since each bank draws its current through a 17 um wide patch
define_pdn_grid -name banks -macro -cells $::env(SRAM_MASTER) -grid_over_pg_pins -halo {0 0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -pitch 4.0 -offset 1.36
set bank_pitch $::env(BANK_STRAP_PITCH)
add_pdn_stripe -grid banks -layer M6 -width 0.288 -pitch $bank_pitch -offset [expr {$bank_pitch / 2}]
add_pdn_stripe -grid banks -layer M7 -width 0.544 -pitch $bank_pitch -offset [expr {$bank_pitch / 2}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid banks -layers {M7 M8}

pdngen

# every supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(LAYOUT_DIR)/2_pdn.odb
