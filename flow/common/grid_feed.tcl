# ROWS THE GRID DOES NOT FEED
# The core grid's M5 straps stop at a macro grid's halo, and pdngen puts no
# via stack on a rail that lies on the halo's lower edge, so the row below a
# macro gets one rail that is fed only along its M1 and M2 followpins, from
# beyond the macro's ends. In the make signoff of the mended RTL (commit
# 3fd98a0) the row under u_pc1's replay RAM was fed so over up to 35 um of M2
# rail, and a clock root buffer and two placement buffers in it read 0.43 to
# 0.52% of VSS drop against the partition's 0.4%.
#
# block_unfed_rows puts a hard placement blockage on every stretch of a row
# that lies farther than reach_um from each M2 via stack on one of its two
# rails. Called after pdngen, so that every later placement, tree and repair
# step keeps cells out of them.
proc block_unfed_rows {reach_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set feeds {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M2"} {
          continue
        }
        dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] \
          [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[dict size $feeds] == 0} {
    error "no M2 via stacks on the supply nets: the grid is not built"
  }
  # Taps and end caps already stand in the rows; the blockages leave them
  # out, since the placement check counts a fixed cell under a blockage as
  # one that is not in a row.
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set ibox [$inst getBBox]
      dict lappend fixed [$ibox yMin] [list [$ibox xMin] [$ibox xMax]]
    }
  }
  set blocked 0
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set gaps {}
    foreach rail [list [$box yMin] [$box yMax]] {
      set xs {}
      if {[dict exists $feeds $rail]} {
        set xs [lsort -integer [dict get $feeds $rail]]
      }
      # The stretches of the row beyond reach of every via on this rail.
      set from $x0
      foreach x $xs {
        if {$x - $reach > $from} {
          lappend gaps [list $from [expr {min($x - $reach, $x1)}]]
        }
        set from [expr {max($from, $x + $reach)}]
      }
      if {$from < $x1} {
        lappend gaps [list $from $x1]
      }
    }
    set cells {}
    if {[dict exists $fixed [$box yMin]]} {
      set cells [lsort -integer -index 0 [dict get $fixed [$box yMin]]]
    }
    set pieces {}
    foreach gap $gaps {
      lassign $gap g0 g1
      foreach cell $cells {
        lassign $cell c0 c1
        if {$c1 <= $g0 || $c0 >= $g1} {
          continue
        }
        if {$c0 > $g0} {
          lappend pieces [list $g0 $c0]
        }
        set g0 [expr {max($g0, $c1)}]
      }
      lappend pieces [list $g0 $g1]
    }
    foreach gap $pieces {
      lassign $gap g0 g1
      if {$g1 <= $g0} {
        continue
      }
      odb::dbBlockage_create $block $g0 [$box yMin] $g1 [$box yMax]
      incr blocked
      set area [expr {$area + ($g1 - $g0) * double([$box yMax] - [$box yMin])}]
      puts [format "GRID row %s unfed from %.3f to %.3f um at y %.3f to %.3f um: blocked" \
        [$row getName] [ord::dbu_to_microns $g0] [ord::dbu_to_microns $g1] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set dbu [ord::microns_to_dbu 1.0]
  puts [format "GRID unfed row stretches blocked: %d, %.1f um2" $blocked [expr {$area / $dbu / $dbu}]]
}
