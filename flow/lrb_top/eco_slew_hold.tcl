source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/lrb_top/eco_route.tcl
source $::env(FLOW_DIR)/lrb_top/report.tcl
read_db $::env(SOURCE)

# TARGETS
set setup_target 20.0
set hold_target 5.0
set slew_buffer BUFx4f_ASAP7_75t_R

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
set block [ord::get_db_block]
set reports [file dirname $::env(RESULT)]

# VIA RESISTANCE
# The kit's technology LEF gives the cut layers no resistance, while
# sign-off extracts with the via resistances of the kit's RC file. They are
# set for the closing extraction only, after the database is written. The
# choices below read the slew stage's extraction, because an extraction in
# this session ahead of the detailed route left that route with over a
# million violations.
set cut_ohms {}
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance (\S+)$} $line -> layer kilo_ohms]} {
    dict set cut_ohms $layer [expr {$kilo_ohms * 1000.0}]
  } elseif {[string match "*-via*" $line]} {
    error "unread via line in the kit's RC file: $line"
  }
}
close $rc_file
if {[dict size $cut_ohms] == 0} {
  error "no via resistance in the kit's RC file"
}
set cut_ohms_read {}
dict for {layer ohms} $cut_ohms {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "no cut layer $layer in the technology"
  }
  dict set cut_ohms_read $layer [$tech_layer getResistance]
}
proc set_cut_resistances {values} {
  dict for {layer ohms} $values {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
report_top_stage eco_slew

# PORT BUDGETS AS SIGN-OFF READS THEM
# The SDC counts port delays from the register nearest the mean clock
# arrival over the corners loaded. Sign-off loads one corner a session and
# so may pick another register, which moves its port paths by the
# difference of the two registers' clock arrivals. That shift is measured
# with the SDC helper's own arrival measure and applied to every path from
# or to a port.
proc reference_shift {clock corner side} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ours [array names ::clock_arrival::chosen $name,*]
  if {[llength $ours] != 1} {
    error "no single reference register for $name in this session: $ours"
  }
  set ours [set ::clock_arrival::chosen([lindex $ours 0])]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  set theirs [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  set times {}
  foreach pin [list $ours $theirs] {
    set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    set key [list $name $corner rise]
    if {![dict exists $edges $key]} {
      error "no $side arrival of $name at [get_full_name $pin] at $corner"
    }
    lappend times [sta::time_sta_ui [dict get $edges $key]]
  }
  set shift [expr {[lindex $times 1] - [lindex $times 0]}]
  puts [format "SLEW HOLD port reference of %s at %s (%s): %s here, %s by sign-off, %+.1f ps" \
    $name $corner $side [get_full_name $ours] [get_full_name $theirs] $shift]
  return $shift
}
set port_shift {}
foreach clock {clk ring_clk} {
  foreach corner {slow fast} {
    foreach side {min max} {
      dict set port_shift $clock $corner $side [reference_shift $clock $corner $side]
    }
  }
}
# Worst slack to a pin as sign-off reads it, hold at FF and setup at SS.
# An input's launch moves by the shift of the same side, and an output's
# capture by the shift of the other side.
proc signoff_slack {pin side} {
  set corner [expr {$side eq "min" ? "fast" : "slow"}]
  set end [find_timing_paths -to $pin -path_delay $side -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $end] != 1} {
    error "no $side path to [get_full_name $pin]"
  }
  return [end_signoff_slack $end $side]
}
proc end_signoff_slack {end side} {
  global port_shift
  set corner [expr {$side eq "min" ? "fast" : "slow"}]
  set other [expr {$side eq "min" ? "max" : "min"}]
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set pin [get_property $end endpoint]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  if {[$start is_top_level_port] && $launch ni {"" NULL}} {
    set shift [dict get $port_shift [get_full_name $launch] $corner $side]
    set slack [expr {$side eq "min" ? $slack + $shift : $slack - $shift}]
  }
  if {[$pin is_top_level_port] && $capture ni {"" NULL}} {
    set shift [dict get $port_shift [get_full_name $capture] $corner $other]
    set slack [expr {$side eq "min" ? $slack - $shift : $slack + $shift}]
  }
  return $slack
}
set shift_reach 0.0
dict for {clock corners} $port_shift {
  dict for {corner sides} $corners {
    dict for {side shift} $sides {
      set shift_reach [expr {max($shift_reach, abs($shift))}]
    }
  }
}

# ENDPOINTS SHORT OF HOLD
# The clock-pin slew stage moves leaf clock buffers to their flops, so
# their clock comes earlier and paths from them can fall short of hold.
# Every endpoint under the hold target is picked, not only those under zero,
# so that no unpicked path sets the margin at sign-off. The endpoints are
# read before any change, because a path end is gone once the netlist
# changes.
set short_pins {}
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max [expr {$hold_target + $shift_reach}]] {
  set pin [get_property $end endpoint]
  set slack [end_signoff_slack $end min]
  if {$slack < $hold_target} {
    puts [format "SLEW HOLD short: %s from %s, %.1f ps here, %.1f ps as sign-off reads it" \
      [get_full_name $pin] [get_full_name [get_property $end startpoint]] [get_property $end slack] $slack]
    lappend short_pins $pin
  }
}
puts "SLEW HOLD endpoints to mend: [llength $short_pins]"

# NETS OVER THE SLEW LIMIT AT SS
# No other stage after the ECO repairs slew.
set slew_nets {}
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin_name limit slew slack]} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [sta::is_clock [lindex $driver 0]]} {
      error "SLEW $pin_name: over its limit on a net without one cell driver, or on a clock net"
    }
    dict set slew_nets [get_full_name $net] [get_full_name $driver]
    puts "SLEW over the limit at SS: $pin_name $slew ps (at most $limit), net [get_full_name $net]"
  } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
    error "unread line in the slew report: $line"
  }
}
puts "SLEW nets to buffer: [dict size $slew_nets]"

# With nothing to mend, the database is written unchanged.
if {[llength $short_pins] == 0 && [dict size $slew_nets] == 0} {
  write_db $::env(RESULT)
  exit
}

# CELLS AND NETS BEFORE THE CHANGES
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
  set hold_before [signoff_slack $pin min]
  set setup_before [signoff_slack $pin max]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
    -buffer_name slew_hold_$added -net_name slew_hold_net_$added \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr added
  # insert_buffer adds a number to the name it is given, so the new cell is
  # read back as the pin's driver.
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
    set setup [signoff_slack $pin max]
    set hold [signoff_slack $pin min]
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
  if {$best_score < 0.0 && $hold_before >= 0.0} {
    # An endpoint that already meets hold keeps its setup. With no size that
    # keeps setup_target, the cell is taken out and the pin goes back to
    # its net.
    set new_net [get_nets -of_objects $pin]
    set old_net [get_nets -of_objects [get_pins $name/A]]
    disconnect_pin $new_net $pin
    disconnect_pin $new_net [get_pins $name/Y]
    disconnect_pin $old_net [get_pins $name/A]
    delete_instance [get_cells $name]
    delete_net $new_net
    connect_pin $old_net $pin
    incr added -1
    puts [format "SLEW HOLD %s: hold %.1f ps, setup %.1f ps; no hold cell size keeps %.0f ps of setup (setup/hold of each size: %s); now setup %.1f ps, hold %.1f ps" \
      $pin_name $hold_before $setup_before $setup_target [join $tried ", "] \
      [signoff_slack $pin max] [signoff_slack $pin min]]
    # Where the pin's driver is a buffer of that pin alone (a port's input
    # buffer), the buffer itself becomes the hold cell if a size meets both
    # targets, which costs far less setup than a hold cell beside the pin.
    # Each size is no wider than BUFx4, so the cell stays where it stands.
    set driver [get_pins -of_objects $old_net -filter "direction == output"]
    set loads [get_pins -of_objects $old_net -filter "direction == input"]
    if {[llength $driver] == 1 && [llength $loads] == 1
        && [regexp {^BUFx[0-9]+f?_ASAP7_75t_[RLS]+$} [get_property [get_cells -of_objects $driver] ref_name]]} {
      set driver_cell [get_full_name [get_cells -of_objects $driver]]
      set driver_master [get_property [get_cells -of_objects $driver] ref_name]
      set swapped ""
      set swaps {}
      foreach size {1 2 3 4} {
        set master HB${size}xp67_ASAP7_75t_R
        replace_cell $driver_cell $master
        set setup [signoff_slack $pin max]
        set hold [signoff_slack $pin min]
        lappend swaps [format "%s %.1f/%.1f" $master $setup $hold]
        if {$hold >= $hold_target && $setup >= $setup_target} {
          set swapped $master
          break
        }
      }
      if {$swapped eq ""} {
        replace_cell $driver_cell $driver_master
        puts "SLEW HOLD $pin_name: left as it was; its driver $driver_cell as a hold cell: [join $swaps {, }]"
      } else {
        lappend mended $pin
        puts [format "SLEW HOLD %s: driver %s from %s to %s, setup %.1f ps, hold %.1f ps (%s)" \
          $pin_name $driver_cell $driver_master $swapped [signoff_slack $pin max] [signoff_slack $pin min] \
          [join $swaps ", "]]
      }
    } else {
      puts "SLEW HOLD $pin_name: left as it was; its driver is not a buffer of that pin alone"
    }
    continue
  }
  replace_cell $name $best_master
  lappend mended $pin
  puts [format "SLEW HOLD %s: hold %.1f ps, setup %.1f ps; %s on %s, setup %.1f ps, hold %.1f ps (setup/hold of each size: %s)" \
    $pin_name $hold_before $setup_before $best_master $name [signoff_slack $pin max] \
    [signoff_slack $pin min] [join $tried ", "]]
}
puts "SLEW HOLD cells added: $added"

# SLEW BUFFERS
# The buffer stands on the driver's pin and takes every load of the net.
set buffered 0
dict for {net_name driver_name} $slew_nets {
  set driver [get_pins $driver_name]
  set iterm [[sta::sta_to_db_inst [$driver instance]] findITerm [$driver port_name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "SLEW $driver_name: the pin has no shape"
  }
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  if {[llength [get_ports -quiet -of_objects [get_nets $net_name]]] > 0} {
    error "SLEW $net_name: the net reaches a port"
  }
  set setup_before [get_property $driver slack_max]
  insert_buffer -buffer_cell $slew_buffer -load_pins $loads \
    -buffer_name slew_buffer_$buffered -net_name slew_buffer_net_$buffered \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr buffered
  set after_loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  if {[llength $after_loads] != 1 || [get_property [get_cells -of_objects $after_loads] ref_name] ne $slew_buffer} {
    error "SLEW $driver_name: the driver does not drive the inserted buffer alone"
  }
  puts [format "SLEW %s: %s on %s for %d loads, setup %.1f ps before (wires of the new net not yet extracted)" \
    $driver_name $slew_buffer [get_full_name [get_cells -of_objects $after_loads]] [llength $loads] $setup_before]
}
puts "SLEW buffers added: $buffered"

# LEGALIZATION
# Cells left alone are locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS ROUTED AGAIN
# Signal nets of row neighbours up to 1 um from a new cell are routed again
# as in the ECO stage, against DRT-1231. Clock nets keep their wires.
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

# DETAILED ROUTE
eco_detailed_route $reports/eco_slew_hold_drc.rpt "SLEW HOLD"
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
# The via resistances are set for the extraction only.
set_cut_resistances $cut_ohms
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set_cut_resistances $cut_ohms_read
write_spef $reports/eco_slew_hold.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_slew_hold.spef
}
report_top_stage eco_slew_hold
foreach pin $mended {
  puts [format "SLEW HOLD after %s: setup %.1f ps, hold %.1f ps as sign-off reads them" [get_full_name $pin] \
    [signoff_slack $pin max] [signoff_slack $pin min]]
}
report_check_types -max_slew -violators -corner slow
foreach side {max min} {
  set worst ""
  set corner [expr {$side eq "min" ? "fast" : "slow"}]
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {50.0 + $shift_reach}]] {
    set slack [end_signoff_slack $end $side]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  puts "SLEW HOLD worst $side at $corner as sign-off reads it: $worst"
}

