source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/lrb_top/report.tcl
read_db $::env(SOURCE)

set macro_libs [lmap master {fakeregfile_128x64 fakeram_256x64} {
  string cat $kit_lib_dir/$master.lib
}]
read_kit_liberty {slow fast} $macro_libs
set partition_views {}
foreach corner {slow fast} {
  set view $::env(CHANNEL_VIEWS)/lrb_channel_$corner.lib
  read_liberty -corner $corner $view
  dict set partition_views $corner [partition_tree_paths $view]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
apply_dont_use $::env(DONT_USE)
set_kit_parasitics M7
set reports [file dirname $::env(RESULT)]

if {$::env(STEP) eq "global"} {
  # GLOBAL ROUTE
  # Signals on M2 to M7 and the clock on M4 to M7. The partitions' abstracts
  # block M1 to M6 over their whole area, so only M7 crosses them.
  set_global_routing_layer_adjustment M2-M3 0.25
  # As in the partition, clock nets take M4 to M7 only, and with 0.25 held
  # back there they were detoured round the RAMs. On the 150.93 um partition
  # even 0.10 sent the partition trunk's root net up to the die's top edge,
  # so nothing is held back on the clock layers.
  set_global_routing_layer_adjustment M4-M7 0.0
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_top_stage global

  # REPAIR ON GLOBAL ROUTES
  # As at placement, long nets are split, and slew keeps a margin against
  # the routed wires, as in the partition.
  repair_design -max_wire_length 100 -slew_margin 25
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt
  estimate_parasitics -global_routing
  # The partition lost 37 ps on its worst path from these estimates to
  # extracted wires, so setup keeps a margin, and hold cells may not eat
  # into it.
  repair_timing -setup -setup_margin 30 -repair_tns 100
  repair_timing -hold -hold_margin 10 -setup_margin 30 -max_buffer_percent 40
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
  report_top_stage repair
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  # ANTENNAS
  # The kit's LEF has no antenna rules, so this is expected to find nothing.
  if {[check_antennas -report_file $reports/antenna_global.rpt] > 0} {
    repair_antennas -iterations 5
    check_placement -verbose
    check_antennas -report_file $reports/antenna_repaired.rpt
  }

  write_db $::env(RESULT)
  exit
}

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/maze.log \
  -or_seed 7 \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $reports/antenna_detailed.rpt
design_is_routed -verbose
write_db $::env(RESULT)

# TIMING ON EXTRACTED WIRES
# The database is written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/route.spef
}
report_top_stage route
