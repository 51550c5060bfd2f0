# Static IR drop of the top with each partition's current spread over its area.
#
# The sign-off analysis gives a hardened partition's whole power to one point
# of each of its M6 supply pins, on the partition's centre line, so that every
# strap carries its share to the top's grid through the one V6 crossing beside
# that line. Here each partition is cut into tiles, each a block of its own
# with the partition's M6 pins inside it and the power of the partition's
# instances under it (scripts/ir_tiles.py), and the grid is solved again.

proc fail {message} {
  puts "IR SPREAD FAIL: $message"
  exit 1
}

foreach name {PHASE DB TILES BUMPS POWER RC_FILE SUPPLY LIMIT_PCT REPORT_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {DB TILES BUMPS POWER RC_FILE} {
  if {![file isfile $::env($name)]} {
    fail "missing $::env($name)"
  }
}

# TILED DATABASE
# The timer knows only the masters that were read with the database, so the
# tiles are written to a database of their own and solved in a second session.
set tiled_db $::env(REPORT_DIR)/tiled.odb
set tile_file $::env(REPORT_DIR)/tiles.power
if {$::env(PHASE) eq "tiles"} {
  read_db $::env(DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set tile_watts {}

  # TILES
  set tiles {}
  set tile_power 0.0
  set source [open $::env(TILES)]
  while {[gets $source line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 7} {
      fail "unparsed line in $::env(TILES): $line"
    }
    lappend tiles $line
    set tile_power [expr {$tile_power + [lindex $line 6]}]
  }
  close $source
  if {[llength $tiles] == 0} {
    fail "no tiles in $::env(TILES)"
  }

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lrb_channel"} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != 4} {
    fail "found [llength $partitions] partitions, not 4"
  }
  set partition_master [[lindex $partitions 0] getMaster]

  # One block master a tile, holding the partition's supply pins inside it.
  set library [odb::dbLib_create [ord::get_db] ir_tiles $tech]
  set masters {}
  foreach tile $tiles {
    lassign $tile column row x0 y0 x1 y1 power
    set box_x0 [ord::microns_to_dbu $x0]
    set box_y0 [ord::microns_to_dbu $y0]
    set box_x1 [ord::microns_to_dbu $x1]
    set box_y1 [ord::microns_to_dbu $y1]
    set master [odb::dbMaster_create $library tile_${column}_${row}]
    $master setType BLOCK
    $master setWidth [expr {$box_x1 - $box_x0}]
    $master setHeight [expr {$box_y1 - $box_y0}]
    foreach supply {VDD VSS} {
      set partition_term [$partition_master findMTerm $supply]
      if {$partition_term eq "NULL"} {
        fail "the partition has no $supply pin"
      }
      set term [odb::dbMTerm_create $master $supply INOUT [$partition_term getSigType]]
      set pin [odb::dbMPin_create $term]
      set count 0
      foreach partition_pin [$partition_term getMPins] {
        foreach box [$partition_pin getGeometry] {
          set left [expr {max([$box xMin], $box_x0)}]
          set right [expr {min([$box xMax], $box_x1)}]
          set bottom [expr {max([$box yMin], $box_y0)}]
          set top [expr {min([$box yMax], $box_y1)}]
          if {$right > $left && $top > $bottom} {
            odb::dbBox_create $pin [$box getTechLayer] [expr {$left - $box_x0}] [expr {$bottom - $box_y0}] \
              [expr {$right - $box_x0}] [expr {$top - $box_y0}]
            incr count
          }
        }
      }
      if {$count == 0} {
        fail "tile $column $row holds no $supply pin"
      }
    }
    $master setFrozen
    lappend masters $master $tile
  }

  # Each partition gives up its supply pins to its tiles.
  foreach partition $partitions {
    if {[$partition getOrient] ne "R0"} {
      fail "[$partition getName] is not placed R0"
    }
    lassign [$partition getOrigin] origin_x origin_y
    foreach supply {VDD VSS} {
      set net [$block findNet $supply]
      [$partition findITerm $supply] disconnect
      foreach {master tile} $masters {
        lassign $tile column row x0 y0 x1 y1 power
        set name "[$partition getName]_tile_${column}_${row}"
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [odb::dbInst_create $block $master $name]
          $inst setOrigin [expr {$origin_x + [ord::microns_to_dbu $x0]}] \
            [expr {$origin_y + [ord::microns_to_dbu $y0]}]
          $inst setPlacementStatus FIRM
          dict set tile_watts $name $power
        }
        [$inst findITerm $supply] connect $net
      }
    }
  }
  puts [format "IR SPREAD: %d partitions in %d tiles each, %.2f mW a partition" \
    [llength $partitions] [llength $tiles] [expr {$tile_power * 1e3}]]

  write_db $tiled_db
  set target [open $tile_file w]
  dict for {name power} $tile_watts {
    puts $target "$name $power"
  }
  close $target
  exit
}

