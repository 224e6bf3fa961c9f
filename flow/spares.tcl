source flow/common.tcl
open_stage 6_scan_stitch

# REGISTERS
set registers {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  lappend registers $inst
}
if {$registers eq {}} {
  error "spares: no register found"
}

# MOVED REGISTERS
# The clock tree stage moves the lane gates' enable registers into the first row past
# their partition's halo, beside the partition's pin. They must be within reach there
# too, so that point and one 3 um to its left count as registers for reach. Blocks
# without the pin, the SRAMs, have none.
set moved_points {}
if {[info exists spare_partition_pins]} {
  set offset [dbu [expr {$macro_halo + 0.1}]]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach pin_name $spare_partition_pins {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [$pin_box xCenter]
      set y [expr {[$pin_box yCenter] < [$box yCenter] ? [$pin_box yCenter] - $offset : [$pin_box yCenter] + $offset}]
      set name "[$inst getName]/$pin_name"
      lappend moved_points [list $x $y $name] [list [expr {$x - [dbu 3.0]}] $y "$name, 3 um left"]
    }
  }
  if {$moved_points eq {}} {
    error "spares: no partition pin $spare_partition_pins found"
  }
}

# KEEP-OUTS
# Macros and partitions with their halos, and placement blockages
set keepouts {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# GRID
# A register anywhere in a grid cell lies within half its width plus half its height
# of the cell's centre, which must stay inside the reach less the allowance.
set core [[block] getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set radius [expr {$spare_reach - $spare_allowance}]
set best {}
for {set columns 1} {$columns <= 100} {incr columns} {
  set column_half [expr {$core_width / $columns / 2.0}]
  if {$column_half >= $radius} {
    continue
  }
  set rows [expr {int(ceil($core_height / 2.0 / ($radius - $column_half)))}]
  if {$best eq {} || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
    set best [list $columns $rows]
  }
}
lassign $best columns rows
set column_pitch [expr {[$core dx] / double($columns)}]
set row_pitch [expr {[$core dy] / double($rows)}]
puts [format "spares: grid of %d x %d cells of %.2f x %.2f um over the core" $columns $rows \
  [um $column_pitch] [um $row_pitch]]

foreach inst $registers {
  set box [$inst getBBox]
  set column [expr {min($columns - 1, int(([$box xCenter] - [$core xMin]) / $column_pitch))}]
  set row [expr {min($rows - 1, int(([$box yCenter] - [$core yMin]) / $row_pitch))}]
  dict lappend members [list $column $row] [list [$box xCenter] [$box yCenter]]
}

# DENSITY
# Placed cell area in bins of one micron
set bin [dbu 1.0]
array set density {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [matches_any $physical_cells [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xCenter] / $bin}],[expr {[$box yCenter] / $bin}]"
  if {![info exists density($key)]} {
    set density($key) 0
  }
  set density($key) [expr {$density($key) + [$box dx] * [$box dy]}]
}

proc placed_area {x_low y_low x_high y_high} {
  global density bin
  set area 0
  for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
    for {set y [expr {$y_low / $bin}]} {$y <= $y_high / $bin} {incr y} {
      if {[info exists density($x,$y)]} {
        incr area $density($x,$y)
      }
    }
  }
  return $area
}

# Fixed cells, such as taps, by the bins that they touch
array set fixed {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      lappend fixed($x,$y) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc on_fixed {x_low y_low x_high y_high} {
  global fixed bin
  for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
    for {set y [expr {$y_low / $bin}]} {$y <= $y_high / $bin} {incr y} {
      if {[info exists fixed($x,$y)] && [overlaps [list $x_low $y_low $x_high $y_high] $fixed($x,$y)]} {
        return 1
      }
    }
  }
  return 0
}

proc overlaps {box boxes} {
  lassign $box x_low y_low x_high y_high
  foreach other $boxes {
    lassign $other other_x_low other_y_low other_x_high other_y_high
    if {$x_low < $other_x_high && $other_x_low < $x_high && $y_low < $other_y_high && $other_y_low < $y_high} {
      return 1
    }
  }
  return 0
}

# ISLAND CELLS
# Widest first, each into the first row of the island that has room
set masters {}
dict for {name count} $spare_mix {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend masters $master
  }
}
set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
lappend masters $tie_master

