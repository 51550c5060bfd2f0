# M4 PADS OF THE RAM SUPPLY VIAS
# The kit's RAM abstracts draw their M4 supply pins 96 nm tall, four times
# M4's minimum width, and the grid's V4 arrays onto them take that height
# for their M4 pad. The deck allows only odd multiples of the minimum
# (M4.W.3), and since the RAMs have no layout, the pads stand alone in the
# stream: the top's sign-off found 6,312 of them inside the partitions (third
# top route). Each such via gets a copy whose M4 pad is one minimum width
# shorter, centred, which still overlaps the pin and encloses the cuts, and
# every use of the via is swapped for the copy. Nothing else moves.
proc trim_m4_via_pads {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set v4 [$tech findLayer V4]
  set minimum [$m4 getWidth]
  set enclosure [ord::microns_to_dbu 0.011]
  set copies {}
  foreach via [$block getVias] {
    set pad ""
    set cuts {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m4} {
        set pad $box
      } elseif {[$box getTechLayer] eq $v4} {
        lappend cuts $box
      }
    }
    if {$pad eq "" || [llength $cuts] == 0} {
      continue
    }
    set height [expr {[$pad yMax] - [$pad yMin]}]
    if {$height < 2 * $minimum || $height % (2 * $minimum) != 0 || [$pad xMax] - [$pad xMin] < $height} {
      continue
    }
    set centre [expr {([$pad yMax] + [$pad yMin]) / 2}]
    set half [expr {($height - $minimum) / 2}]
    foreach cut $cuts {
      if {[$cut yMax] > $centre + $half - $enclosure || [$cut yMin] < $centre - $half + $enclosure} {
        error "via [$via getName]: its cuts do not fit a pad of [expr {$height - $minimum}]"
      }
    }
    set copy [odb::dbVia_create $block "[$via getName]_M4ODD"]
    foreach box [$via getBoxes] {
      if {$box eq $pad} {
        odb::dbBox_create $copy $m4 [$pad xMin] [expr {$centre - $half}] [$pad xMax] [expr {$centre + $half}]
      } else {
        odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set copies [$via getName] $copy
  }
  set swapped 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      set old {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"
            && [dict exists $copies [[$sbox getBlockVia] getName]]} {
          lappend old $sbox
        }
      }
      foreach sbox $old {
        lassign [$sbox getViaXY] x y
        odb::dbSBox_create $swire [dict get $copies [[$sbox getBlockVia] getName]] $x $y [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        incr swapped
      }
    }
  }
  puts "M4 via pads: [dict size $copies] via definitions copied with odd pads, $swapped vias swapped"
}
