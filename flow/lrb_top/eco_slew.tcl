source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/lrb_top/eco_route.tcl
read_db $::env(SOURCE)

set macro_libs [lmap master {fakeregfile_128x64 fakeram_256x64} {
  string cat $kit_lib_dir/$master.lib
}]
read_kit_liberty {typical} $macro_libs
read_liberty -corner typical $::env(CHANNEL_VIEWS)/lrb_channel_typical.lib
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
apply_dont_use $::env(DONT_USE)
set_kit_parasitics M7
read_spef $::env(SPEF)
set block [ord::get_db_block]
set reports [file dirname $::env(RESULT)]

# Slew at every flop and RAM clock pin of the top, at TT
proc clock_pin_slews {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "lrb_channel"} {
      continue
    }
    lappend found [list $pin [get_property $pin slew_max]]
  }
  return $found
}

proc report_slews {stage slews} {
  set count 0
  set worst 0.0
  foreach entry $slews {
    set worst [expr {max($worst, [lindex $entry 1])}]
    if {[lindex $entry 1] > 60.0} {
      incr count
    }
  }
  puts [format "SLEW %s: %d clock pins, worst %.1f ps at TT, %d over 60 ps" $stage \
    [llength $slews] $worst $count]
}

set slews [clock_pin_slews]
report_slews routed $slews

# LEAF NETS TO MOVE
# A leaf net with a clock pin over the sign-off limit at TT has its buffer
# moved to the middle of its pins. The guard is the limit itself, because a
# lower guard took more nets and one of them came back from routing over
# the limit.
set slew_guard 60.0
set moves {}
set watched {}
foreach entry $slews {
  lassign $entry pin slew
  if {$slew <= $slew_guard} {
    continue
  }
  lappend watched $pin
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "clock pin [get_full_name $pin]: no single driver on its net"
  }
  set cell [get_cells -of_objects $driver]
  puts [format "SLEW %s %.1f ps, driven by %s (%s)" [get_full_name $pin] $slew \
    [get_full_name $cell] [get_property $cell ref_name]]
  if {![string match BUF* [get_property $cell ref_name]]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  dict set moves [$inst getName] $inst
}
puts "SLEW leaf buffers to move: [dict size $moves]"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
set touched {}

# SINKS NEARER A SIBLING LEAF
# A leaf net can hold two groups of flops far apart, and a buffer in the
# middle of all its pins is then far from both. A sink over far_sink from
# the middle of its net's sinks goes to a sibling leaf buffer (a buffer on
# the same parent net) that is nearer than half that distance. The farthest
# go first, never more than half of a net's sinks. The sibling stays where
# it is, and its net is routed again.
set far_sink [ord::microns_to_dbu 15.0]
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}
proc distance {a b} {
  expr {round(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]))}
}
dict for {name inst} $moves {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set siblings {}
  foreach load [$input getITerms] {
    set other [$load getInst]
    if {![$load isOutputSignal] && $other ne $inst && ![dict exists $moves [$other getName]]
        && [string match BUF* [[$other getMaster] getName]]} {
      lappend siblings $other
    }
  }
  set sinks [lmap iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} { continue } else { set iterm }
  }]
  set xs [lmap iterm $sinks { lindex [pin_xy $iterm] 0 }]
  set ys [lmap iterm $sinks { lindex [pin_xy $iterm] 1 }]
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
  set ranked [lsort -integer -decreasing -index 1 [lmap iterm $sinks {
    list $iterm [distance [pin_xy $iterm] $middle]
  }]]
  set left [llength $sinks]
  foreach entry $ranked {
    lassign $entry iterm own
    if {$own <= $far_sink || 2 * ($left - 1) < [llength $sinks]} {
      break
    }
    set best ""
    set best_distance [expr {$own / 2}]
    foreach other $siblings {
      set there [distance [pin_xy $iterm] [pin_xy [$other findITerm Y]]]
      if {$there < $best_distance} {
        set best $other
        set best_distance $there
      }
    }
    if {$best ne ""} {
      incr left -1
      set net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] $net
      puts [format "SLEW sink %s/%s to %s: %.1f um from it, %.1f um from its own sinks' middle" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
        [ord::dbu_to_microns $best_distance] [ord::dbu_to_microns $own]]
    }
  }
}

# LEAF BUFFERS TO THE MIDDLE OF THEIR PINS
# The input net counts once, at its driver's pin.
dict for {name inst} $moves {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set touched [$net getName] $net
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst} {
          lassign [$load getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
      }
    } else {
      lassign [$iterm getAvgXY] found x y
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          lassign [$load getAvgXY] found x y
        }
      }
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set box [$inst getBBox]
  set old [list [$box xMin] [$box yMin]]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  puts [format "SLEW moved %s from %.2f %.2f toward %.2f %.2f (%d pins)" $name \
    [ord::dbu_to_microns [lindex $old 0]] [ord::dbu_to_microns [lindex $old 1]] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $xs]]
}

# LEGALIZATION
# Every other cell stays where it is.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moves [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $before $name] ne $now} {
    puts "SLEW placed [$inst getName] at [lmap v [$inst getLocation] {ord::dbu_to_microns $v}]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}

# NETS ROUTED AGAIN
puts "SLEW nets rerouted: [dict size $touched]"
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
global_route -end_incremental -congestion_report_file $reports/congestion_eco_slew.rpt
global_connect

# DETAILED ROUTE
# Only when a net was taken up. With nothing moved the routed database of
# the ECO stage goes on as it is: on the 150.93 um partition's top the stage
# found no leaf buffer to move, and a detailed route of the unchanged layout
# still opened 216 M1/M2 spacing violations in its first pass and held them
# for three passes (runs/top_route_8.rst).
if {[dict size $touched] > 0} {
  eco_detailed_route $reports/eco_slew_drc.rpt "SLEW"
} else {
  puts "SLEW route: no net changed, detailed route not run"
  set drc [open $reports/eco_slew_drc.rpt w]
  close $drc
}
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

# SLEW ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/eco_slew.spef
read_spef $reports/eco_slew.spef
report_slews rerouted [clock_pin_slews]
foreach pin $watched {
  puts [format "SLEW after %s %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
}