read_db $tiled_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCE
# The kit's per-length figures are for minimum-width wires, so each is scaled
# to ohms a square. M8 and M9 have none, and are taken as M7.
set source [open $::env(RC_FILE)]
set rc_lines [split [read $source] "\n"]
close $source
set sheet {}
foreach line $rc_lines {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer per_um]} {
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    dict set sheet $layer [expr {$per_um * 1000.0 * $width}]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer per_cut]} {
    dict set sheet $layer [expr {$per_cut * 1000.0}]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $sheet $layer]} {
    fail "no resistance for $layer in $::env(RC_FILE)"
  }
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}

# TOP INSTANCE POWER
set watts {}
set source [open $::env(POWER)]
gets $source header
if {[lindex [split $header "\t"] end] ne "total_w"} {
  fail "unexpected header in $::env(POWER)"
}
while {[gets $source line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    fail "unparsed line in $::env(POWER): $line"
  }
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $source

set source [open $tile_file]
while {[gets $source line] >= 0} {
  dict set watts [lindex $line 0] [lindex $line 1]
}
close $source

set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    incr powered
  }
}
puts "IR SPREAD: $powered instances powered"

# BUMPS
# Each bump site feeds the net over a 16 um pad on its M9 strap.
set sites {}
set source [open $::env(BUMPS)]
while {[gets $source line] >= 0} {
  if {[llength $line] != 4} {
    fail "unparsed line in $::env(BUMPS): $line"
  }
  dict lappend sites [lindex $line 0] [lrange $line 1 3]
}
close $source

set worst_pct 0.0
foreach supply {VDD VSS} {
  if {![dict exists $sites $supply]} {
    fail "no bump site for $supply"
  }
  set net [$block findNet $supply]
  set voltage [expr {$supply eq "VDD" ? $::env(SUPPLY) : 0.0}]
  set_pdnsim_net_voltage -net $supply -voltage $voltage

  # The solver feeds a net over its pins, so the die pins become wires and
  # the pads become the pins.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_bumps]
  }
  set pin [odb::dbBPin_create $port]
  set half [ord::microns_to_dbu 8.0]
  foreach site [dict get $sites $supply] {
    lassign $site layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM

  set report $::env(REPORT_DIR)/$supply.voltage.csv
  analyze_power_grid -net $supply -voltage_file $report

  # WORST PIN
  set source [open $report]
  gets $source header
  set worst 0.0
  set where ""
  while {[gets $source line] >= 0} {
    set fields [split $line ","]
    if {[llength $fields] != 6} {
      fail "unparsed line in $report: $line"
    }
    set drop [expr {abs($voltage - [lindex $fields 5])}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 4]
    }
  }
  close $source
  if {$where eq ""} {
    fail "no pin voltage in $report"
  }
  set pct [expr {100.0 * $worst / $::env(SUPPLY)}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts [format "IR SPREAD %s worst %.2f mV (%.2f%%) at %s" $supply [expr {$worst * 1e3}] $pct $where]
}

if {$worst_pct > $::env(LIMIT_PCT)} {
  puts [format "IR SPREAD FAIL: %.2f%% against %.2f%%" $worst_pct $::env(LIMIT_PCT)]
  exit 1
}
puts [format "IR SPREAD PASS: %.2f%% against %.2f%%" $worst_pct $::env(LIMIT_PCT)]
