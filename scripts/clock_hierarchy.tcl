set check_name "CLOCK HIERARCHY"
set session_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limit 600.0
set skew_limit 100.0
set clocks {clk ring_clk}

# ARRIVALS
# The rising arrival at a pin, midway between early and late. The 5% derates
# pull the two apart, and neither side alone is the tree's insertion.
proc rise_arrival {pin clock} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] && $name eq $clock} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# Insertion counts from the clock's edge at the port, so it takes in the
# SDC's port driver. Arrivals are read from the timing graph, which both
# searches fill first.
worst_slack -max
worst_slack -min

# SINKS
# Every register and RAM clock pin, in the top and in each partition, the
# registers behind clock gates included.
set sinks {}
set lost {}
foreach pin [all_registers -clock_pins] {
  set ref [get_property [$pin instance] ref_name]
  set name [get_full_name $pin]
  set kind [expr {[string match fake* $ref] ? "ram" : "flop"}]
  set found 0
  foreach clock $clocks {
    set time [rise_arrival $pin $clock]
    if {$time ne ""} {
      dict lappend sinks $clock [list $time $name [scope $name] $kind]
      incr found
    }
  }
  if {!$found} {
    lappend lost $name
  }
}
if {[llength $lost]} {
  miss "[llength $lost] clock pins see no clock, first [lrange $lost 0 4]"
}

# INSERTION AND SKEW
set figures_file $report.sinks
set channel [open $figures_file w]
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no sink"
  }
  set ranked [lsort -real -index 0 [dict get $sinks $clock]]
  set earliest [lindex $ranked 0 0]
  set latest [lindex $ranked end 0]
  set skew [expr {$latest - $earliest}]
  puts [format "%s %s sinks %d insertion %.1f to %.1f skew %.1f" $label $clock [llength $ranked] \
    $earliest $latest $skew]

  set groups {}
  foreach sink $ranked {
    lassign $sink time name level kind
    dict lappend groups "$level $kind" $time
  }
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    puts [format "%s %s %-15s sinks %6d insertion %.1f to %.1f" $label $clock $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  foreach {side picks} [list earliest [lrange $ranked 0 4] latest [lreverse [lrange $ranked end-4 end]]] {
    foreach sink $picks {
      puts [format "%s %s %s %.1f %s" $label $clock $side [lindex $sink 0] [lindex $sink 1]]
    }
  }
  foreach sink $ranked {
    puts $channel [format "%s %.1f %s %s %s" $clock {*}$sink]
  }

  if {$latest > $insertion_limit} {
    set over [llength [lmap sink $ranked { if {[lindex $sink 0] <= $insertion_limit} continue; set sink }]]
    miss [format "%s insertion %.1f ps at %s, %d sinks over %.0f ps" $clock $latest [lindex $ranked end 1] \
      $over $insertion_limit]
  }
  if {$skew > $skew_limit} {
    miss [format "%s skew %.1f ps (%s to %s), over %.0f ps" $clock $skew [lindex $ranked 0 1] \
      [lindex $ranked end 1] $skew_limit]
  }
}
close $channel

# CLOCK-TREE SLEW
# Judged only where the SDC sets a clock-path max transition. Every pin of
# the tree is found by walking the timing graph from the clock's source
# while the pins carry the clock.
set sdc_channel [open $sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
set slew_limit ""
set slew_clocks $clocks
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
    continue
  }
  foreach word [lrange [regsub -all {[\[\]\{\}]} $line " "] 1 end] {
    if {[string is double -strict $word]} {
      set slew_limit $word
      break
    }
  }
  if {$slew_limit eq ""} {
    fail "cannot read the limit in: $line"
  }
  if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
    set slew_clocks [lmap name [split [string trim $names]] { if {$name eq ""} continue; set name }]
  }
}

set tree_pins {}
foreach clock $clocks {
  set queue [list [sta::find_pin $clock]]
  set seen {}
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict lappend tree_pins $clock $pin
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set to [[$edges next] to_pin]
        set name [get_full_name $to]
        if {![dict exists $seen $name] && [sta::is_clock $to]} {
          dict set seen $name 1
          lappend queue $to
        }
      }
      $edges finish
    }
  }
}

foreach clock $clocks {
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin [dict get $tree_pins $clock] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $clock in $slew_clocks && $slew > $slew_limit} {
      lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
  puts [format "%s %s tree pins %d worst slew %.1f ps at %s" $label $clock \
    [llength [dict get $tree_pins $clock]] $worst $worst_pin]
  if {[llength $over]} {
    miss "[llength $over] $clock tree pins over the clock-path max transition of $slew_limit ps, first [lrange $over 0 4]"
  }
}
if {$slew_limit eq ""} {
  puts "$label no set_max_transition -clock_path in [file tail $sdc], so clock-tree slew is printed, not judged"
} else {
  puts "$label clock-path max transition $slew_limit ps on [join $slew_clocks]"
}

# VERDICT
if {[llength $failures]} {
  puts "CLOCK HIERARCHY FAIL"
  exit 1
}
puts "CLOCK HIERARCHY PASS"
