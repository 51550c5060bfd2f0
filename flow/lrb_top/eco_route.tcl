# DETAILED ROUTE OF AN ECO STAGE
# The incremental detailed route can stop with DRT-1231 (a pin without an
# access point) on a scan-enable pin of a net that the stage did not touch:
# the partition's ECO met it twice, and the top's first ECO on the 150.93 um
# partition met it on u_error_log.gen_fifo[8]...value[6]/SE after 37 seconds
# of routing (runs/top_route_8.rst). The router is run again after taking up
# the wires of the named cell's signal nets; if the same pin is named again,
# the wires of every signal net of cells within 2 um go too; the last try
# routes every signal net again on the guides, as the partition's ECO does.
# Clock nets keep their wires until that last try, since the clock balance
# was measured on them. Any other error stops the stage. After the error the
# router reads pin access and guides for the whole design, so a second try
# works on every net: on the top it routed clean in 37 minutes, against about
# 27 for a route that stays incremental.
proc eco_take_up {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc eco_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_detailed_route {drc_report tag} {
  set block [ord::get_db_block]
  set tries 4
  set last_pin ""
  for {set attempt 1} {$attempt <= $tries} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -or_seed 7 -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      puts "$tag route: routed on try $attempt"
      return
    }
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      error "$tag route: detailed_route stopped: $message"
    }
    # The message escapes brackets as the database's names do; the name is
    # looked up as written, then without the escapes.
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "$tag route: DRT-1231 names $pin, whose cell is not in the design"
    }
    if {$attempt == $tries - 1} {
      set nets {}
      foreach net [$block getNets] {
        if {![$net isSpecial]} {
          lappend nets $net
        }
      }
      puts "$tag route: DRT-1231 at $pin on try $attempt; every signal wire taken up ([eco_take_up $nets] nets)"
    } elseif {$pin eq $last_pin} {
      set box [$inst getBBox]
      set reach [ord::microns_to_dbu 2.0]
      set nets {}
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] + $reach >= [$box xMin] && [$other_box xMin] - $reach <= [$box xMax]
            && [$other_box yMax] + $reach >= [$box yMin] && [$other_box yMin] - $reach <= [$box yMax]} {
          lappend nets {*}[eco_signal_nets $other]
        }
      }
      puts "$tag route: DRT-1231 at $pin again on try $attempt; wires of [eco_take_up $nets] nets within 2 um taken up"
    } else {
      puts "$tag route: DRT-1231 at $pin on try $attempt; wires of [eco_take_up [eco_signal_nets $inst]] nets of its cell taken up"
    }
    set last_pin $pin
  }
  error "$tag route: detailed_route stopped with DRT-1231 on each of $tries tries"
}
