source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/lrb_top/report.tcl
read_db $::env(SOURCE)

# HOLD AFTER THE CLOCK-PIN SLEW STAGE
# The slew stage (eco_slew.tcl) moves a leaf clock buffer to its flops, so
# their clock comes earlier, and hands far flops to a sibling leaf. On the
# fourth top route with the ECO of commit 8487e29 it left one scan path
# from the moved leaf's flops short of hold at FF by 0.2 ps by sign-off
# (u_error_log.gen_fifo[2].u_fifo.gen_entry[0].value[3] QN to
# gen_entry[3].value[3] SI; runs/top_route_6.rst). Here, on the slew
# stage's own extraction with SS and FF loaded, each endpoint with less
# than 0 ps of hold at FF, but for the port paths below, gets a hold cell
# on its own net, beside its pin, sized from HB1xp67 up: the first size
# that brings hold at FF to 5 ps while setup keeps setup_target is kept,
# else the size with the most margin on both sides.
# The cells are legalized with every other cell locked, their nets and the
# signal nets of their row neighbours are routed again (the ECO stage's
# guard against DRT-1231), and the stage reads timing on its own
# extraction. With no endpoint short, the database is written unchanged.
set setup_target 20.0
set hold_target 5.0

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
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set block [ord::get_db_block]
set reports [file dirname $::env(RESULT)]
report_top_stage eco_slew

# The endpoints are read before any change: a path end is gone once the
# netlist changes. A path from a top input port to a partition's input pin
# is left to sign-off: the slew stage moves neither its launch (the port's
# budget) nor its capture clock (the partition's clock pin, on the trunk),
# and this session reads such paths about 9 ps worse than sign-off (on
# the slew stage's database of runs/top_route_6.rst: -4.1 ps on
# ctl_pc0_cpl_ready into u_channel2, where a partial signoff run read no
# hold miss but the scan path's -0.2, which this session reads alike).
set short_pins {}
foreach end [find_timing_paths -path_delay min -group_path_count 100 \
  -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_property $end endpoint]
  set start [get_property $end startpoint]
  set slack [get_property $end slack]
  if {[$start is_top_level_port] && ![$pin is_top_level_port]
      && [get_property [get_cells -of_objects $pin] ref_name] eq "lrb_channel"} {
    puts [format "SLEW HOLD left to sign-off: %s from port %s, %.1f ps at FF here" \
      [get_full_name $pin] [get_full_name $start] $slack]
    continue
  }
  lappend short_pins $pin
}
puts "SLEW HOLD endpoints to mend: [llength $short_pins]"
if {[llength $short_pins] == 0} {
  write_db $::env(RESULT)
  exit
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# HOLD CELLS BESIDE THE SHORT ENDPOINTS
set added 0
set mended {}
foreach pin $short_pins {
  set pin_name [get_full_name $pin]
  if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
    error "SLEW HOLD $pin_name: short of hold, and not a cell's data pin"
  }
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [$pin port_name]]
  if {$iterm eq "NULL"} {
    error "SLEW HOLD $pin_name: no such pin in the database"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "SLEW HOLD $pin_name: the pin has no shape"
  }
  set hold_before [get_property $pin slack_min]
  set setup_before [get_property $pin slack_max]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
    -buffer_name slew_hold_$added -net_name slew_hold_net_$added \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr added
  # insert_buffer numbers the names that it is given: the new cell is read
  # back as the pin's driver.
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set name [get_full_name [get_cells -of_objects $driver]]
  if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "HB1xp67_ASAP7_75t_R"} {
    error "SLEW HOLD $pin_name: the inserted hold cell is not its driver"
  }
  set best_master ""
  set best_score ""
  set tried {}
  foreach size {1 2 3 4} {
    set master HB${size}xp67_ASAP7_75t_R
    replace_cell $name $master
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    lappend tried [format "%s %.1f/%.1f" $master $setup $hold]
    set score [expr {min($setup - $setup_target, $hold - $hold_target)}]
    if {$best_score eq "" || $score > $best_score} {
      set best_score $score
      set best_master $master
    }
    if {$hold >= $hold_target && $setup >= $setup_target} {
      break
    }
  }
  replace_cell $name $best_master
  lappend mended $pin
  puts [format "SLEW HOLD %s: hold %.1f ps, setup %.1f ps; %s on %s, setup %.1f ps, hold %.1f ps (setup/hold of each size: %s)" \
    $pin_name $hold_before $setup_before $best_master $name [get_property $pin slack_max] \
    [get_property $pin slack_min] [join $tried ", "]]
}
puts "SLEW HOLD cells added: $added"

# Cells left alone are locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new or moved cells, nets whose pins changed, and the signal nets
# of each new cell's row neighbours up to 1 um away are routed again; clock
# nets keep their wires.
set touched {}
set changed_rows {}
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
  set box [$inst getBBox]
  dict lappend changed_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
set reach [ord::microns_to_dbu 1.0]
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $changed_rows [$box yMin]]} {
    continue
  }
  foreach span [dict get $changed_rows [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMax] + $reach >= $x0 && [$box xMin] - $reach <= $x1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
            && ![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr neighbours
        }
      }
      break
    }
  }
}
puts "SLEW HOLD nets of neighbouring cells: $neighbours"
puts "SLEW HOLD nets rerouted: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_slew_hold.rpt
global_connect
detailed_route \
  -output_drc $reports/eco_slew_hold_drc.rpt \
  -or_seed 7 \
  -verbose 1
check_antennas -report_file $reports/antenna_eco_slew_hold.rpt
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "the stage left [llength $open_nets] nets unrouted: [lrange $open_nets 0 9]"
}
design_is_routed -verbose
write_db $::env(RESULT)

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/eco_slew_hold.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_slew_hold.spef
}
report_top_stage eco_slew_hold
foreach pin $mended {
  puts [format "SLEW HOLD after %s: setup %.1f ps, hold %.1f ps" [get_full_name $pin] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
