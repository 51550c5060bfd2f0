source $::env(FLOW_DIR)/common/kit.tcl
read_db $::env(SOURCE)
set view $::env(VIEW)

# ABSTRACT
# For placing the block on the chip: pins, the M9 supply straps, and every
# routing layer blocked where it is used.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULT)
  exit
}

# TIMING VIEW
# One corner a session, with the partitions by their own view of that
# corner. As for the partition, the SDC is read without set_driving_cell.
set macro_libs [lmap master {fakeregfile_128x64 fakeram_256x64} {
  string cat $kit_lib_dir/$master.lib
}]
lappend macro_libs $::env(CHANNEL_VIEWS)/lrb_channel_$view.lib
read_kit_liberty [list $view] $macro_libs
read_spef $::env(SPEF)

set source [open $::env(SDC)]
set constraints [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set view_sdc [file rootname $::env(RESULT)].sdc
set target [open $view_sdc w]
puts -nonewline $target $constraints
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
unset_case_analysis [get_ports scan_en]
report_clock_latency
write_timing_model -library_name lrb_top_$view -cell_name lrb_top $::env(RESULT)
