# CLOCK BALANCE ON EXTRACTED WIRES
# The tree meets its targets on estimated wires but spreads once routed, so
# it is balanced again here on the routed wires at the slow corner. Clock
# buffers are only swapped between the kit's Vt flavours, which share one
# outline and pins, so no cell or wire moves and the extracted parasitics
# stay valid. Nothing is added, moved or resized, because clock nets routed
# again after a split or a resize came back with detours. Every swap is
# measured, and one that moves the wrong sinks or raises a clock pin's slew
# past its guard is undone.
set balance_corner slow
set vt_suffixes {SL L R}

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

# The next slower flavour of a buffer, or "" when it is already the slowest.
proc slower_vt {inst} {
  global vt_suffixes
  set vt [vt_of [[$inst getMaster] getName]]
  set index [lsearch $vt_suffixes $vt]
  if {$index < 0 || $index == [llength $vt_suffixes] - 1} {
    return ""
  }
  return [lindex $vt_suffixes [expr {$index + 1}]]
}

proc swap_vt {inst vt} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$vt" new_name
  set master [[ord::get_db] findMaster $new_name]
  if {$master eq "NULL"} {
    error "no master $new_name"
  }
  if {![$inst swapMaster $master]} {
    error "swapMaster $name -> $new_name failed on [$inst getName]"
  }
}

proc corner_arrival {pin clock} {
  global balance_corner
  set found [clock_sink_arrivals $pin]
  set key [list $balance_corner $clock]
  if {![dict exists $found $key]} {
    return ""
  }
  return [dict get $found $key]
}

