source flow/common.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints

# OUTLINE
# The die is exactly floor_aspect times as tall as wide, and the core, inset by the
# margin, holds the synthesized cells at the planned utilization.
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {$cell_area / $floor_utilization}]
set margin $floor_core_margin
set a $floor_aspect
set width [expr {(2 * $margin * (1 + $a) + sqrt(pow(2 * $margin * (1 + $a), 2) - 4 * $a * (4 * $margin * $margin - $core_area))) / (2 * $a)}]
set width [expr {round($width / $floor_outline_step) * $floor_outline_step}]

# The top's partition slots fix the die once it is handed off, and a later release
# of the lane keeps it, whatever its cell area.
if {[info exists floor_die_width]} {
  set width $floor_die_width
}
set height [expr {$a * $width}]
puts [format "lane outline %.3f x %.3f um for %.1f um2 of cells" $width $height $cell_area]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl
set_layers

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

set north [port_names $floor_pins_north]
set south [port_names $floor_pins_south]
set all_ports [port_names *]
set unsided [lmap name $all_ports { expr {$name in $north || $name in $south ? [continue] : $name} }]
if {[llength $unsided] > 0} {
  error "ports without an edge: $unsided"
}

# Once the lane is handed off, its pins stay where the top's layout expects them:
# each is placed on the shape that the pin table gives it.
if {[info exists floor_pin_table]} {
  set channel [open $floor_pin_table r]
  set placed 0
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne "pin"} {
      continue
    }
    lassign $line -> pin layer x1 y1 x2 y2
    place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
  }
  close $channel
  if {$placed != [llength $all_ports]} {
    error "$floor_pin_table places $placed pins, against [llength $all_ports] ports"
  }
} else {
  place_pin -pin_name $floor_pin_centre -layer $floor_pin_layer_ns \
    -location [list [expr {$width / 2}] 0] -force_to_die_boundary
  set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $south $floor_pin_centre] -region bottom:*
  set_io_pin_constraint -pin_names $north -region top:*
  place_pins -hor_layers $floor_pin_layer_ew -ver_layers $floor_pin_layer_ns \
    -min_distance $floor_pin_pitch -corner_avoidance $floor_pin_corner
}

# TAPS
tapcell -distance $floor_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# Cells of the synthesized netlist by threshold voltage, before scan and repair
set channel [open $build_dir/2_floorplan.cells.rpt w]
puts $channel [cell_summary]
close $channel

save_stage 2_floorplan
