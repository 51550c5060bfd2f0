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
report_stage rerouted

# CELLS AND PINS AS REROUTED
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

# SLEW, SETUP AND HOLD ON THE REROUTED WIRES
# The ECO's route moves wires after its repairs were chosen (every wire, when
# it routed the whole design again). On the mended RTL a long-wire buffer
# of hold-cell size (HB1xp67) then drove 14.4 fF at 336 ps, and the worst
# path went from -3.3 to -40.0 ps at SS (runs/clean_rebuild_5.rst). The
# repairs run once more on the rerouted extraction, as in the ECO stage.
#
# The cell list keeps BUFx2 out, so the smallest buffer that slew repair
# finds is the delay cell HB1xp67 (about 80 ps a stage at SS on a long
# wire). A first run of this stage split the same wire with two more of
# them, and three in series left -32.6 ps at SS. The HB cells therefore
# belong to hold repair alone: they are kept out of slew and setup repair,
# and every HB cell that an earlier repair put in as a buffer (any name
# but hold*) becomes the BUFx3 of its own Vt before the repairs run.
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^HB[0-9]xp67_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    continue
  }
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    continue
  }
  set buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_$vt]
  if {$buffer eq "NULL"} {
    error "no BUFx3_ASAP7_75t_$vt in the kit's cells"
  }
  puts "REPAIR delay cell used as a buffer: [$inst getName] $master -> [$buffer getName]"
  $inst swapMaster $buffer
  incr swapped
}
puts "REPAIR delay cells used as buffers, now BUFx3: $swapped"
repair_design -slew_margin 10
global_route -start_incremental

# New nets of the slew repair are made again under incremental routing, so
# that the router gives them guides (as in the ECO stage).
set remade 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $pins_before $name]} {
    continue
  }
  set iterms [$net getITerms]
  set copy [odb::dbNet_create $block ${name}_repair]
  $copy setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy
  }
  odb::dbNet_destroy $net
  incr remade
}
puts "REPAIR nets of the slew repair made again: $remade"

repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
# Hold repair gets the delay cells back; the cell list is applied again so
# that nothing it keeps out is freed with them.
unset_dont_use $delay_cells
apply_dont_use $::env(DONT_USE)
repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 5

# CELLS IN A VIOLATION OF THE ECO'S ROUTE
# Two abutted cells whose output pins meet at their shared edge on M1
# (MAJIxp5 and NAND5xp2 in u_pc1.u_rd_path, both flipped) kept a spacing
# violation through 64 passes of the router, in the route and again in the
# ECO's reroute. Of the standard cells that touch a violation's box, hold a
# pin of its nets and may be placed again (status PLACED), the rightmost
# moves two sites right, and the legalizer places it with the other cells
# held. Macros, taps and end caps never move. A net that the violation names
# may be gone by now, removed by the repairs above; its pins then sit on
# nets whose pins changed, and those are routed again below.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set margin [ord::microns_to_dbu 0.1]
set moved {}
if {[file exists $::env(DRC)]} {
  set drc [open $::env(DRC)]
  set violations [lrange [split [string map {"violation type:" "\x01"} [read $drc]] "\x01"] 1 end]
  close $drc
  foreach violation $violations {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $violation -> x0 y0 x1 y1]} {
      error "an ECO route violation without a box: $violation"
    }
    set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]]
    set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
    set rightmost ""
    foreach {all name} [regexp -all -inline {net:(\S+)} $violation] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMin] - $margin <= $x && [$box xMax] + $margin >= $x
            && [$box yMin] - $margin <= $y && [$box yMax] + $margin >= $y
            && ($rightmost eq "" || [$box xMin] > [[$rightmost getBBox] xMin])} {
          set rightmost $inst
        }
      }
    }
    if {$rightmost ne "" && ![dict exists $moved [$rightmost getName]]} {
      lassign [$rightmost getLocation] cell_x cell_y
      $rightmost setLocation [expr {$cell_x + 2 * $site_width}] $cell_y
      dict set moved [$rightmost getName] $rightmost
      puts "REPAIR moved [$rightmost getName] ([[$rightmost getMaster] getName]) two sites right, off a violation of the ECO's route"
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] || [dict exists $moved $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Should the legalizer or the placement check fail with the moved cells,
# they go back to where they were and the cells are legalized again; the
# nets of the violations are routed again in any case.
if {[catch {
  detailed_placement
  check_placement -verbose
} message]} {
  if {[dict size $moved] == 0} {
    error "REPAIR legalization failed: $message"
  }
  puts "REPAIR legalization with the moved cells failed ($message); [dict size $moved] cells put back"
  dict for {name inst} $moved {
    lassign [dict get $before $name] master cell_x cell_y
    $inst setLocation $cell_x $cell_y
  }
  set moved {}
  detailed_placement
  check_placement -verbose
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS ROUTED AGAIN
# Those on new, resized or moved cells, those whose pins changed, and those
# that the ECO's route left in a violation.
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
# The router's report may be missing or empty when no violation was left.
if {[file exists $::env(DRC)]} {
  set drc [open $::env(DRC)]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $drc]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      if {![dict exists $pins_before $name]} {
        error "the ECO's violation names net $name, which was not in the design"
      }
      puts "REPAIR net in a violation of the ECO's route, removed by this stage's repairs: $name"
      continue
    }
    puts "REPAIR net in a violation of the ECO's route: $name"
    dict set touched $name $net
  }
  close $drc
}
puts "REPAIR nets rerouted: [dict size $touched]"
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
global_route -end_incremental -congestion_report_file $reports/congestion_eco_repair.rpt
global_connect

# DETAILED ROUTE
eco_detailed_route $reports/eco_repair_drc.rpt "REPAIR"
check_antennas -report_file $reports/antenna_eco_repair.rpt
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
write_spef $reports/eco_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_repair.spef
}
report_stage eco_repair
