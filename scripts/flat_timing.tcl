source $::env(FLOW_DIR)/common/kit.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set top_netlist $::env(TOP_NETLIST)
set flat_spef $::env(FLAT_SPEF)
set channel_netlist $::env(CHANNEL_NETLIST)
set sdc $::env(SDC)
if {![info exists check_name]} {
  set check_name "FLAT TIMING"
}
set label "[lindex $check_name 0] $mode $corner"
set failures {}

proc fail {message} {
  global label check_name
  puts "$label FAIL: $message"
  puts "$check_name FAIL"
  exit 1
}

proc miss {message} {
  global failures label
  puts "$label MISS: $message"
  lappend failures $message
}

# INPUTS
set ram_masters {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
set ram_libs [lmap master $ram_masters { string cat $kit_lib_dir/$master.lib }]
foreach path [list $top_netlist $flat_spef $channel_netlist $sdc {*}$ram_libs] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}
if {$corner ni {slow fast typical}} {
  fail "unknown corner $corner"
}

# LIBERTY
# One corner a session, so that clock latencies never mix corners. The kit's
# simple cells carry timing groups on output pins, which the reader skips.
suppress_msg 1212
read_kit_liberty [list $corner] $ram_libs

# NETLISTS
read_verilog $top_netlist
read_verilog $channel_netlist
link_design lrb_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == lrb_channel" *] { get_full_name $cell }]]
if {$partitions ne {u_channel0 u_channel1 u_channel2 u_channel3}} {
  fail "partition instances are {$partitions}, not u_channel0 to u_channel3"
}
foreach partition $partitions {
  if {[get_property [get_cells $partition] is_hierarchical] != 1} {
    fail "$partition is not linked to the partition netlist"
  }
}

# Taps and fillers have no Liberty and stay black boxes; any other cell
# without a timing model would hide paths.
set masters {}
set leaf_count 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  dict incr masters [get_property $cell ref_name]
  incr leaf_count
}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    fail "no Liberty for $master ([dict get $masters $master] instances)"
  }
}
puts "$label instances $leaf_count"

# PARASITICS
# One file for the whole block (scripts/flat_spef.py): read side by side, the
# top's file and each partition's kept a net that crosses a partition pin by
# its driver's side only, and lost the other side's wire and loads.
read_spef $flat_spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's SDC derates only its own two RAMs, so the partitions' RAMs get
# the same 10% here. The 5% cell and net derates are set again as well, so
# the check does not rest on the SDC for them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set ram_cells [get_lib_cells [lmap master $ram_masters { string cat */$master }]]
set_timing_derate -early 0.90 -cell_delay $ram_cells
set_timing_derate -late 1.10 -cell_delay $ram_cells

# SCAN ENABLE IN SHIFT
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift. Where scan_en is held at 1,
# the constant is moved from the port to the scan flops it reaches through
# buffers and inverters, and the clock gates' SE pins are left free. Any
# other load of scan_en stops the check.
set released_gates {}
set scan_enable [sta::find_pin scan_en]
if {[sta::pin_case_logic_value $scan_enable] eq "1"} {
  set flop_pins {0 {} 1 {}}
  set queue [list [list $scan_enable 1]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] pin value
    set queue [lrange $queue 1 end]
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set to [$edge to_pin]
      set name [get_full_name $to]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[$edge role] ne "wire"} {
        set ref [get_property [$to instance] ref_name]
        lappend queue [list $to [expr {[string match INV* $ref] ? 1 - $value : $value}]]
        continue
      }
      set ref [get_property [$to instance] ref_name]
      set port [lindex [split $name /] end]
      if {[regexp {^(BUF|HB|INV)} $ref]} {
        lappend queue [list $to $value]
      } elseif {[string match SDF* $ref] && $port eq "SE"} {
        dict lappend flop_pins $value $to
      } elseif {[string match ICG* $ref] && $port eq "SE"} {
        dict set released_gates $name 1
      } else {
        fail "scan_en reaches $name ($ref), which the shift set-up does not handle"
      }
    }
    $edges finish
  }
  unset_case_analysis [get_ports scan_en]
  foreach value {0 1} {
    if {[llength [dict get $flop_pins $value]]} {
      set_case_analysis $value [dict get $flop_pins $value]
    }
  }
  puts "$label scan_en held at the SE pins of [llength [dict get $flop_pins 1]] flops,\
    [dict size $released_gates] clock gates left free"
}

# A set_load read after the parasitics is timed wrongly until they are read
# again, so the file, which holds the port nets, is read once more.
read_spef $flat_spef

# ANNOTATION
# Every load of an annotated driver must be in its network, on either side
# of a partition pin. Only drivers with a load count as unannotated (unused
# RAM outputs have none).
proc scope {pin} {
  global partitions
  set head [lindex [split $pin /] 0]
  expr {$head in $partitions ? $head : "top"}
}

