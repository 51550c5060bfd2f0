source $::env(FLOW_DIR)/common/grid_feed.tcl
read_db $::env(SOURCE)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the partition's supply pins; the top crosses them with
# its own M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.02
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.50
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# Kit macros carry their supplies as M4 bars. With only the core's M5 straps
# landing on them, static drop at the RAMs (signoff's power, about 6.9 mW on
# each 64x64 register file) reached 0.56% against the partition's 0.4%, in
# the narrow straps and their two-cut vias to M6. Over each macro the M5
# straps are widened to 0.408 um at the core pitch, with more cuts to M4 and
# M6, which brought it to 0.36%. Signals cross the RAM columns upright on
# M5, so the straps keep the core pitch: at half of it, global routing
# overflowed over the spine.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.408 -spacing 0.24 -pitch 2.16 -offset 0.1
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Rows with a rail that no via stack reaches within two strap pitches.
block_unfed_rows 4.32

write_db $::env(RESULT)
