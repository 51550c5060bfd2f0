source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/lrb_channel/report.tcl
read_db $::env(SOURCE)

set macro_libs [lmap master {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
  string cat $kit_lib_dir/$master.lib
}]
read_kit_liberty {slow fast} $macro_libs
read_sdc $::env(SDC)
# As in placement, scan_en stays free so that its tree and the shift paths
# are repaired too.
unset_case_analysis [get_ports scan_en]
apply_dont_use $::env(DONT_USE)
set_kit_parasitics M6

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M4
# to M6, and M5 at 19 ohm/um is the layer it mostly uses.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
report_stage place

# RAM CLOCK PINS
# The tree builder would give the RAMs a macro tree of their own, which
# clocks them well before the flops. Their clock pins leave the clock net
# here and join the register tree once it is built.
set ram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend ram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "RAM clock pins disconnected: [llength $ram_clock_pins]"

# CLOCK TREE
# SLVT buffers from the cell list: LVT gave 340 ps of insertion against the
# partition share of 300. BUFx2, the platform default, is off the list.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# RAMS ON THE REGISTER TREE
# Each RAM clock pin gets a buffer of its own, a copy of a nearby leaf buffer
# driven from that leaf's input net, so that it sits at the depth of the
# flops. A bare pin (25 fF) on a leaf net would slow its flops. Only leaves
# of the ungated tree qualify, since the RAMs run on the free clock, and each
# parent net takes one RAM buffer at most, so that no branch is slowed.
proc ungated {inst} {
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} {
    continue
  }
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match *DF* [[[$sink getInst] getMaster] getName]] && [$sink isInputSignal]} {
      lappend leaves $inst
      break
    }
  }
}
puts "ungated leaf clock buffers: [llength $leaves]"

set count 0
set used_parents {}
foreach iterm $ram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    set parent [[$leaf findITerm A] getNet]
    if {[dict exists $used_parents [$parent getName]]} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]
  dict set used_parents [$parent getName] 1

  # Beside the pin wall, in the channel kept free for hold cells
  set ram [$iterm getInst]
  set ram_box [$ram getBBox]
  set step [ord::microns_to_dbu 1.0]
  if {$pin_x < ([$ram_box xMin] + [$ram_box xMax]) / 2} {
    set x [expr {[$ram_box xMin] - 2 * $step}]
  } else {
    set x [expr {[$ram_box xMax] + $step}]
  }
  # The net's name differs from the buffer's, or SPEF and Verilog readers
  # take one for the other.
  set name ram_clock_$count
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block ram_clock_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[$ram getName]/[[$iterm getMTerm] getName]: $name on [$parent getName], [format %.1f [ord::dbu_to_microns $best]] um from [$nearest getName]"
  incr count
}
global_connect

# LEGALIZE
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage tree

# LONG CLOCK WIRES
# The tree builder can leave a branch buffer far from its loads: in the fifth
# route one branch net ran 77 um down the spine's flank to the PHY band of
# pseudo-channel 1, reached its leaf buffers at 195 ps of slew, and clocked
# 22 port registers 81 ps after the mean (runs/partition_route_4.rst). No
# clock wire may run longer than 60 um unbuffered where its loads see more
# than 60 ps of slew. Elsewhere the buffer only adds a stage to one subtree:
# on the 150.93 um outline four such buffers put 21 write-data registers
# 40 ps behind the rest (runs/partition_outline_2.rst), so they are taken
# out again.
set slew_limit 60.0
set steep_nets {}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin slew_max] > $slew_limit} {
      dict set steep_nets [$net getName] 1
      break
    }
  }
}
puts "clock nets with load slew over $slew_limit ps: [join [dict keys $steep_nets]]"

repair_clock_nets -max_wire_length 60

proc wire_origin {inst before} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $before [$driver getName]]} {
      return $net
    }
    set inst $driver
  }
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst [wire_origin $inst $before]
  }
}
foreach {inst origin} $added {
  if {[dict exists $steep_nets [$origin getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "long-wire buffer [$inst getName] taken out of [$origin getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage long_wires

# PORT BUDGETS AFTER THE TREE
# The SDC measures the mean register arrival once the tree is built, and the
# port delays follow it.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
report_stage budgets

# SETUP REPAIR
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
estimate_parasitics -placement
report_stage setup

# HOLD REPAIR
# Both corners are loaded, and the fast one binds. The RAM inputs need about
# 50 ps each, so the hold buffer budget is raised above the default. Hold
# cells must leave setup its margin, or they land on shared nets of setup
# critical paths.
repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage hold
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULT)
