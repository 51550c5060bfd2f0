# TIE CELLS
# Tied inputs get a tie cell beside them, in place of one tie cell driving
# pins across the die.
proc repair_ties {} {
  set tie_ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          dict set tie_ports "[$master getName]/[$mterm getName]" 1
        }
      }
    }
  }
  foreach port [dict keys $tie_ports] {
    repair_tie_fanout -separation 1.0 $port
  }
  share_ties 4.0 8
}

# Neighbouring pins of one RAM's write mask, or port buffers of outputs tied
# low, need no tie cell each. A tie keeps up to max_loads loads whose own
# ties stood within reach of it, and the others are removed.
proc share_ties {reach max_loads} {
  set block [ord::get_db_block]
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend ties [list [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
    }
  }
  set ties [lsort -real -index 1 [lsort -real -index 2 $ties]]
  set ties [lsort -index 0 $ties]

  set count [llength $ties]
  set removed {}
  set before $count
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $ties $i] master x y keeper
    if {[dict exists $removed $keeper]} {
      continue
    }
    set net [tie_net $keeper]
    set loads [llength [tie_loads $keeper]]
    for {set j [expr {$i + 1}]} {$j < $count && $loads < $max_loads} {incr j} {
      lassign [lindex $ties $j] other_master other_x other_y other
      if {$other_master ne $master || $other_x - $x > $reach} {
        break
      }
      if {[dict exists $removed $other] || abs($other_y - $y) + $other_x - $x > $reach} {
        continue
      }
      set moved [tie_loads $other]
      if {$loads + [llength $moved] > $max_loads} {
        continue
      }
      set other_net [tie_net $other]
      foreach load $moved {
        $load disconnect
        $load connect $net
      }
      dict set removed $other 1
      odb::dbInst_destroy $other
      odb::dbNet_destroy $other_net
      incr loads [llength $moved]
    }
  }
  puts "share_ties: [expr {$before - [dict size $removed]}] tie cells kept of $before"
}

proc tie_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "tie cell [$inst getName] has no output"
}

proc tie_loads {inst} {
  set net [tie_net $inst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  return $loads
}
