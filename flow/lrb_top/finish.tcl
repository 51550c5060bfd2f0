source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/lrb_top/report.tcl
read_db $::env(SOURCE)
set final [file dirname $::env(RESULT)]

# FILL
# Plain fillers only: decaps dropped in after routing can break spacing to
# the wires beside them. Each Vt needs its own, to continue its implant.
set fillers {}
foreach vt $kit_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# RAM SUPPLY VIAS
# As in the partition, though the top's RAM pins have not needed it so far.
source $::env(FLOW_DIR)/common/via_pads.tcl
trim_m4_via_pads

# FINAL DATABASE
write_db $::env(RESULT)
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $final/final.def
write_verilog -remove_cells $fillers $final/final.v

# GDS
# The technology file takes its LEF paths relative to the DEF's folder. Read
# from anywhere else, KLayout drops the vias with only a warning.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $kit_vts {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x64} {
  lappend lefs $platform_dir/lef/$master.lef
}
lappend lefs $::env(CHANNEL_ABSTRACT)
set entries ""
foreach lef $lefs {
  set relative [exec realpath --relative-to=$final $lef]
  append entries "<lef-files>$relative</lef-files>"
}
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology
set channel [open $final/final.lyt w]
puts -nonewline $channel $technology
close $channel

# The kit's RAMs have no layout, so their cells stay empty in the stream.
# The partition's own stream brings its cell.
set gds_files [lmap vt $kit_vts { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
if {![file exists $::env(CHANNEL_GDS)]} {
  error "partition stream $::env(CHANNEL_GDS) is missing"
}
lappend gds_files $::env(CHANNEL_GDS)
exec klayout -zz \
  -rd design_name=lrb_top \
  -rd in_def=$final/final.def \
  -rd in_files=$gds_files \
  -rd seal_file= \
  -rd out_file=$final/final.gds \
  -rd tech_file=$final/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PARASITICS
# The kit has one extraction rule set, so this file serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/final.spef

# FINAL TIMING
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
foreach corner {slow fast} {
  read_spef -corner $corner $final/final.spef
}
report_top_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators
