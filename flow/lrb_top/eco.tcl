source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/lrb_top/eco_route.tcl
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
  # Mean register latency, written beside the view
  set source [open [file rootname $view]_latency.txt]
  set line [string trim [read $source]]
  close $source
  if {![regexp {^mean_register_latency ([0-9.]+)$} $line -> latency]} {
    error "cannot read the mean register latency of $view: $line"
  }
  dict set partition_views $corner mean $latency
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
report_top_stage routed

# CELLS AS ROUTED
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
# Pins of every net are kept as well, because a removed buffer joins two
# nets whose cells stay where they are.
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

# CLOCK BALANCE
source $::env(FLOW_DIR)/lrb_top/clock_balance.tcl
run_clock_balance $partition_views

# A Vt swap keeps the outline and pins, so a swapped buffer counts as
# unchanged. It stays locked in legalization and its nets keep their wires.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  set was [lindex [dict get $before $name] 0]
  set now [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(SL|L|R)$} $was {} was_base
  regsub {_ASAP7_75t_(SL|L|R)$} $now {} now_base
  if {$was ne $now && $was_base eq $now_base} {
    dict set before $name [lreplace [dict get $before $name] 0 0 $now]
  }
}
report_top_stage balanced

# SPARE HOLD CELLS
# The tree stage repaired hold before the balance moved the top's registers
# later, so many hold cells are now spare. On the controller and PHY inputs
# they cost setup at the partitions' clock-gate enables, whose clock comes
# about 110 ps before the registers'. A hold cell with under 100 ps of setup
# slack is removed where its path keeps 12 ps of hold at FF without it, the
# least setup slack first.
proc min_arrival {pin corner} {
  set best ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner eq $corner} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$best eq "" || $time < $best} {
          set best $time
        }
      }
    }
    $paths finish
  }
  return $best
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    set setup [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$setup < 100.0} {
      lappend hold_cells [list [$inst getName] $setup]
    }
  }
}
set removed 0
foreach entry [lsort -real -index 1 $hold_cells] {
  set name [lindex $entry 0]
  if {$name eq "" || [$block findInst $name] eq "NULL"} {
    continue
  }
  sta::worst_slack_cmd min
  set output [get_pins $name/Y]
  set hold [get_property $output slack_min]
  set arrival_out [min_arrival $output fast]
  set arrival_in [min_arrival [get_pins $name/A] fast]
  if {$arrival_out eq "" || $arrival_in eq ""} {
    continue
  }
  set delay [expr {$arrival_out - $arrival_in}]
  if {$hold - $delay < 12.0} {
    continue
  }
  set count [llength [$block getInsts]]
  remove_buffers $name
  set gone [expr {$count - [llength [$block getInsts]]}]
  if {$gone == 0} {
    puts "ECO hold cell $name kept: remove_buffers left it"
    continue
  }
  if {$gone != 1} {
    error "remove_buffers $name removed $gone cells"
  }
  puts [format "ECO hold cell %s removed: setup %.1f ps, hold %.1f ps, %.1f ps at FF" \
    $name [lindex $entry 1] $hold $delay]
  incr removed
}
puts "ECO hold cells removed: $removed of [llength $hold_cells] with less than 100 ps of setup slack"
report_top_stage spare_hold

# SHORT HOLD CELLS
# A hold cell on a path with less than setup_target of setup slack is tried
# at each shorter size of its Vt, and the size with the most margin on both
# sides is kept. The target allows for flat timing, which reads these input
# paths about 15 ps worse than the partition views do.
set setup_target 20.0
proc hold_margins {name} {
  set output [get_pins $name/Y]
  list [get_property $output slack_max] [get_property $output slack_min]
}
set shrunk 0
set short_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^HB(\d)xp67_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size vt] && $size > 1} {
    set setup [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$setup < $setup_target} {
      lappend short_cells [list [$inst getName] $size $vt]
    }
  }
}
foreach entry $short_cells {
  lassign $entry name size vt
  set inst [$block findInst $name]
  set best_master [[$inst getMaster] getName]
  lassign [hold_margins $name] setup hold
  set best_score [expr {min($setup - $setup_target, $hold - 10.0)}]
  set tried [list [format "%s %.1f/%.1f" $best_master $setup $hold]]
  for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
    set master HB${smaller}xp67_ASAP7_75t_$vt
    replace_cell $name $master
    lassign [hold_margins $name] setup hold
    lappend tried [format "%s %.1f/%.1f" $master $setup $hold]
    set score [expr {min($setup - $setup_target, $hold - 10.0)}]
    if {$score > $best_score} {
      set best_score $score
      set best_master $master
    }
  }
  replace_cell $name $best_master
  lassign [hold_margins $name] setup hold
  if {$best_master ne "HB${size}xp67_ASAP7_75t_$vt"} {
    incr shrunk
  }
  puts [format "ECO hold cell %s: %s kept, setup %.1f ps, hold %.1f ps (setup/hold of each size: %s)" \
    $name $best_master $setup $hold [join $tried ", "]]
}
puts "ECO hold cells shrunk: $shrunk of [llength $short_cells] with less than $setup_target ps of setup slack"
report_top_stage short_hold

