source flow/common.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints

# MACROS
proc index_order {insts} {
  set keyed [lmap inst $insts { list [string map {\\ ""} [$inst getName]] $inst }]
  lmap pair [lsort -dictionary -index 0 $keyed] { lindex $pair 1 }
}

proc find_insts {pattern master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return [index_order $found]
}

set partitions [find_insts $floor_partition_pattern $partition]
set trajectory [find_insts $sram_trajectory_pattern $kit_sram]
set history [find_insts $sram_history_pattern $kit_sram]
set rows_per_side [expr {[llength $partitions] / 2}]
if {[llength $partitions] != 8 || [llength $trajectory] != 8 || [llength $history] != 12} {
  error "found [llength $partitions] partitions, [llength $trajectory] trajectory and [llength $history] history SRAMs"
}

set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set sram_master [[lindex $trajectory 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# OUTLINE
# The partition rows set the width. The central strip grows until the top's own cells
# fill the spine's free rows to the planned utilization.
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_width [expr {$rows_per_side * $partition_width + ($rows_per_side - 1) * $floor_partition_channel}]
set sram_rows_height [expr {2 * ($floor_partition_gap + $sram_height)}]
set sram_area [expr {20 * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
set strip [expr {($cell_area / $floor_spine_utilization + $sram_area) / $core_width - $sram_rows_height}]
set strip [expr {max($strip, $floor_strip_least)}]
set core_height [expr {2 * $partition_height + $sram_rows_height + $strip}]
set margin $floor_core_margin
set width [expr {ceil(($core_width + 2 * $margin) / $floor_outline_step) * $floor_outline_step}]
set height [expr {ceil(($core_height + 2 * $margin) / $floor_outline_step) * $floor_outline_step}]
puts [format "convolver outline %.3f x %.3f um, strip %.2f um, %.1f um2 of top cells" $width $height $strip $cell_area]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl
set_layers

# PARTITIONS
# Columns from the west core edge; the north row is R0 and the south row MX, so that
# every partition's spine edge faces the spine.
set core [[block] getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_top [um [$core yMax]]
proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set columns {}
for {set column 0} {$column < $rows_per_side} {incr column} {
  lappend columns [expr {$core_x + $column * ($partition_width + $floor_partition_channel)}]
}
foreach inst $partitions index [lsearch -all $partitions *] {
  set column [expr {$index % $rows_per_side}]
  if {$index < $rows_per_side} {
    place_block $inst [lindex $columns $column] [expr {$core_top - $partition_height}] R0
  } else {
    place_block $inst [lindex $columns $column] $core_y MX
  }
}

# SRAM ROWS
# Trajectory SRAMs sit at their lanes' column centres, each with its partner across a
# logic channel; a pair without one is centred in the room between its neighbours.
proc pair_positions {columns partition_width sram_width channel order} {
  set pairs {}
  foreach {west east} $order {
    lappend pairs [list $west $east]
  }
  set positions [lrepeat [llength $order] ""]
  set lane 0
  foreach pair $pairs index [lsearch -all $pairs *] {
    lassign $pair west east
    set centre [expr {[lindex $columns $lane] + $partition_width / 2}]
    if {$west eq "T"} {
      set x [expr {$centre - $sram_width / 2}]
      lset positions [expr {2 * $index}] $x
      lset positions [expr {2 * $index + 1}] [expr {$x + $sram_width + $channel}]
      incr lane
    } elseif {$east eq "T"} {
      set x [expr {$centre - $sram_width / 2}]
      lset positions [expr {2 * $index + 1}] $x
      lset positions [expr {2 * $index}] [expr {$x - $channel - $sram_width}]
      incr lane
    }
  }
  foreach pair $pairs index [lsearch -all $pairs *] {
    if {[lindex $positions [expr {2 * $index}]] ne ""} {
      continue
    }
    set room_west [expr {[lindex $positions [expr {2 * $index - 1}]] + $sram_width}]
    set room_east [lindex $positions [expr {2 * $index + 2}]]
    set x [expr {($room_west + $room_east - 2 * $sram_width - $channel) / 2}]
    lset positions [expr {2 * $index}] $x
    lset positions [expr {2 * $index + 1}] [expr {$x + $sram_width + $channel}]
  }
  return $positions
}

set positions [pair_positions $columns $partition_width $sram_width $floor_sram_channel $sram_row_order]
set previous_east -1e9
foreach x $positions {
  if {$x < $core_x || $x - $macro_halo < $previous_east} {
    error "SRAM row does not fit: [join $positions { }]"
  }
  set previous_east [expr {$x + $sram_width}]
}
if {$previous_east > $core_x + $core_width} {
  error "SRAM row runs past the core: [join $positions { }]"
}

# Each row moves away from its partitions onto the pitch of the SRAMs' M4 pins, so
# that the tool leaves it there and the gap keeps its placement rows.
set pin_pitch [um [[[[ord::get_db] getTech] findLayer $floor_pin_layer_ew] getPitch]]
set sram_rows [list \
  [expr {floor(($core_top - $partition_height - $floor_partition_gap - $sram_height) / $pin_pitch) * $pin_pitch}] \
  [expr {ceil(($core_y + $partition_height + $floor_partition_gap) / $pin_pitch) * $pin_pitch}]]
set history_per_row [expr {[llength $history] / 2}]
foreach y $sram_rows side {0 1} {
  set row_trajectory [lrange $trajectory [expr {$side * $rows_per_side}] [expr {($side + 1) * $rows_per_side - 1}]]
  set row_history [lrange $history [expr {$side * $history_per_row}] [expr {($side + 1) * $history_per_row - 1}]]
  foreach kind $sram_row_order x $positions slot [lsearch -all $sram_row_order *] {
    if {$kind eq "T"} {
      set row_trajectory [lassign $row_trajectory inst]
    } else {
      set row_history [lassign $row_history inst]
    }
    set orient [expr {$slot % 2 ? "R0" : "MY"}]
    place_block $inst $x $y $orient
  }
}

# KEEP-OUTS
# Halos round every macro, and the partition rows have no placement rows, so that the
# plain channels between partitions hold wires only.
foreach inst [concat $partitions $trajectory $history] {
  $inst setHalo [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}
foreach bottom [list $core_y [expr {$core_top - $partition_height}]] {
  set top [expr {$bottom + $partition_height}]
  foreach row [[block] getRows] {
    set y [um [lindex [$row getOrigin] 1]]
    if {$y >= $bottom - 1e-3 && $y < $top - 1e-3} {
      odb::dbRow_destroy $row
    }
  }
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# From release 3.2 on, the pins stay where the chip's floorplan and the top's LEF
# have them: each is placed on the shape that the pin table gives it.
if {[info exists floor_pin_table]} {
  set channel [open $floor_pin_table r]
  set tabled {}
  while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
      size {
        if {abs([lindex $line 1] - $width) > 1e-3 || abs([lindex $line 2] - $height) > 1e-3} {
          error "$floor_pin_table has an outline of [lrange $line 1 2] um, against $width x $height um"
        }
      }
      pin {
        lassign $line -> pin layer x1 y1 x2 y2
        place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
          -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        lappend tabled $pin
      }
    }
  }
  close $channel
  set ports [port_names *]
  if {[lsort -dictionary $tabled] ne $ports} {
    error "$floor_pin_table places [llength $tabled] pins, against [llength $ports] ports, or other names"
  }
} else {
  set sided {}
  foreach inst $partitions index [lsearch -all $partitions *] {
    set patterns [lmap pattern $floor_pins_partition { string map [list % $index] $pattern }]
    set names [port_names $patterns]
    set x [lindex $columns [expr {$index % $rows_per_side}]]
    set edge [expr {$index < $rows_per_side ? "top" : "bottom"}]
    set_io_pin_constraint -pin_names $names -region $edge:$x-[expr {$x + $partition_width}]
    lappend sided {*}$names
  }
  set spine_centre [expr {($core_y + $core_top) / 2}]
  place_pin -pin_name $floor_pin_centre_west -layer $floor_pin_layer_ew \
    -location [list 0 $spine_centre] -force_to_die_boundary
  set west [lsearch -all -inline -not -exact [port_names $floor_pins_west] $floor_pin_centre_west]
  set_io_pin_constraint -pin_names $west -region left:*
  lappend sided {*}$west $floor_pin_centre_west
  set unsided [lmap name [port_names *] { expr {$name in $sided ? [continue] : $name} }]
  if {[llength $unsided] > 0} {
    error "ports without an edge: $unsided"
  }
  place_pins -hor_layers $floor_pin_layer_ew -ver_layers $floor_pin_layer_ns \
    -min_distance $floor_pin_pitch -corner_avoidance $floor_pin_corner
}

# TAPS
tapcell -distance $floor_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Cells of the synthesized netlist by threshold voltage, before scan and repair
set channel [open $build_dir/2_floorplan.cells.rpt w]
puts $channel [cell_summary]
close $channel

save_stage 2_floorplan