set annotation_file $report.annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set lines [split [read $channel] "\n"]
close $channel
set section ""
set counts {}
set unannotated {}
set partial {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> pin]} {
    set driver $pin
    if {$section eq "unannotated"} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net eq "" || [llength [get_pins -of_objects $net]] > 1} {
        lappend unannotated $pin
      }
    }
  } elseif {[regexp {^  (\S+)$} $line -> pin] && $section eq "partially unannotated"} {
    lappend partial "$driver -> $pin"
  } elseif {[string trim $line] ne ""} {
    fail "unexpected line in $annotation_file: $line"
  }
}
if {[dict size $counts] != 2} {
  fail "cannot read $annotation_file"
}
puts "$label unannotated loaded drivers [llength $unannotated], loads missing from their driver's network [llength $partial]"
if {[llength $unannotated]} {
  miss "[llength $unannotated] loaded nets without parasitics, first [lrange $unannotated 0 4]"
}
if {[llength $partial]} {
  miss "[llength $partial] loads without parasitics, first [lrange $partial 0 4]"
}

# The clock check shares this session and goes on from here.
if {[info exists session_only]} {
  return
}

# SLACK
set figures {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    fail "no $check slack"
  }
  lappend figures [format "%s_wns %.1f %s_tns %.1f" $check $worst $check $total]
  if {$worst < 0} {
    miss [format "%s WNS %.1f ps, TNS %.1f ps" $check $worst $total]
  }
}
puts "$label [join $figures]"

# UNCONSTRAINED ENDPOINTS
# check_setup also lists endpoints bounded only by set_max_delay from an
# unclocked port (the reset synchronizers), so each listed endpoint is
# searched again. Clock gates released from scan_en above are held in
# silicon, and their SE pins are left out.
set unconstrained_file $report.unconstrained
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set channel [open $unconstrained_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set listed 0
set expected 0
set unconstrained {}
foreach line $lines {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> expected]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    if {[string trim $line] ne ""} {
      fail "unexpected line in $unconstrained_file: $line"
    }
    continue
  }
  incr listed
  if {[dict exists $released_gates $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "cannot find unconstrained endpoint $name"
  }
  set bound [find_timing_paths -to $pin -path_delay max]
  if {[llength $bound] && ![[lindex $bound 0] is_unconstrained]} {
    puts [format "%s endpoint %s bounded by set_max_delay, slack %.1f" $label $name \
      [get_property [lindex $bound 0] slack]]
    continue
  }
  lappend unconstrained $name
}
if {$expected != $listed} {
  fail "$unconstrained_file gives $expected unconstrained endpoints but lists $listed"
}
puts "$label unconstrained endpoints [llength $unconstrained]"
if {[llength $unconstrained] > 0} {
  miss "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 4]"
}

# PARTITION BOUNDARY
# Worst setup and hold through each group of partition pins. A group that no
# constrained path crosses is reported, since it should have one.
set paths_file $report.paths
set groups {rty_* log_* cfg_* rst_n scan_in* scan_out* ctl_* phy_*}
set channel [open $paths_file w]
close $channel
foreach group $groups {
  set pins [get_pins [lmap partition $partitions { string cat $partition/$group }]]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      miss "no constrained $check path through $group"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    puts [format "%s boundary %-9s %s slack %.1f from %s to %s" $label $group $check $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    if {$slack < 0} {
      miss [format "%s slack %.1f ps through %s" $check $slack $group]
    }
    report_checks -through $pins -path_delay $side -format full_clock_expanded \
      -fields {slew cap input_pin} -digits 1 >> $paths_file
  }
}

# Every partition pin but clk and scan_en must carry a constrained path:
# some cell pin on its net, inside or outside, has a finite slack. Pins held
# constant, or with nothing on one side, are counted apart.
set coverage {}
set untimed {}
foreach partition $partitions {
  foreach boundary [get_pins $partition/*] {
    set port [$boundary port_name]
    if {$port in {clk scan_en}} {
      continue
    }
    set group [regsub {^(rst_n|[a-z]+_).*} $port {\1}]
    set inside 0
    set outside 0
    set driver ""
    set slack ""
    set iterator [$boundary connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_leaf]} {
        continue
      }
      if {[scope [get_full_name $pin]] eq $partition} {
        incr inside
      } else {
        incr outside
      }
      if {[$pin is_driver]} {
        set driver $pin
      }
      foreach side {slack_max slack_min} {
        set value [get_property $pin $side]
        if {[string is double -strict $value] && abs($value) < 1e20} {
          set slack $value
        }
      }
    }
    $iterator finish
    if {!$inside || !$outside || $driver eq ""} {
      dict incr coverage "$group open"
    } elseif {$slack ne ""} {
      dict incr coverage "$group timed"
    } elseif {[sta::pin_sim_logic_value $driver] in {0 1}} {
      dict incr coverage "$group constant"
    } else {
      dict incr coverage "$group untimed"
      lappend untimed [get_full_name $boundary]
    }
  }
}
foreach key [lsort [dict keys $coverage]] {
  puts "$label boundary pins $key [dict get $coverage $key]"
}
if {[llength $untimed]} {
  miss "[llength $untimed] partition pins carry no constrained path, first [lrange $untimed 0 4]"
}

# WORST PATHS
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pin} -digits 1 >> $paths_file
}

# VERDICT
if {[llength $failures]} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
