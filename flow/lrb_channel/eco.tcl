source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/lrb_channel/report.tcl
read_db $::env(SOURCE)

set macro_libs [lmap master {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
  string cat $kit_lib_dir/$master.lib
}]
read_kit_liberty {slow fast} $macro_libs
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
apply_dont_use $::env(DONT_USE)
set_kit_parasitics M6
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set block [ord::get_db_block]
set reports [file dirname $::env(RESULT)]
report_stage routed

# CELLS AS ROUTED
# Master and place of every instance, to find the nets that the repairs
# touch.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# SETUP AND HOLD REPAIR
# Extracted wires left the worst paths a few tens of ps short of the global
# route's estimate. Only the cells on those paths change; hold keeps its
# margin.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 5

# Cells the repairs left alone are locked while the new and resized ones
# are legalized, so that the rest of the routing stands.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are taken up, and the
# global router gives them fresh guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO nets rerouted: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
global_connect

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -or_seed 7 \
  -verbose 1
check_antennas -report_file $reports/antenna_eco.rpt
design_is_routed -verbose
write_db $::env(RESULT)

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco.spef
}
report_stage eco
