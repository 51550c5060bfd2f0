source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/place.tcl
read_db $::env(SOURCE)

# Without the partition's timing view its pins are loads of no capacitance,
# and buffer_ports then leaves the partitions' inputs unbuffered.
set macro_libs [lmap master {fakeregfile_128x64 fakeram_256x64} {
  string cat $kit_lib_dir/$master.lib
}]
lappend macro_libs $::env(CHANNEL_LIB)
read_kit_liberty {slow} $macro_libs
read_sdc $::env(SDC)
# The functional mode holds scan_en low, which would hide its fanout tree from
# repair. The flow leaves it free, so the tree is built and shift paths are
# repaired too.
unset_case_analysis [get_ports scan_en]
apply_dont_use $::env(DONT_USE)
set_kit_parasitics M7

# PORT BUFFERS
# The resizer's own pick is a hold delay cell; the ports get the SDC's
# driver strength instead.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60
estimate_parasitics -placement
report_worst_slack -max
report_tns

# REPAIR
# The partitions' timing views put no slew limit on their pins, so a long
# net into a partition is never repaired for slew: one scan input crossed
# 245 um of the strip on one buffer and reached its pin at 830 ps. Nets are
# split at 100 um instead.
repair_ties
estimate_parasitics -placement
repair_design -max_wire_length 100
repair_timing -setup -repair_tns 100
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS
set paths [file rootname $::env(RESULT)]_paths.rpt
report_checks -path_delay max -format end -group_path_count 20 > $paths
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 2 >> $paths

write_db $::env(RESULT)
