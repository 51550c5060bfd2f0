source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/lrb_channel/report.tcl
source $::env(FLOW_DIR)/lrb_top/eco_route.tcl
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
# And the pins of every net, since a repair that removes a buffer joins two
# nets of cells that stay where they are.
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

# SLEW AT THE FAST CORNER
# One net of 96 loads in the write path read 325 ps at FF against the
# Liberty's 320 ps after the sixth route's ECO, under the limit on the
# flow's own extraction: the repair keeps a 10% margin. It runs on the
# extracted wires, since under incremental global routing it stopped on a
# net whose route it could not rebuild (RSZ-0074). Nets it creates here get
# no guides unless the incremental router sees them change (below).
repair_design -slew_margin 10

global_route -start_incremental

# The incremental router knows only the nets that existed when it started,
# and gives no guide to a net made before then however its pins change: in
# the fourth ECO one of the slew repair's nets (net10039) stayed open. Each
# net that the repair made is made again now, with the same pins.
set remade 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $pins_before $name]} {
    continue
  }
  set iterms [$net getITerms]
  set copy [odb::dbNet_create $block ${name}_eco]
  $copy setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy
  }
  odb::dbNet_destroy $net
  incr remade
}
puts "nets of the slew repair made again: $remade"

# CLOCK SINKS AWAY FROM THEIR LEAVES
# The tree can leave a flop on a branch net among leaf buffers, or a flop
# that placement moved far from its leaf buffer. In the sixth route one such
# flop read 66 ps of clock slew at TT, and another sat 48 ps after the mean
# clock arrival, over the port registers' limit. Each flop more than 20 um
# from its driver, or on a net that also drives clock buffers, moves to the
# nearest leaf net of the same gated or free tree.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_of {inst} {
  while {1} {
    set driver [clock_driver [[$inst findITerm A] getNet]]
    if {$driver eq ""} {
      return root
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
}

proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[string match *DF* [$master getName]] && [$iterm isInputSignal]}]
}

# Only leaves that clock registers qualify. The leaves of the root tree
# that feed the clock gates are three stages earlier: a flop moved there on
# the 150.93 um outline arrived 67 ps before every other.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[is_register $iterm]} {
      dict lappend leaves [tree_of $inst] $inst
      break
    }
  }
}

set moved_nets {}
set limit [ord::microns_to_dbu 20.0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set branch 1
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![is_register $iterm]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {!$branch && $distance <= $limit} {
      continue
    }
    set tree [tree_of $driver]
    if {![dict exists $leaves $tree]} {
      continue
    }
    set nearest ""
    set best $distance
    foreach leaf [dict get $leaves $tree] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set gap [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$gap < $best && [[$leaf findITerm Y] getNet] ne $net} {
        set best $gap
        set nearest $leaf
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set target [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $target
    dict set moved_nets [$net getName] $net
    dict set moved_nets [$target getName] $target
    puts [format "clock sink %s: %s -> %s, %.1f -> %.1f um" [[$iterm getInst] getName] \
      [$net getName] [$target getName] [ord::dbu_to_microns $distance] [ord::dbu_to_microns $best]]
  }
}

# SETUP AND HOLD REPAIR
# Extracted wires left the worst paths a few tens of ps short of the global
# route's estimate. Only the cells on those paths change; hold keeps its
# margin.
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

# Wires of every net on a new, resized or moved cell, and of every net whose
# pins changed, are taken up, and the global router gives them fresh guides.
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
dict for {name net} $moved_nets {
  dict set touched $name $net
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
puts "ECO nets rerouted: [dict size $touched]"
# Every pin of a touched net is connected again, which marks the net for
# the incremental router.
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
# Incremental, with the retries of the top's ECO stages. On the 150.93 um
# outline the incremental route stopped (DRT-1231) on a scan-enable pin of a
# net that the ECO had not touched (runs/partition_outline_2.rst), so this
# stage used to route the whole design again on its guides. That took up to
# 1 h 45 min on the mended RTL and moved the wires that the repairs had been
# chosen on (setup -3.3 to -40.0 ps at SS), while the repair stage after it
# routed incrementally on its first try twice (runs/clean_rebuild_5.rst).
# Only the retries' last try now routes every net again.
eco_detailed_route $reports/eco_drc.rpt "ECO"
check_antennas -report_file $reports/antenna_eco.rpt
# A net with pins and no wire would be an open at sign-off: stop here.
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
report_stage eco
