set level $::env(LEVEL)
set corner $::env(CORNER)
set report $::env(REPORT)
set ::env(MODE) func
set check_name "PORT LATENCY"
set label "PORT $level $corner"

proc fail {message} {
  global label check_name
  puts "$label FAIL: $message"
  puts "$check_name FAIL"
  exit 1
}

# DESIGN
# The top is read flat, both levels with their parasitics, by the flat
# timing check's own loading steps. The partition is read alone.
if {$level eq "lrb_top"} {
  set session_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
  set label "PORT $level $corner"
  if {[llength $failures]} {
    fail "the design is not fully annotated"
  }
} elseif {$level eq "lrb_channel"} {
  source $::env(FLOW_DIR)/common/kit.tcl
  set netlist $::env(CHANNEL_NETLIST)
  set spef $::env(CHANNEL_SPEF)
  set sdc $::env(SDC)
  set ram_libs [lmap master {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
    string cat $kit_lib_dir/$master.lib
  }]
  foreach path [list $netlist $spef $sdc {*}$ram_libs] {
    if {![file readable $path]} {
      fail "missing input $path"
    }
  }
  if {$corner ni {slow fast typical}} {
    fail "unknown corner $corner"
  }
  suppress_msg 1212
  read_kit_liberty [list $corner] $ram_libs
  read_verilog $netlist
  link_design lrb_channel
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  fail "unknown level $level"
}

# ARRIVALS
# The rising clock arrival at a pin, midway between early and late, so that
# the 5% derates cancel. Arrivals are read from the timing graph, which both
# searches fill first.
worst_slack -max
worst_slack -min

proc rise_arrivals {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
        dict lappend times $clock [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  set means {}
  foreach clock [dict keys $times] {
    set values [dict get $times $clock]
    dict set means $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $means
}

# Latency counts from the clock port, so the SDC's driving cell in front of
# it is taken off.
set clock_ports {}
set source_arrival {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach port [get_property $clock sources] {
    set port_name [get_full_name $port]
    lappend clock_ports $port_name
    set arrivals [rise_arrivals [sta::find_pin $port_name]]
    if {![dict exists $arrivals $name]} {
      fail "no arrival of $name at its port $port_name"
    }
    dict set source_arrival $name [dict get $arrivals $name]
    puts [format "%s %s at its port %.1f ps" $label $name [dict get $arrivals $name]]
  }
}

# REGISTERS BEHIND EACH PORT
# An input's registers are the sequential cells whose data pins it reaches,
# an output's those whose clock pins start a path to it. Constants and
# disabled arcs are traced too, so that scan_en, held at 0 in this mode,
# finds its scan flops.
proc clock_pins_of {instance} {
  set pins {}
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

set latency_cache {}
proc pin_latencies {pin} {
  global latency_cache source_arrival
  set name [get_full_name $pin]
  if {![dict exists $latency_cache $name]} {
    set latencies {}
    dict for {clock arrival} [rise_arrivals $pin] {
      dict set latencies $clock [expr {$arrival - [dict get $source_arrival $clock]}]
    }
    dict set latency_cache $name $latencies
  }
  dict get $latency_cache $name
}

set rows {}
set missing {}
set ranges {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  set clock_pins {}
  set other_ports {}
  if {$direction eq "input"} {
    set ends [sta::get_fanout -from [get_ports $port] -flat -endpoints_only -trace_arcs all]
    foreach end $ends {
      if {[$end is_top_level_port]} {
        lappend other_ports [get_full_name $end]
        continue
      }
      lappend clock_pins {*}[clock_pins_of [$end instance]]
    }
  } elseif {$direction eq "output"} {
    set starts [sta::get_fanin -to [get_ports $port] -flat -startpoints_only -trace_arcs all]
    foreach start $starts {
      if {[$start is_top_level_port]} {
        lappend other_ports [get_full_name $start]
      } elseif {[get_property $start is_register_clock]} {
        lappend clock_pins $start
      } else {
        lappend other_ports [get_full_name $start]
      }
    }
  } else {
    fail "$port is $direction"
  }

  # One row a port and clock: the register clocked last, with the earliest
  # arrival and the count where there are several. scan_en reaches the
  # chains of both clocks.
  set found {}
  set unclocked {}
  foreach pin [lsort -unique $clock_pins] {
    set latencies [pin_latencies $pin]
    if {![dict size $latencies]} {
      lappend unclocked [get_full_name $pin]
    }
    dict for {clock latency} $latencies {
      dict lappend found $clock [list $latency [get_full_name $pin]]
    }
  }
  set note ""
  if {[llength $other_ports]} {
    set note "combinational to port [lindex $other_ports 0]"
  }
  if {[llength $unclocked]} {
    set note [string trim "[llength $unclocked] registers see no clock, first [lindex $unclocked 0]; $note" "; "]
    lappend missing $port
  }
  if {![dict size $found]} {
    if {![llength $unclocked]} {
      set note [string trim "no register; $note" "; "]
      lappend missing $port
    }
    lappend rows [list $port $direction "" $corner "" "" 0 "" $note]
    continue
  }
  dict for {clock registers} $found {
    set registers [lsort -real -index 0 $registers]
    lassign [lindex $registers end] latest register
    set earliest [lindex $registers 0 0]
    lappend rows [list $port $direction $clock $corner $register [format %.1f $latest] [llength $registers] \
      [format %.1f $earliest] $note]
    set group "$clock [regsub {^(ctl|phy|ring|scan|rty|log|cfg)_.*} $port {\1}] $direction"
    dict lappend ranges $group $earliest $latest
  }
}

# TABLE
set channel [open $report.csv.new w]
puts $channel "port,direction,clock,corner,register_pin,latency_ps,registers,earliest_ps,note"
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel
file rename -force $report.csv.new $report.csv

foreach group [lsort [dict keys $ranges]] {
  set values [dict get $ranges $group]
  puts [format "%s %-22s %5d ports, latency %.1f to %.1f ps" $label $group [expr {[llength $values] / 2}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "$label rows [llength $rows], ports without a clocked register [llength $missing]"
if {[llength $missing]} {
  puts "$label MISS: [llength $missing] ports without a clocked register, first [lrange $missing 0 4]"
  puts "$check_name FAIL"
  exit 1
}
puts "$check_name PASS"