set site_rows [[block] getRows]
set site_width [[[lindex $site_rows 0] getSite] getWidth]
set site_height [[[lindex $site_rows 0] getSite] getHeight]

# One shape for each island width: its width, height and the cells' offsets
set shapes {}
foreach width $spare_row_widths {
  set row_limit [dbu $width]
  set row_fill {}
  set offsets {}
  foreach master $masters {
    set row 0
    while {$row < [llength $row_fill] && [lindex $row_fill $row] + [$master getWidth] > $row_limit} {
      incr row
    }
    if {$row == [llength $row_fill]} {
      lappend row_fill 0
    }
    lappend offsets [list [lindex $row_fill $row] $row]
    lset row_fill $row [expr {[lindex $row_fill $row] + [$master getWidth]}]
  }
  lappend shapes [list $row_limit [expr {[llength $row_fill] * $site_height}] $offsets]
}

# Placement rows by their height: orientation and the extents of the row's pieces
foreach site_row $site_rows {
  set y [lindex [$site_row getOrigin] 1]
  set box [$site_row getBBox]
  set orient($y) [$site_row getOrient]
  lappend row_extent($y) [list [$box xMin] [$box xMax]]
}
set row_x [lindex [[lindex $site_rows 0] getOrigin] 0]
set row_y [lindex [[lindex $site_rows 0] getOrigin] 1]

