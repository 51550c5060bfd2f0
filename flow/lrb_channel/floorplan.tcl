source $::env(FLOW_DIR)/common/kit.tcl

set macro_masters {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64}
read_kit_lefs [lmap master $macro_masters {string cat $platform_dir/lef/$master.lef}]
read_verilog $::env(NETLIST)
link_design lrb_channel

# OUTLINE
# Routed cells and RAMs of the first full pass, 11,957 um2, at 54% need a
# 148.8 um core. The core is rounded down to whole rows (551 x 0.27 um).
set die_size 150.93
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_margin $core_margin [expr {$die_size - $core_margin}] [expr {$die_size - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set centre [expr {$die_size / 2.0}]

# MACRO GRID
# A macro origin on a multiple of 2.16 um puts it on a row boundary and its
# M4 pins on M4 tracks. x is kept on the placement site.
proc snap {value step direction} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $step}]]
}

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Left-half coordinates; the right half is its mirror image. Pins of every
# kit macro sit on its left edge, so MY turns them to the right.
proc place_half {inst x y orient_left half} {
  global die_size
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  if {$half == 0} {
    set orient $orient_left
    set left $x
  } else {
    set orient [dict get {R0 MY MY R0} $orient_left]
    set left [expr {$die_size - $x - $width}]
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# MACROS
# Per half: replay RAMs on the outer edge above the PHY band, tracker in the
# upper outer corner, the four return buffers two by two at the centre, the
# inner pair back to back with the other half's. Rows within 8 um of the top
# and bottom edges stay free.
set band 8.0
set row_step 2.16
set gap 2.16
set buffer_channel 16.2
foreach half {0 1} {
  set pattern "*u_pc${half}*"
  set replay_data [macros_of fakeram7_64x256 $pattern]
  set replay_entry [macros_of fakeram7_64x28 $pattern]
  set tracker [macros_of fakeregfile_64x64 "${pattern}u_tracker*"]
  set buffers [lsearch -all -inline -not -exact [macros_of fakeregfile_64x64 $pattern] $tracker]
  if {[llength $replay_data] != 1 || [llength $replay_entry] != 1 || [llength $tracker] != 1 || [llength $buffers] != 4} {
    error "pseudo-channel $half: unexpected macro set"
  }

  set y [snap $band $row_step up]
  place_half $replay_data $core_left $y MY $half
  set y [snap [expr {$y + [ord::dbu_to_microns [[$replay_data getMaster] getHeight]] + $gap}] $row_step up]
  place_half $replay_entry $core_left $y MY $half

  set height [ord::dbu_to_microns [[$tracker getMaster] getHeight]]
  set y [snap [expr {$die_size - $band - $height}] $row_step down]
  place_half $tracker $core_left $y MY $half

  # Both columns face their own half. The inner column's pins face a
  # channel wide enough for rows with their own taps.
  set width [ord::dbu_to_microns [[[lindex $buffers 0] getMaster] getWidth]]
  set inner [snap [expr {$centre - $width}] 0.054 down]
  set outer [snap [expr {$inner - $buffer_channel - $width}] 0.054 down]
  set bottom [snap [expr {$die_size / 2.0 - $height}] $row_step down]
  set top [snap [expr {$bottom + $height}] $row_step up]
  foreach buffer $buffers x [list $outer $outer $inner $inner] y [list $top $bottom $top $bottom] {
    place_half $buffer $x $y R0 $half
  }
}

# ROWS AND TAPS
# Rows beside a macro are cut 1 um back; macros stand flush with the core
# edge so that no row narrower than a tap interval is left beside them.
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y 1.08

# PIN WALL CHANNELS
# Global placement leaves the strip in front of each macro pin wall empty, for
# the hold buffers that every RAM input needs after the tree. The blockage is
# soft, so legalization and later buffering may use it.
set channel 4.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $x1 $y0 [expr {$x1 + $channel}] $y1] -soft
  } else {
    create_blockage -region [list [expr {$x0 - $channel}] $y0 $x0 $y1] -soft
  }
}

write_db $::env(RESULT)
