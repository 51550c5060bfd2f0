source $::env(FLOW_DIR)/common/kit.tcl
read_db $::env(SOURCE)
set view $::env(VIEW)

# ABSTRACT
# Pins on M3 and M5, the M6 supply pins, and every routing layer blocked
# where it is used.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULT)
  exit
}

# TIMING VIEW
# One corner a session: with several loaded, the fast view was written with
# the slow corner's clock-to-output.
set macro_libs [lmap master {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
  string cat $kit_lib_dir/$master.lib
}]
read_kit_liberty [list $view] $macro_libs
read_spef $::env(SPEF)

# The model would count the clock port's driving cell into every arc, and
# the top adds its own driver, so the SDC is read without set_driving_cell.
# Its port delays are left out of the session as well: the model counts from
# the clock port and reads none of them, and the derated input checks below
# set their own.
set source [open $::env(SDC)]
set constraints [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set view_sdc [file rootname $::env(RESULT)].sdc
set target [open $view_sdc w]
puts -nonewline $target $constraints
close $target
regsub -all -line {^\s*set_(input|output)_delay\M.*$} $constraints {} constraints
set session_sdc [file rootname $::env(RESULT)]_session.sdc
set target [open $session_sdc w]
puts -nonewline $target $constraints
close $target

set ::clock_tree_built 1
read_sdc $session_sdc
# Scan enable keeps its arcs, so the top can time it in both modes.
unset_case_analysis [get_ports scan_en]
report_clock_latency
write_timing_model -library_name lrb_channel_$view -cell_name lrb_channel $::env(RESULT)

# MEAN REGISTER LATENCY
# The registers' mean clock arrival from the clock pin, midway between early
# and late, as the port budgets count it. The top's clock balance brings its
# own registers' mean to the partitions' clock pins plus this figure, so that
# the port budgets' reference is the same in the top's sign-off, which takes
# the mean over the top's registers, and in flat timing, which takes it over
# every register.
set target [open [file rootname $::env(RESULT)]_latency.txt w]
puts $target [format "mean_register_latency %.3f" [mean_clock_arrival clk]]
close $target

# DERATED INPUT CHECKS
# write_timing_model leaves the SDC's timing derates out of the inputs'
# setup and hold figures, and gives each one figure at zero input slew. In
# the slow view of the fifth partition ECO, phy_pc0_rx_valid had a setup of
# 64.1 ps (fall) and a hold of 93.1 ps (rise): the nominal figures. The
# partition's own derated paths gave 77.0 and 109.9 ps at zero slew, and a
# setup of 90.3 ps at 36 ps of slew, which is what the top's hold cells
# drive; flat timing through the hierarchy read that pin's path 25 ps worse
# than the top did with the view. Both checks are therefore measured here on
# the derated paths, with each input launched at the clock port's edge
# (input delay 0, no uncertainty; the top adds its own): setup is the period
# less the slack, as a table over the input's slew, and hold is the
# negative hold slack at zero slew, where it is largest. The output arcs
# need no change: the top derates the model's delays as cell delays.
set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock $clock $inputs
set slews {0 15 30 60 120}
set setup {}
set hold {}
proc finite {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}
foreach slew $slews {
  set_input_transition $slew $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set slack [get_property $port slack_max_$edge]
      dict lappend setup $name,$edge [expr {[finite $slack] ? $period - $slack : ""}]
      if {$slew == 0} {
        set slack [get_property $port slack_min_$edge]
        dict set hold $name,$edge [expr {[finite $slack] ? -$slack : ""}]
      }
    }
  }
}

# The model's scalars are replaced in its file; a pin whose model has a
# check that the paths do not give, or the reverse, stops the view.
set source [open $::env(RESULT)]
set lines [split [read $source] "\n"]
close $source
set template_name derated_setup_slew
set result {}
set pin ""
set group {}
set replaced {setup 0 hold 0}
set pins_with_checks {}
proc format_values {values} {
  join [lmap value $values { format %.5f $value }] ", "
}
foreach line $lines {
  if {[llength $group]} {
    lappend group $line
    if {$line ne "$group_indent\}"} {
      continue
    }
    set text [join $group "\n"]
    set group {}
    if {[regexp {timing_type : (setup|hold)_rising;} $text -> check]} {
      dict set pins_with_checks $pin 1
      foreach edge {rise fall} {
        set key $pin,$edge
        set figures [dict get [set $check] $key]
        if {$figures eq "" || [lsearch -exact $figures ""] >= 0} {
          error "view $view: $pin has a $check check in the model but no $edge path"
        }
        if {$check eq "setup"} {
          set body "${edge}_constraint($template_name) \{\n$group_indent    values(\"[format_values $figures]\");\n$group_indent  \}"
        } else {
          set body "${edge}_constraint(scalar) \{\n$group_indent    values(\"[format_values [list $figures]]\");\n$group_indent  \}"
        }
        set pattern "${edge}_constraint\\(scalar\\) \\\{\\n\\s*values\\(\"\[^\"\]*\"\\\);\\n\\s*\\\}"
        if {[regsub $pattern $text $body text] != 1} {
          error "view $view: cannot read the $check $edge figure of $pin"
        }
      }
      dict incr replaced $check
    }
    lappend result $text
    continue
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name]} {
    set pin $name
  } elseif {[regexp {^(\s*)timing\(\) \{$} $line -> group_indent]} {
    set group [list $line]
    continue
  } elseif {[regexp {^(\s*)lu_table_template\(template_1\) \{$} $line -> indent]} {
    lappend result "${indent}lu_table_template($template_name) \{" \
      "${indent}  variable_1 : constrained_pin_transition;" \
      "${indent}  index_1(\"[format_values $slews]\");" "${indent}\}"
  }
  lappend result $line
}
foreach port $inputs {
  set name [get_full_name $port]
  set timed [expr {[lindex [dict get $setup $name,rise] 0] ne "" || [lindex [dict get $setup $name,fall] 0] ne ""}]
  if {$timed && ![dict exists $pins_with_checks $name]} {
    error "view $view: $name has paths but no check in the model"
  }
}
if {[dict get $replaced setup] == 0 || [dict get $replaced hold] == 0} {
  error "view $view: no setup or hold check replaced"
}
set target [open $::env(RESULT) w]
puts -nonewline $target [join $result "\n"]
close $target
puts "view $view: setup checks of [dict get $replaced setup] inputs and hold checks of\
  [dict get $replaced hold] derated, over input slews of $slews ps"
foreach name {phy_pc0_rx_valid ctl_pc0_wr_valid} {
  foreach edge {rise fall} {
    puts "view $view: $name $edge setup [format_values [dict get $setup $name,$edge]] hold\
      [format %.5f [dict get $hold $name,$edge]]"
  }
}
