source $::env(FLOW_DIR)/common/kit.tcl

set macro_masters {fakeregfile_128x64 fakeram_256x64}
read_kit_lefs [concat [lmap master $macro_masters {string cat $platform_dir/lef/$master.lef}] [list $::env(ABSTRACT)]]
read_verilog $::env(NETLIST)
link_design lrb_top

set db [ord::get_db]
set partition [$db findMaster lrb_channel]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

# OUTLINE
# Four partitions in a row on a band of PHY port buffers along the bottom
# edge, with the top's own logic in a strip along the top edge. A partition
# pitch of a whole number of 2.16 um steps keeps every copy's M5 straps and
# pins on one grid.
set band 6.48
set strip 49.68 ;# RAM clearance 4.32, RAM 42.0, 3.36 to the edge
set side 4.32
set step 2.16
set channel [expr {floor(($partition_width + 12.0) / $step) * $step - $partition_width}]
if {$channel < 8.0} {
  error "channel of $channel um between partitions"
}
set die_width [expr {2 * $side + 4 * $partition_width + 3 * $channel}]
set die_height [expr {ceil(($band + $partition_height + $strip) / $step) * $step}]
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set centre [expr {$die_width / 2.0}]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# PARTITIONS
# Partition C carries pseudo-channels 2C and 2C+1; copies stand in name
# order from the left, all in R0 so that every copy has the same pin order.
set partitions [instances_of lrb_channel]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set x $side
foreach inst $partitions {
  place_at $inst $x $band R0
  set x [expr {$x + $partition_width + $channel}]
}

# TOP RAMS
# The error log and the retry queue stand in the strip either side of the
# centre, pins towards the logic between them. The kit puts every RAM pin on
# the left edge, so the left RAM is mirrored.
# The RAMs stand nearly the strip's full height. With 13 um between them, the
# clock gates of the log's event FIFOs landed there, and their nets found no
# room on M4 to M7 among the RAMs' pin wiring (3 ns of slew at global route).
# Their bottom edge stays at least 4.32 um above the partitions, so that the
# partition clock trunk in the first row and the M6 straps beside it pass
# under them. At 2.43 um the trunk's root net was routed 46 um up and over
# the log RAM, and the partition clock pins spread by 50 ps at global route.
set strip_bottom [expr {$band + $partition_height}]
set ram_bottom [expr {ceil(($strip_bottom + 4.32) / $step) * $step}]
set gap 19.44
set log_ram [instances_of fakeram_256x64]
set queue [instances_of fakeregfile_128x64]
if {[llength $log_ram] != 1 || [llength $queue] != 1} {
  error "unexpected RAM set at the top"
}
foreach {inst side_sign orient} [list $log_ram -1 MY $queue 1 R0] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y $ram_bottom
  if {$y + $height > $die_height - 3.24} {
    error "[$inst getName] reaches [expr {$y + $height}] um in a die $die_height um high"
  }
  if {$side_sign < 0} {
    set x [expr {$centre - $gap - $width}]
  } else {
    set x [expr {$centre + $gap}]
  }
  place_at $inst [expr {round($x / 0.054) * 0.054}] $y $orient
}

# ROWS AND TAPS
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y 1.08

# PIN WALL CHANNELS AND THE CORRIDOR BELOW THE RAMS
# Global placement leaves free, as in the partition, a 4 um strip in front of
# each RAM's pin wall, and the corridor between the partitions and each RAM
# from the RAM's far edge to that strip. In the make signoff of commit
# 9bf95e4, which had neither, the placer filled the corridor below the
# error-log RAM up to its pin wall; the partition clock trunk's root net
# then went 30 um up and over that RAM at global route (partition clock pins
# 22.2 ps apart), and the detailed route stalled at the RAM's lower pin
# corner with 58 violations after 5 passes. The blockages are soft, so
# legalization, the trunk and later buffering may still use them.
set wall 4.0
foreach inst [concat $log_ram $queue] {
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {$x1 + $wall}]
  } else {
    set x0 [expr {$x0 - $wall}]
  }
  create_blockage -region [list $x0 $strip_bottom $x1 $y1] -soft
  puts [format "KEEPOUT %s: soft blockage %.3f %.3f %.3f %.3f um" [$inst getName] $x0 $strip_bottom $x1 $y1]
}

write_db $::env(RESULT)
