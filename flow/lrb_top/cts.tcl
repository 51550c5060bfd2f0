source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/lrb_top/report.tcl
read_db $::env(SOURCE)

# The partitions are timed by their routed views, one per corner.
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
read_sdc $::env(SDC)
# As in placement, scan_en stays free so that its tree and the shift paths
# are repaired too.
unset_case_analysis [get_ports scan_en]
apply_dont_use $::env(DONT_USE)
set_kit_parasitics M7
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
report_top_stage place

# PARTITION AND RAM CLOCK PINS
# The tree builder puts the partitions, the RAMs and every clock gate on one
# macro tree and delays the registers to the partitions' internal latency,
# which left 143 ps of skew between gated and free flops. The partitions get
# a trunk of their own instead, and the RAMs join the register tree once it
# is built.
set partition_clock_pins {}
set ram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    if {[$master getName] eq "lrb_channel"} {
      lappend partition_clock_pins $iterm
    } else {
      lappend ram_clock_pins $iterm
    }
    $iterm disconnect
  }
}
puts "partition clock pins [llength $partition_clock_pins], RAM clock pins [llength $ram_clock_pins]"

# CHANNEL FLOPS
# The retry lane's output flops stand at the foot of the middle channel, by
# their pins. Left on the clock net, they pull the register tree's root and
# upper levels into the channel, where global routing found 157 ps on one of
# its nets. They get a branch of their own down the channel instead. Flops
# in the channel's upper half stay on the register tree, whose leaves in the
# strip are nearer: in the second top route one at 141 um hung on the foot's
# leaf buffer, 120 um away, and read 141 ps of clock slew at TT.
set partition_top 0
set partition_bottom 1e12
foreach iterm $partition_clock_pins {
  set partition_top [expr {max($partition_top, [[[$iterm getInst] getBBox] yMax])}]
  set partition_bottom [expr {min($partition_bottom, [[[$iterm getInst] getBBox] yMin])}]
}
set channel_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match *DF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y < ($partition_top + $partition_bottom) / 2} {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL"} {
      lappend channel_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "channel clock pins [llength $channel_clock_pins]"

proc add_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# CLOCK TREE
# Both clocks, with the partition's SLVT buffers. BUFx2 is off the list.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# LONG CLOCK NETS
# The ring clock's reset synchronizer sits by its port at the die's left
# edge, 200 um from its leaf. Split at 100 um by the global route's repair,
# that net read 105 ps of clock-pin slew at TT on 15 pins against 60 (third
# top route). As in the partition, the tree's nets are split at 60 um here,
# before the trunk, the channel branch and the RAM buffers are added: a
# buffer on one arm of the trunk alone would undo its balance.
repair_clock_nets -max_wire_length 60

# One buffer beside the clock pin ahead of the trees of the clock gates and
# flops, where the balancing below can delay them all. The tree builder puts
# its root near the middle of the sinks, far from the pin.
set clock_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found clock_x clock_y
set root_x [ord::dbu_to_microns $clock_x]
set root_y [expr {[ord::dbu_to_microns $clock_y] - 3.0}]
set loads [$clock_net getITerms]
set register_root_net [add_clock_buffer BUFx16f_ASAP7_75t_SL clock_top_root $clock_net $root_x $root_y]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $register_root_net
}
set register_root [$block findInst clock_top_root]