proc on_rows {x_low x_high y_low y_high} {
  global row_extent site_height
  for {set y $y_low} {$y < $y_high} {incr y $site_height} {
    if {![info exists row_extent($y)]} {
      return 0
    }
    set covered 0
    foreach extent $row_extent($y) {
      lassign $extent row_low row_high
      if {$x_low >= $row_low && $x_high <= $row_high} {
        set covered 1
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# PLACES
# An island goes to the spot of lowest placed density near its target, clear of the
# keep-outs and of other islands. A micron of distance weighs as much as half a square
# micron of placed cells, and where islands are firm, covering a tap as much as 10 um
# of distance.
set step [dbu 0.5]
set search [dbu 3.0]
set search_limit [dbu 24.0]
set distance_weight [expr {0.5 * $bin}]
set fixed_penalty [dbu 10.0]
set islands {}

proc place_island {x_target y_target} {
  global step search search_limit bin distance_weight row_x row_y site_width site_height
  global shapes keepouts islands fixed_penalty spare_firm
  for {set reach $search} {$reach <= $search_limit} {set reach [expr {$reach * 2}]} {
    set chosen {}
    set best_score {}
    foreach shape $shapes {
      lassign $shape island_width island_height

      # Sampled places, and places flush with each keep-out, since a channel between
      # halos can be a few sites wider than the island
      set x_places {}
      for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
        lappend x_places [expr {$row_x + round(($x_target + $dx - $island_width / 2 - $row_x) / double($site_width)) * $site_width}]
      }
      foreach keepout $keepouts {
        lassign $keepout x_low_edge y_low_edge x_high_edge
        lappend x_places [expr {$row_x + int(ceil(($x_high_edge - $row_x) / double($site_width))) * $site_width}]
        lappend x_places [expr {$row_x + int(floor(($x_low_edge - $island_width - $row_x) / double($site_width))) * $site_width}]
      }

      foreach x_low [lsort -integer -unique $x_places] {
        set dx [expr {$x_low + $island_width / 2 - $x_target}]
        if {abs($dx) > $reach} {
          continue
        }
        for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $step} {
          set y_low [expr {$row_y + round(($y_target + $dy - $island_height / 2 - $row_y) / double($site_height)) * $site_height}]
          set box [list $x_low $y_low [expr {$x_low + $island_width}] [expr {$y_low + $island_height}]]
          if {![on_rows $x_low [lindex $box 2] $y_low [lindex $box 3]] || [overlaps $box $keepouts] || [overlaps $box $islands]} {
            continue
          }
          set firm [expr {![on_fixed {*}$box]}]
          set score [expr {[placed_area [expr {$x_low - $bin}] [expr {$y_low - $bin}] [expr {[lindex $box 2] + $bin}] \
            [expr {[lindex $box 3] + $bin}]] + $distance_weight * (abs($dx) + abs($dy) + ($firm || !$spare_firm ? 0 : $fixed_penalty))}]
          if {$best_score eq {} || $score < $best_score} {
            set best_score $score
            set chosen [concat $box [list $shape $firm]]
          }
        }
      }
    }
    if {$chosen ne {}} {
      lappend islands $chosen
      return
    }
  }
  error "spares: no free place for an island within [um $search_limit] um of ([um $x_target], [um $y_target])"
}

proc centroid {points} {
  set x_sum 0.0
  set y_sum 0.0
  foreach point $points {
    set x_sum [expr {$x_sum + [lindex $point 0]}]
    set y_sum [expr {$y_sum + [lindex $point 1]}]
  }
  return [list [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]]
}

proc nearest_island {x y} {
  global islands
  set nearest {}
  foreach island $islands {
    lassign $island x_low y_low x_high y_high
    set distance [expr {abs($x - ($x_low + $x_high) / 2) + abs($y - ($y_low + $y_high) / 2)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# One island near the centroid of the registers of each grid cell
foreach cell [lsort -dictionary [dict keys $members]] {
  place_island {*}[centroid [dict get $members $cell]]
}

# REACH
# Where an island had to move away, as beside a narrow channel between SRAMs, the
# registers left beyond the radius get an island of their own near their centroid.
set limit [dbu $radius]
set reach_points $moved_points
foreach inst $registers {
  set box [$inst getBBox]
  lappend reach_points [list [$box xCenter] [$box yCenter] [$inst getName]]
}
for {set round 0} {$round < 50} {incr round} {
  set farthest 0
  set farthest_point {}
  foreach point $reach_points {
    lassign $point x y name
    set distance [nearest_island $x $y]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_point [list $x $y]
      set farthest_name $name
    }
  }
  if {$farthest <= $limit} {
    break
  }
  lassign $farthest_point x_far y_far
  set group {}
  foreach point $reach_points {
    lassign $point x y
    if {abs($x - $x_far) + abs($y - $y_far) <= $limit && [nearest_island $x $y] > $limit} {
      lappend group [list $x $y]
    }
  }
  place_island {*}[centroid $group]
  if {[nearest_island $x_far $y_far] > $limit} {
    error "spares: $farthest_name lies [format %.2f [um [nearest_island $x_far $y_far]]] um from the nearest island,\
      beyond [format %.1f [um $limit]] um, and no island fits nearer"
  }
}
puts [format "spares: farthest register %s, %.2f um from an island centre, reach %.1f um" $farthest_name \
  [um $farthest] $spare_reach]
if {[um $farthest] > $spare_reach} {
  error "spares: $farthest_name lies [format %.2f [um $farthest]] um from the nearest island, beyond the reach of $spare_reach um"
}

# CREATION
# Where the level's settings ask for it, islands are firm, so that legalization moves
# other cells out of them and every island keeps its shape. An island that had to
# cover a tap is left to legalization. Inputs are tied low by the island's own tie cell, outputs
# stay open. Gates, ties and
# tie nets are kept from repair and removal. Flops and the clock gate are not, since
# the tree builder stops on a dont-touch flop.
set spares 0
set index 0
foreach island $islands {
  lassign $island x_low y_low x_high y_high shape firm
  set offsets [lindex $shape 2]
  set tie_net [odb::dbNet_create [block] spare_${index}_low]
  set number 0
  foreach master $masters offset $offsets {
    if {$master eq $tie_master} {
      set name spare_${index}_tie
    } else {
      set name spare_${index}_$number
      incr number
      incr spares
    }
    set inst [odb::dbInst_create [block] $master $name]
    set y [expr {$y_low + [lindex $offset 1] * $site_height}]
    $inst setOrient $orient($y)
    $inst setLocation [expr {$x_low + [lindex $offset 0]}] $y
    $inst setPlacementStatus [expr {$firm && $spare_firm ? "FIRM" : "PLACED"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$master eq $tie_master && [$iterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {$master ne $tie_master && [$iterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  puts [format "spares: island %d at (%.2f, %.2f), %.2f x %.2f um, %s" $index [um [expr {($x_low + $x_high) / 2}]] \
    [um [expr {($y_low + $y_high) / 2}]] [um [expr {$x_high - $x_low}]] [um [expr {$y_high - $y_low}]] \
    [expr {$firm && $spare_firm ? "firm" : "legalized"}]]
  incr index
}
global_connect
puts [format "spares: %d islands, %d spare cells and %d tie cells" $index $spares $index]

estimate_parasitics -placement
report_stage 6_spares
save_stage 6_spares