# The top's own clk sinks (flops and RAM clock pins, not clock gates) and
# the partitions' clock pins, by name.
proc top_clock_sinks {} {
  set sinks {}
  set partitions {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      continue
    }
    if {$master eq "lrb_channel"} {
      dict set partitions [get_full_name $pin] $pin
    } else {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  return [list $sinks $partitions]
}

proc measure_sinks {sinks} {
  sta::worst_slack_cmd max
  set times {}
  dict for {name pin} $sinks {
    set time [corner_arrival $pin clk]
    if {$time ne ""} {
      dict set times $name $time
    }
  }
  return $times
}

proc mean_of {times} {
  expr {[tcl::mathop::+ {*}[dict values $times]] / double([dict size $times])}
}

proc extremes {times} {
  set values [dict values $times]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# The buffers above each sink, from the sink's own driver up to the clock
# port, through clock gates (which are not swapped).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_ancestors {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    lappend chain $driver
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $chain
}

proc db_iterm {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

# Buffers that the balance may swap: the register tree's own, not the
# partition trunk, whose pins are balanced apart, and not the root chain,
# which shifts the whole tree.
proc register_tree_buffer {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    return 0
  }
  foreach pattern {partition_clock* clock_delay_* clock_top_root} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc sinks_slew {names sinks} {
  set worst 0.0
  foreach name $names {
    set worst [expr {max($worst, [get_property [dict get $sinks $name] slew_max])}]
  }
  return $worst
}

proc run_clock_balance {partition_views} {
  global balance_corner
  set block [ord::get_db_block]
  lassign [top_clock_sinks] sinks partitions
  set tree [dict get $partition_views $balance_corner]

  # 1. PARTITION CLOCK PINS
  # Each pin's own leaf buffer takes the flavour that brings the pin closest
  # to the latest pin.
  sta::worst_slack_cmd max
  set pin_times {}
  dict for {name pin} $partitions {
    dict set pin_times $name [corner_arrival $pin clk]
  }
  set latest [tcl::mathfunc::max {*}[dict values $pin_times]]
  puts "BALANCE pins before: [dict map {name time} $pin_times {format %.1f $time}]"
  dict for {name pin} $partitions {
    set leaf [$block findInst partition_clock_[lindex [split $name /] 0]]
    if {$leaf eq "NULL"} {
      error "no trunk leaf buffer for $name"
    }
    set best_vt [vt_of [[$leaf getMaster] getName]]
    set best_gap [expr {abs($latest - [dict get $pin_times $name])}]
    foreach vt {L R} {
      swap_vt $leaf $vt
      sta::worst_slack_cmd max
      set gap [expr {abs($latest - [corner_arrival $pin clk])}]
      if {$gap < $best_gap} {
        set best_gap $gap
        set best_vt $vt
      }
    }
    swap_vt $leaf $best_vt
    puts [format "BALANCE pins: %s leaf %s, %.1f ps from the latest" $name \
      [[$leaf getMaster] getName] $best_gap]
  }
  sta::worst_slack_cmd max
  dict for {name pin} $partitions {
    dict set pin_times $name [corner_arrival $pin clk]
  }
  lassign [extremes $pin_times] pin_min pin_max
  puts "BALANCE pins after: [dict map {name time} $pin_times {format %.1f $time}]"
  set inside_min [expr {$pin_min + [dict get $tree min]}]
  set inside_max [expr {$pin_max + [dict get $tree max]}]

  # 2. SPREAD OF THE TOP'S REGISTERS
  # The earliest sink's buffers are slowed one flavour at a time, the one
  # nearest the root first, as long as none of that buffer's sinks would
  # become the latest. A step is estimated at 12 ps and then measured. It is
  # undone when the latest sink moved, or when the worst slew at the
  # buffer's sinks passed 55 ps and rose more than 0.5 ps.
  set below {}
  dict for {name pin} $sinks {
    foreach inst [clock_ancestors [db_iterm $pin]] {
      dict lappend below [$inst getName] $name
    }
  }
  set times [measure_sinks $sinks]
  lassign [extremes $times] top_min top_max
  puts [format "BALANCE registers before: %.1f to %.1f (%d sinks); partitions inside %.1f to %.1f" \
    $top_min $top_max [dict size $times] $inside_min $inside_max]
  set blocked {}
  for {set step 0} {$step < 120} {incr step} {
    set earliest [lindex [lsort -real -stride 2 -index 1 $times] 0]
    set chain [lreverse [clock_ancestors [db_iterm [dict get $sinks $earliest]]]]
    set chosen ""
    foreach inst $chain {
      set name [$inst getName]
      if {![register_tree_buffer $inst] || [dict exists $blocked $name] || [slower_vt $inst] eq ""} {
        continue
      }
      set latest_below [tcl::mathfunc::max {*}[lmap sink [dict get $below $name] {dict get $times $sink}]]
      if {$latest_below + 12.0 <= $top_max} {
        set chosen $inst
        break
      }
    }
    if {$chosen eq ""} {
      puts "BALANCE registers: no buffer above $earliest can be slowed"
      break
    }
    set name [$chosen getName]
    set old_vt [vt_of [[$chosen getMaster] getName]]
    set names [dict get $below $name]
    set slew_before [sinks_slew $names $sinks]
    swap_vt $chosen [slower_vt $chosen]
    set new_times [measure_sinks $sinks]
    lassign [extremes $new_times] new_min new_max
    set slew_after [sinks_slew $names $sinks]
    if {$new_max > $top_max + 0.5 || ($slew_after > 55.0 && $slew_after > $slew_before + 0.5)} {
      swap_vt $chosen $old_vt
      dict set blocked $name 1
      puts [format "BALANCE registers: %s back to %s (latest %.1f, slew %.1f)" $name $old_vt $new_max $slew_after]
      set times [measure_sinks $sinks]
      continue
    }
    set times $new_times
    set top_min $new_min
    set top_max $new_max
    puts [format "BALANCE registers: %s to %s over %d sinks, now %.1f to %.1f" $name \
      [[$chosen getMaster] getName] [llength $names] $top_min $top_max]
  }

  # 3. MEAN
  # The delay chain at the register tree's root moves every top register
  # together. Its buffers are slowed one flavour at a time while that brings
  # the mean arrival at the top's registers (RAMs left out, as the port
  # budgets count it) nearer the partitions' registers' mean, which is their
  # pins' mean arrival plus the view's mean register latency. The port
  # budgets then count from the same time in the top's sign-off, which takes
  # the top's registers only, and in flat timing, which takes every register.
  set pin_mean [expr {[tcl::mathop::+ {*}[dict values $pin_times]] / double([dict size $pin_times])}]
  # The arrivals here are late ones, under the SDC's 5% late derate, and the
  # view's mean lies midway between early and late, so it is scaled by 1.05.
  set target [expr {$pin_mean + 1.05 * [dict get $tree mean]}]
  set flops {}
  dict for {name pin} $sinks {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
      dict set flops $name $pin
    }
  }
  set top_mean [mean_of [measure_sinks $flops]]
  puts [format "BALANCE mean before: top registers %.1f, partitions' registers %.1f" $top_mean $target]
  set chain [lsort -dictionary [lmap inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]]} { $inst getName } else { continue }
  }]]
  foreach round {1 2} {
    foreach name $chain {
      set inst [$block findInst $name]
      set vt [slower_vt $inst]
      if {$vt eq ""} {
        continue
      }
      set old_vt [vt_of [[$inst getMaster] getName]]
      swap_vt $inst $vt
      set new_mean [mean_of [measure_sinks $flops]]
      if {abs($new_mean - $target) < abs($top_mean - $target)} {
        set top_mean $new_mean
        puts [format "BALANCE mean: %s to %s, top registers %.1f, target %.1f" $name \
          [[$inst getMaster] getName] $top_mean $target]
      } else {
        swap_vt $inst $old_vt
      }
    }
  }
  puts [format "BALANCE mean after: top registers %.1f, partitions' registers %.1f" $top_mean $target]
  set times [measure_sinks $sinks]
  lassign [extremes $times] top_min top_max
  set low [expr {min($top_min, $inside_min)}]
  set high [expr {max($top_max, $inside_max)}]
  puts [format "BALANCE after: registers %.1f to %.1f, partitions inside %.1f to %.1f, through the hierarchy %.1f ps at %s" \
    $top_min $top_max $inside_min $inside_max [expr {$high - $low}] $balance_corner]
}