# RAMS ON THE REGISTER TREE
# Each RAM clock pin gets a copy of a nearby leaf buffer, driven from that
# leaf's input net, so that it sits at the depth of the flops. Only leaves of
# the free tree qualify, and each parent net takes one RAM buffer at most.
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
  if {![string match clkbuf*_clk* [$inst getName]] || [string match *ring_clk* [$inst getName]]
      || ![ungated $inst]} {
    continue
  }
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match *DF* [[[$sink getInst] getMaster] getName]] && [$sink isInputSignal]} {
      lappend leaves $inst
      break
    }
  }
}
puts "free leaf clock buffers: [llength $leaves]"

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
  set net [add_clock_buffer [[$nearest getMaster] getName] ram_clock_$count $parent \
    [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
  $iterm connect $net
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: ram_clock_$count on [$parent getName]"
  incr count
}

# PARTITION TRUNK
# An H-tree from the clock pin to the four partition clock pins, in the
# first row above the partitions: a root at the die centre, two repeaters on
# each arm, a branch buffer midway between each pair of partitions and a
# leaf buffer at each pin. The floorplan's partitions and channels are
# symmetric about the centre, so the arms are mirror images. A leaf buffer
# keeps the pin's slew near that of the driver the partition was timed with.
#
# The top's larger RAM stands 2.16 um above the partitions, left of the
# centre. With the trunk 4 um above the partitions, the left arm's first net
# had to cross that RAM and was routed 40 um up and over it: the partition
# clock pins spread from 1.7 ps at the tree to 35 ps after routing (third
# top route). In the first row the arms pass under the RAM; on the third
# route's tree the spread at global routing fell from 29 to 12 ps at SS
# (runs/top_route_4.rst).
set pin_x [lsort -real [lmap iterm $partition_clock_pins {
  ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]
}]]
set trunk_y [expr {[ord::dbu_to_microns $partition_top] + 0.27}]
set centre [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
set trunk [add_clock_buffer BUFx16f_ASAP7_75t_SL partition_clock_root $clock_net $centre $trunk_y]
set arm [expr {$centre - ([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
foreach side {left right} sign {-1 1} pair {{0 1} {2 3}} {
  set net $trunk
  foreach stage {1 2} {
    set x [expr {$centre + $sign * $arm * $stage / 3.0}]
    set net [add_clock_buffer BUFx12f_ASAP7_75t_SL partition_clock_${side}_$stage $net $x $trunk_y]
  }
  set branch [add_clock_buffer BUFx16f_ASAP7_75t_SL partition_clock_$side $net \
    [expr {$centre + $sign * $arm}] $trunk_y]
  foreach index $pair {
    foreach iterm $partition_clock_pins {
      set x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
      if {abs($x - [lindex $pin_x $index]) < 0.01} {
        set name partition_clock_[[$iterm getInst] getName]
        $iterm connect [add_clock_buffer BUFx12f_ASAP7_75t_SL $name $branch $x $trunk_y]
      }
    }
  }
}
estimate_parasitics -placement

# TOP TREE DELAY
# The top's registers should see the clock when the partitions' own sinks
# do: the window of their latest arrivals is centred on the trunk's arrival
# plus the middle of the partition's internal latency, at the slow corner.
# Buffers go in ahead of the register trees until it is, or ahead of the
# trunk if that is late.
proc late_arrivals {pins corner} {
  set times {}
  foreach pin $pins {
    dict for {key time} [clock_sink_arrivals $pin] {
      if {$key eq [list $corner clk]} {
        lappend times $time
      }
    }
  }
  return $times
}

set register_pins {}
set trunk_pins {}
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master getName] eq "lrb_channel"} {
    lappend trunk_pins $pin
  } elseif {![string match ICG* [$master getName]]} {
    lappend register_pins $pin
  }
}
set tree [dict get $partition_views slow]
set inside [expr {([dict get $tree min] + [dict get $tree max]) / 2.0}]
# One delay buffer moves a side by about 22 ps at SS, more than the 16 ps
# window. On the mended RTL the loop stepped past the window from 8.1 ps
# short to 13.6 ps over, then delayed the trunk and the registers in turn
# (registers 230 to 510 ps, trunk 191 to 274 ps by step 17, where the log
# ends). So the loop stops at the first step that crosses the target, and
# keeps that buffer only if it left the registers nearer the target.
proc measure_balance {trunk_pins register_pins inside} {
  sta::worst_slack_cmd max
  set trunk_times [late_arrivals $trunk_pins slow]
  set register_times [late_arrivals $register_pins slow]
  if {[llength $trunk_times] == 0 || [llength $register_times] == 0} {
    error "clock balance: no slow-corner clock arrival at the partitions' clock pins or the registers"
  }
  set trunk_arrival [expr {[tcl::mathop::+ {*}$trunk_times] / [llength $trunk_times]}]
  set registers [expr {([tcl::mathfunc::min {*}$register_times] + [tcl::mathfunc::max {*}$register_times]) / 2.0}]
  return [list $trunk_arrival $registers [expr {$trunk_arrival + $inside}]]
}
set step 0
set last ""
while {$step < 30} {
  lassign [measure_balance $trunk_pins $register_pins $inside] trunk_arrival registers target
  set miss [expr {$registers - $target}]
  puts [format "balance step %d: trunk %.1f registers %.1f target %.1f" \
    $step $trunk_arrival $registers $target]
  if {abs($miss) < 8.0} {
    break
  }
  if {$last ne "" && ($miss < 0) != ([dict get $last miss] < 0)} {
    if {abs([dict get $last miss]) < abs($miss)} {
      set buffer [dict get $last buffer]
      set late [dict get $last late]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      [$late findITerm A] disconnect
      [$late findITerm A] connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      lassign [measure_balance $trunk_pins $register_pins $inside] trunk_arrival registers target
      puts [format "balance: last delay buffer taken out, trunk %.1f registers %.1f target %.1f" \
        $trunk_arrival $registers $target]
    } else {
      puts "balance: target crossed, last delay buffer kept"
    }
    break
  }
  if {$registers < $target} {
    set late $register_root
  } else {
    set late [$block findInst partition_clock_root]
  }
  set input [[$late findITerm A] getNet]
  lassign [$late getLocation] x y
  set net [add_clock_buffer BUFx4_ASAP7_75t_SL clock_delay_$step $input \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  [$late findITerm A] disconnect
  [$late findITerm A] connect $net
  estimate_parasitics -placement
  set last [dict create miss $miss late $late buffer [$block findInst clock_delay_$step]]
  incr step
}

# Channel branch: a head buffer at the channel's mouth, repeaters about every
# 50 um down the channel and leaves beside the flops, then delay buffers
# behind the head until the flops' window is centred on the registers'.
if {[llength $channel_clock_pins] > 0} {
  set xs [lmap iterm $channel_clock_pins {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $channel_clock_pins {lindex [$iterm getAvgXY] 2}]
  set channel_x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set foot_y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set mouth_y [expr {[ord::dbu_to_microns $partition_top] + 2.0}]
  set net [add_clock_buffer BUFx16f_ASAP7_75t_SL channel_clock_head $register_root_net $channel_x $mouth_y]
  set repeaters [expr {int(($mouth_y - $foot_y) / 50.0)}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set y [expr {$mouth_y - ($mouth_y - $foot_y) * $index / ($repeaters + 1.0)}]
    set net [add_clock_buffer BUFx12f_ASAP7_75t_SL channel_clock_$index $net $channel_x $y]
  }
  set foot_net [add_clock_buffer BUFx12f_ASAP7_75t_SL channel_clock_foot $net $channel_x $foot_y]

  # Leaves of at most 12 flops, taken in order across the channel, so that
  # no leaf net carries the whole cluster.
  set ordered [lsort -real -index 1 [lmap iterm $channel_clock_pins {
    list $iterm [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2]
  }]]
  set groups [expr {([llength $ordered] + 11) / 12}]
  set channel_names {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * [llength $ordered] / $groups}] \
      [expr {($group + 1) * [llength $ordered] / $groups - 1}]]
    set leaf_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set leaf_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set net [add_clock_buffer BUFx8_ASAP7_75t_SL channel_clock_leaf_$group $foot_net \
      [ord::dbu_to_microns $leaf_x] [ord::dbu_to_microns $leaf_y]]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm connect $net
      dict set channel_names [[$iterm getInst] getName] 1
    }
  }
  puts "channel leaves $groups"
  set channel_pins {}
  set strip_pins {}
  # Matched by the database's own names: the timer writes a bracket in an
  # instance name without the escape that the database keeps, and on the
  # mended RTL no channel flop matched by the timer's name, so the loop
  # below found no arrival and the stage stopped.
  foreach pin $register_pins {
    if {[dict exists $channel_names [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend channel_pins $pin
    } else {
      lappend strip_pins $pin
    }
  }
  if {[llength $channel_pins] != [llength $channel_clock_pins] || [llength $strip_pins] == 0} {
    error "channel branch: [llength $channel_pins] of [llength $channel_clock_pins] channel flops found among the registers, [llength $strip_pins] others"
  }
  estimate_parasitics -placement
  set head [$block findInst channel_clock_head]
  for {set step 0} {$step < 20} {incr step} {
    sta::worst_slack_cmd max
    set times [late_arrivals $strip_pins slow]
    set registers [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    set times [late_arrivals $channel_pins slow]
    set channel [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    puts [format "channel step %d: channel %.1f registers %.1f" $step $channel $registers]
    if {$channel > $registers - 8.0} {
      break
    }
    set input [[$head findITerm A] getNet]
    lassign [$head getLocation] x y
    set net [add_clock_buffer BUFx4_ASAP7_75t_SL channel_delay_$step $input \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    estimate_parasitics -placement
  }
}
global_connect

# LEGALIZE
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_top_stage tree

# PORT BUDGETS AFTER THE TREE
# The SDC measures the mean register arrival once the tree is built, and the
# port delays follow it.
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
report_top_stage budgets

# SETUP REPAIR
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
estimate_parasitics -placement
report_top_stage setup

# HOLD REPAIR
# Both corners are loaded, and the fast one binds. Hold cells must leave
# setup its margin, or they land on shared nets of setup critical paths.
repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_top_stage hold
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULT)
