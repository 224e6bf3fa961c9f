source flow/common.tcl
open_stage 2_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# Rails on M1 with M2 over them, M5 and M6 straps, and the block pins on the M6 straps.
# The M6 straps lie between the bands kept free for the top.
define_pdn_grid -name lane -pins M6
add_pdn_stripe -grid lane -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid lane -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid lane -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $pdn_m6_offset -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

# RESERVED TRACKS
# Bands of whole tracks in the gaps between strap pairs, sized so that together they
# hold the share of the die's tracks, and centred in their gaps.
set layer [[[ord::get_db] getTech] findLayer $reserve_layer]
set pitch [um [$layer getPitch]]
set die [[block] getDieArea]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend straps [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}
set straps [lsort -real -index 0 $straps]
set gaps {}
set previous_top [um [$die yMin]]
foreach strap $straps {
  lassign $strap bottom top
  if {$bottom - $previous_top > 2 * $pitch} {
    lappend gaps [list $previous_top $bottom]
  }
  set previous_top [expr {max($previous_top, $top)}]
}
set wide_gaps [lsort -real -decreasing [lmap gap $gaps { expr {[lindex $gap 1] - [lindex $gap 0]} }]]
set gap_width [lindex $wide_gaps [expr {[llength $wide_gaps] / 2}]]
set chosen {}
set count 0
foreach gap $gaps {
  if {[lindex $gap 1] - [lindex $gap 0] < $gap_width - $pitch} {
    continue
  }
  if {$count % $reserve_gap_step == 0} {
    lappend chosen $gap
  }
  incr count
}
set die_tracks [expr {int(([um [$die yMax]] - [um [$die yMin]]) / $pitch)}]
set band_tracks [expr {int(ceil($die_tracks * $reserve_share / [llength $chosen]))}]
set band_height [expr {$band_tracks * $pitch}]
if {$band_height > $gap_width - 4 * $pitch} {
  error "reserved bands of $band_tracks tracks do not fit in gaps of $gap_width um"
}
foreach gap $chosen {
  lassign $gap bottom top
  set y [expr {($bottom + $top - $band_height) / 2}]
  odb::dbObstruction_create [block] $layer [dbu [um [$die xMin]]] [dbu $y] [dbu [um [$die xMax]]] [dbu [expr {$y + $band_height}]]
}
puts [format "reserved %d bands of %d %s tracks, %.1f%% of %d" [llength $chosen] $band_tracks $reserve_layer \
  [expr {100.0 * $band_tracks * [llength $chosen] / $die_tracks}] $die_tracks]

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
