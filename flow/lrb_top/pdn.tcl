source $::env(FLOW_DIR)/common/grid_feed.tcl
read_db $::env(SOURCE)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH
# M8 and M9 carry the mesh; the bumps land on the M9 straps, one rail every
# 22.5 um so that each rail has a bump site every 45 um. M7 straps over the
# whole die cross the partitions' M6 supply pins, since M6 and M8 both run
# horizontally. The strip, band and channels reach M7 through M5 and M6 straps
# laid like the partition's own.
#
# M8 and M9 carry no signals, so they are wide: M8 at its 2 um maximum, 1 um
# apart, and M9 at the deck's 2 um maximum, VDD and VSS alternating every
# 4.5 um. A bump's 16 um pad covers two straps of its net, 9 um apart. With
# 1.6 um straps, the drop with each partition's power spread over its area
# was 2.1% against the top's 1.6%; 8 um M9 straps under each bump read 1.1%
# but break the deck's M9 width rule (runs/top_ir_1.rst,
# runs/top_route_3.rst). Four 2 um straps 1.2 um apart in place of each 8 um
# one were not built: pdngen kept only every other strap of such a group.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.02
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.50
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.5 -pitch 9.0 -offset 2.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the M8-M9 via spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The partition's M6 straps are its supply pins; the die-wide M7 straps land
# on them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lrb_channel -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# TOP RAMS
set ram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "lrb_channel"} {
    lappend ram_masters [$master getName]
  }
}
# Wide M5 straps over each RAM, as in the partition, where the core straps
# alone left the RAMs with the worst drop.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells [lsort -unique $ram_masters] \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid rams -layer M5 -width 0.408 -spacing 0.24 -pitch 2.16 -offset 0.1
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# BUMP SITES
# A site every 45 um along each rail and 45 um up the die, for the IR
# analysis's feed points: VSS pads centred between the first two VSS straps
# and every fifth pair after, VDD pads 22.5 um to their right, so that a
# rail's sites are 45 um apart both ways. A site is the centre of a 16 um pad
# and must have a strap of its net 4.5 um to each side. The last row is
# pulled in to keep the pad on the die.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set straps {}
foreach net_name {VDD VSS} {
  dict set straps $net_name {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict set straps $net_name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] 1
      }
    }
  }
}
proc has_strap {net_strap_list x} {
  foreach strap $net_strap_list {
    if {abs($strap - $x) < 0.01} {
      return 1
    }
  }
  return 0
}
set first_vss [tcl::mathfunc::min {*}[dict keys [dict get $straps VSS]]]
set channel [open $::env(BUMPS) w]
foreach net_name {VDD VSS} start [list [expr {$first_vss + 27.0}] [expr {$first_vss + 4.5}]] {
  set sites 0
  for {set x $start} {$x + 5.5 < $die_width} {set x [expr {$x + 45.0}]} {
    foreach side {-4.5 4.5} {
      if {![has_strap [dict keys [dict get $straps $net_name]] [expr {$x + $side}]]} {
        error "$net_name: no M9 strap at [expr {$x + $side}] for the pad at $x"
      }
    }
    for {set y 22.5} {$y < $die_height} {set y [expr {$y + 45.0}]} {
      set site [expr {min($y, $die_height - 10.0)}]
      puts $channel [format "%s M9 %.3f %.3f" $net_name $x $site]
      incr sites
    }
  }
  puts "$net_name bump sites: $sites"
}
close $channel

# Rows with a rail that no via stack reaches within two strap pitches.
block_unfed_rows 4.32

write_db $::env(RESULT)