# HOLD AND SETUP REPAIR
# The incremental route starts after the removals, because remove_buffers
# under a started incremental route stops with GRT-0703. Hold read here with
# both corners loaded is a few ps worse than sign-off's, one corner at a time.
global_route -start_incremental

repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 5 -verbose

# HOLD REPAIR LEFTOVERS
# repair_timing -hold leaves some endpoints short of hold (RSZ-0064). Each
# gets a hold cell beside its pin, the first size from HB1xp67 up that gives
# 5 ps of hold at FF and keeps setup_target, else the size with the most
# margin on both sides. The endpoints are read before any change, because a
# path end read after the netlist changes crashes the session.
set leftover_pins [lmap end [find_timing_paths -path_delay min -group_path_count 60 \
  -endpoint_path_count 1 -slack_max 0.0] { get_property $end endpoint }]
set leftover 0
foreach pin $leftover_pins {
  set pin_name [get_full_name $pin]
  if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
    continue
  }
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [$pin port_name]]
  if {$iterm eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    continue
  }
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
    -buffer_name eco_hold_$leftover -net_name eco_hold_net_$leftover \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr leftover
  # insert_buffer adds a number to the name it is given, so the new cell is
  # read back as the pin's driver.
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set name [get_full_name [get_cells -of_objects $driver]]
  if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "HB1xp67_ASAP7_75t_R"} {
    error "ECO hold leftover $pin_name: the inserted hold cell is not its driver"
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
    set score [expr {min($setup - $setup_target, $hold - 5.0)}]
    if {$best_score eq "" || $score > $best_score} {
      set best_score $score
      set best_master $master
    }
    if {$hold >= 5.0 && $setup >= $setup_target} {
      break
    }
  }
  replace_cell $name $best_master
  puts [format "ECO hold leftover %s: %s on %s, setup %.1f ps, hold %.1f ps (setup/hold of each size: %s)" \
    $pin_name $best_master $name [get_property $pin slack_max] \
    [get_property $pin slack_min] [join $tried ", "]]
}
puts "ECO hold leftovers: $leftover endpoints given a hold cell"

# LEGALIZATION
# Cells the repairs left alone are locked, so that their routing stands.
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

# NETS ROUTED AGAIN
# Nets of new, resized or moved cells and nets whose pins changed lose their
# wires. Their pins are connected again, because the incremental router
# gives guides only to nets that change after it starts.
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
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
# Signal nets of row neighbours up to 1 um from a changed cell are routed
# again too. Without them, detailed routing stopped with DRT-1231 on a flop
# pin beside a new hold cell. Clock nets keep the wires that the balance was
# measured on.
set changed_rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  set box [$inst getBBox]
  dict lappend changed_rows [$box yMin] [list [$box xMin] [$box xMax]]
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
puts "ECO nets of neighbouring cells: $neighbours"
puts "ECO nets rerouted: [dict size $touched]"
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
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
global_connect

# DETAILED ROUTE
eco_detailed_route $reports/eco_drc.rpt "ECO"
check_antennas -report_file $reports/antenna_eco.rpt
# A net with pins and no wire would be an open at sign-off.
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "ECO left [llength $open_nets] nets unrouted: [lrange $open_nets 0 9]"
}
design_is_routed -verbose
write_db $::env(RESULT)

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco.spef
}
report_top_stage eco
