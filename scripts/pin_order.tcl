read_db $::env(DB)
set prefix $::env(PREFIX)
set edges $::env(EDGES)

set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]

proc fail {message} {
  global level
  puts "PIN ORDER $level FAIL: $message"
  exit 1
}

proc microns {value origin} {
  format %.3f [ord::dbu_to_microns [expr {$value - $origin}]]
}

# PSEUDO-CHANNEL OF A PORT
# Ports named *_pcN_* belong to pseudo-channel N, numbered 0 and 1 in the
# partition and 0 to 7 at the top, where partition u_channelC carries 2C and
# 2C+1. Clock, reset, scan, configuration, ring and retry-lane ports serve
# both or all of them. A port that matches neither rule fails the table.
if {$level eq "lrb_channel"} {
  set pseudo_channels 2
  set shared_ports {clk rst_n scan_en scan_in scan_out cfg_*}
  set header "pseudo_channel"
} elseif {$level eq "lrb_top"} {
  set pseudo_channels 8
  set shared_ports {clk rst_n scan_en scan_in scan_out ring_* phy_rty_*}
  set header "partition,pseudo_channel"
} else {
  fail "no pseudo-channel rule for level $level"
}

proc channel_fields {name} {
  global level pseudo_channels shared_ports header block
  set base [regsub {\[[0-9]+\]$} $name ""]
  if {[regexp {^[a-z]+_pc([0-9]+)_} $base -> number]} {
    if {$number >= $pseudo_channels} {
      fail "$name names pseudo-channel $number, but $level has $pseudo_channels"
    }
    if {$level eq "lrb_channel"} {
      return [list $number]
    }
    set partition u_channel[expr {$number / 2}]
    if {[$block findInst $partition] eq "NULL"} {
      fail "$name belongs to $partition, which is not in the database"
    }
    return [list $partition $number]
  }
  foreach pattern $shared_ports {
    if {[string match $pattern $base]} {
      return [lrepeat [llength [split $header ,]] shared]
    }
  }
  fail "$name has no pseudo-channel rule"
}

# PINS BY EDGE
# A pin belongs to the die edge that its shape touches. Supply pins are the
# partition's straps and the top's bump sites, which the grid documents give.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "$name has [llength $bpins] pins"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "$name is not placed"
  }
  set boxes [$bpin getBoxes]
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set touched {}
  if {[$box yMax] == [$die yMax]} { lappend touched top }
  if {[$box yMin] == [$die yMin]} { lappend touched bottom }
  if {[$box xMin] == [$die xMin]} { lappend touched left }
  if {[$box xMax] == [$die xMax]} { lappend touched right }
  if {[llength $touched] != 1} {
    fail "$name touches the die edges {$touched}"
  }
  set edge [lindex $touched 0]
  if {$edge ni $edges} {
    fail "$name is on the $edge edge, which should carry no pins"
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}] $die_x]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}] $die_y]
  set along [expr {$edge in {top bottom} ? $x : $y}]
  set direction [string tolower [$bterm getIoType]]
  dict lappend rows $edge [list $along $name $edge [[$box getTechLayer] getName] $x $y $direction \
    {*}[channel_fields $name]]
}

# ONE FILE AN EDGE
# Rows run left to right on the top and bottom edges, bottom to top on the
# left and right edges.
foreach edge $edges {
  if {![dict exists $rows $edge]} {
    fail "no pins on the $edge edge"
  }
  set ordered [lsort -real -index 0 [dict get $rows $edge]]
  set path ${prefix}_$edge.csv
  set channel [open $path.new w]
  puts $channel "name,edge,layer,x_um,y_um,direction,$header"
  set layers {}
  set groups {}
  foreach row $ordered {
    puts $channel [join [lrange $row 1 end] ,]
    dict incr layers [lindex $row 3]
    dict incr groups [lindex $row end]
  }
  close $channel
  file rename -force $path.new $path
  puts [format "PIN ORDER %s %-6s %5d pins from %.3f to %.3f um, layers %s, pseudo-channels %s" $level $edge \
    [llength $ordered] [lindex $ordered 0 0] [lindex $ordered end 0] $layers \
    [join [lmap {group count} [lsort -dictionary -stride 2 -index 0 $groups] { string cat $group : $count }]]]
}
puts "PIN ORDER $level PASS"
