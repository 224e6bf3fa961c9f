source flow/backend.tcl

# START
# The routed 1.0 lane is read and never written.
set start_stage 11_route
set stage 13_eco
open_backend_stage $start_stage
read_spef $build_dir/$start_stage.spef

# FIGURES
proc report_eco_timing {label} {
  global stage repair_corners
  foreach scene [sta::scenes] {
    set name [$scene name]
    set mode [expr {[string match shift_* $name] ? "shift" : "func"}]
    set corner [dict get $repair_corners [string map {shift_ {}} $name]]
    puts [format "%s: %s %-5s %s setup %.1f hold %.1f" $stage $label $mode $corner \
      [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
  puts "$stage: $label drv slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]\
    fanout [sta::max_fanout_violation_count]"
}

report_eco_timing start

# Every cell of the start keeps its place, which is checked at the end.
set start_places {}
foreach inst [[block] getInsts] {
  dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# The global router follows the edits and routes the nets that they touch.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# QUERIES
proc find_instance {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $::start_stage"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc signal_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc lib_cell {inst} {
  lindex [get_lib_cells */[[$inst getMaster] getName]] 0
}

# The net upstream of any buffers, and of inverters too where those are allowed,
# with the number of inversions on the way
proc source_net {net {through_inverters 0}} {
  set inversions 0
  while {[set inst [driver $net]] ne ""} {
    set cell [lib_cell $inst]
    set inverter [get_property $cell is_inverter]
    if {![get_property $cell is_buffer] && !($through_inverters && $inverter)} {
      break
    }
    incr inversions $inverter
    set net [pin_net $inst A]
  }
  list $net $inversions
}

# EDITS
# Each net whose pins change is kept in touched_nets, to be routed again.
set new_cells {}
set added {}
set removed {}
set changed {}
set touched_nets {}

proc add_cell {master name} {
  global new_cells added
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not add $name ($master)"
  }
  lappend new_cells $inst
  dict incr added $master
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "could not add net $name"
  }
  return $net
}

proc connect {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched_nets [$old getName] 1
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# Cells left without loads are removed, back along their inputs.
proc sweep {net} {
  global removed touched_nets
  if {[llength [signal_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set inst [driver $net]
  if {$inst eq "" || [[$inst getMaster] isSequential] || [$inst isDoNotTouch]} {
    return
  }
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
  dict lappend removed [[$inst getMaster] getName] [$inst getName]
  dict unset touched_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {$input ne "NULL"} {
      dict set touched_nets [$input getName] 1
      sweep $input
    }
  }
}

# REGISTERS OF 1.0
set reset_register [find_instance {reset_n$_DFF_P_}]
set lane_reset_register [find_instance {output_side.lane_reset_core_sync.stage_n[2]$_DFF_P_}]
set reset_for_lane_register [find_instance {reset_for_lane_n$_DFF_P_}]
set held_register [find_instance {output_side.core_reset_lane_sync.stage_n[1]$_DFF_P_}]
set seen_register [find_instance {output_side.fifo.read_reset_seen$_DFFE_PP_}]
set sync_first [find_instance output_side.core_reset_lane_sync.first]
set sync_second [find_instance output_side.core_reset_lane_sync.second]

# WRITE RESET
# write_reset_n is reset_n && lane_reset_at_core_n, a NOR2 of the two registers' QN
# nets, each perhaps behind buffers.
set reset_qn [pin_net $reset_register QN]
set write_reset_n ""
foreach iterm [signal_loads [pin_net $lane_reset_register QN]] {
  set gate [$iterm getInst]
  if {![string match NOR2x* [[$gate getMaster] getName]]} {
    continue
  }
  set other [pin_net $gate [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
  if {[lindex [source_net $other] 0] eq $reset_qn} {
    set write_reset_n [pin_net $gate Y]
  }
}
if {$write_reset_n eq ""} {
  error "no gate of reset_n and lane_reset_at_core_n found"
}
puts "$stage: write_reset_n is [$write_reset_n getName]"

# READ SIDE HELD
# read_held_n is the first plain flop of the read side's reset synchronizer. The
# cell has QN only, so its Q is the inverter that already feeds the next stage.
set held_qn [pin_net $held_register QN]
set read_held_n ""
foreach iterm [signal_loads $held_qn] {
  set inst [$iterm getInst]
  if {[get_property [lib_cell $inst] is_inverter]} {
    set read_held_n [pin_net $inst Y]
  }
}
if {$read_held_n eq ""} {
  set inverter [add_cell INVx1_ASAP7_75t_R output_side.read_held_n_inv]
  set read_held_n [add_net output_side.read_held_n]
  connect $inverter A $held_qn
  connect $inverter Y $read_held_n
}
puts "$stage: read_held_n is [$read_held_n getName]"

# PIN RESET
# The partition's core_rst_n pin meets its port buffer alone, and the new flop takes
# that buffer's output.
set pin_net [[[block] findBTerm core_rst_n] getNet]
set pin_loads [signal_loads $pin_net]
if {[llength $pin_loads] != 1} {
  error "core_rst_n has [llength $pin_loads] loads, not its port buffer alone"
}
set core_rst_n [pin_net [[lindex $pin_loads 0] getInst] Y]
puts "$stage: core_rst_n is taken from [$core_rst_n getName]"

# HANDSHAKE
# Flops store the value under the RTL's name and give its inverse on QN.
# write_ready_flop stores the inverse itself, as in the RTL, so its QN is write_ready.
set write_ready_flop [add_cell DFFASRHQNx1_ASAP7_75t_R output_side.write_ready_flop]
set write_ready [add_net output_side.write_ready]
connect $write_ready_flop QN $write_ready
connect $write_ready_flop SETN $core_rst_n
lassign $kit_tie_high tie_master tie_pin
set tie [add_cell $tie_master output_side.write_ready_flop_tie]
set tie_net [add_net output_side.write_ready_flop_resetn]
connect $tie $tie_pin $tie_net
connect $write_ready_flop RESETN $tie_net

set held_at_write {}
set held_at_write_qn {}
foreach index {0 1 2} {
  set flop [add_cell DFFHQNx1_ASAP7_75t_R [format {output_side.read_held_n_at_write\[%d\]$_DFF_P_} $index]]
  set qn [add_net output_side.read_held_n_at_write_n_$index]
  connect $flop QN $qn
  lappend held_at_write $flop
  lappend held_at_write_qn $qn
}
connect [lindex $held_at_write 0] D $read_held_n

# Stages 1 and 2 load 1 while write_reset_n is low, else shift
foreach index {1 2} {
  set gate [add_cell NAND2x1_ASAP7_75t_R output_side.read_held_n_at_write_nand_$index]
  set next [add_net output_side.read_held_n_at_write_next_$index]
  connect $gate A $write_reset_n
  connect $gate B [lindex $held_at_write_qn [expr {$index - 1}]]
  connect $gate Y $next
  connect [lindex $held_at_write $index] D $next
}

# !write_ready_next
set gate [add_cell OAI21x1_ASAP7_75t_R output_side.write_ready_next_oai]
set write_ready_next_n [add_net output_side.write_ready_next_n]
connect $gate A1 $write_ready
connect $gate A2 [lindex $held_at_write_qn 2]
connect $gate B $write_reset_n
connect $gate Y $write_ready_next_n
connect $write_ready_flop D $write_ready_next_n

# read_reset_taken
set inverter [add_cell INVx1_ASAP7_75t_R output_side.read_held_n_synced_inv]
set held_synced [add_net output_side.read_held_n_synced]
connect $inverter A [lindex $held_at_write_qn 2]
connect $inverter Y $held_synced
set gate [add_cell AND2x2_ASAP7_75t_R output_side.read_reset_taken_and]
set read_reset_taken [add_net output_side.read_reset_taken]
connect $gate A $write_ready
connect $gate B $held_synced
connect $gate Y $read_reset_taken

# READ RESET SEEN
# In 1.0 the flop's D gate is OA21 (pointer copy all zero || seen) && write_reset_n.
# The first term becomes read_reset_taken, and the gates that found the zero pointer
# are removed.
set seen_gate [driver [pin_net $seen_register D]]
if {$seen_gate eq "" || ![string match OA21x* [[$seen_gate getMaster] getName]] ||
    [pin_net $seen_gate B] ne $write_reset_n} {
  error "the D gate of [$seen_register getName] is not OA21 with write_reset_n"
}
set seen_pin ""
foreach pin {A1 A2} {
  lassign [source_net [pin_net $seen_gate $pin] 1] source inversions
  if {[driver $source] eq $seen_register && $inversions % 2 == 1} {
    set seen_pin $pin
  }
}
if {$seen_pin eq ""} {
  error "no input of [$seen_gate getName] holds read_reset_seen"
}
set term_pin [expr {$seen_pin eq "A1" ? "A2" : "A1"}]
set zero_pointer [pin_net $seen_gate $term_pin]
connect $seen_gate $term_pin $read_reset_taken
lappend changed [$seen_gate getName]
sweep $zero_pointer

# READ SIDE RESET
# The synchronizer's two asynchronous pins move from the copy of reset_for_lane_n to
# write_ready. reset_for_lane_n keeps its scan connections, and the buffers that
# carried it to the synchronizer are removed.
set reset_for_lane_qn [pin_net $reset_for_lane_register QN]
set old_reset [pin_net $sync_first RESETN]
lassign [source_net $old_reset 1] source inversions
if {$source ne $reset_for_lane_qn || $inversions % 2 != 1 || [pin_net $sync_second SETN] ne $old_reset} {
  error "the read side's reset synchronizer is not reset by reset_for_lane_n"
}
connect $sync_first RESETN $write_ready
connect $sync_second SETN $write_ready
lappend changed [$sync_first getName] [$sync_second getName]
sweep $old_reset
puts "$stage: reset_for_lane_n is left with\
  [join [lmap iterm [signal_loads $reset_for_lane_qn] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] {, }]"

# TARGETS
# Each new cell aims at the centre of the cells that it connects to, counting those
# new cells that already have an aim. Clock and tie nets are left out.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![string match TIE* [[$cell getMaster] getName]]} {
        lappend found $cell
      }
    }
  }
  lsort -unique $found
}

set targets {}
foreach pass {1 2 3} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {[$other getPlacementStatus] ne "NONE"} {
        set box [$other getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      } elseif {[dict exists $targets $other]} {
        lassign [dict get $targets $other] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] > 0} {
      dict set targets $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
# The tie goes beside its flop.
dict set targets $tie [dict get $targets $write_ready_flop]
foreach inst $new_cells {
  if {![dict exists $targets $inst]} {
    error "no place found for [$inst getName]"
  }
}

# CLOCKS
# Each new flop takes the leaf net of the core_clk tree that clocks the nearest
# existing flop. The tree's cells stay as they are.
set clock_sinks {}
set source_of {}
foreach inst [[block] getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || $inst in $new_cells} {
    continue
  }
  set net [$clock getNet]
  if {![dict exists $source_of $net]} {
    dict set source_of $net [clock_source $clock]
  }
  if {[dict get $source_of $net] eq "core_clk"} {
    set box [$inst getBBox]
    lappend clock_sinks [list [$box xCenter] [$box yCenter] $net]
  }
}
foreach inst $new_cells {
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lassign [dict get $targets $inst] x y
  set best ""
  foreach sink $clock_sinks {
    lassign $sink sink_x sink_y net
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf $net
    }
  }
  connect $inst CLK $leaf
  puts "$stage: [$inst getName] on [$leaf getName]"
}
global_connect

# PLACEMENT
# Fillers in a window around each aim are removed, every other cell is locked while
# the new ones are legalized, and the gaps are filled again.
proc place_cells {cells} {
  global targets fill_cells stage
  set margin [dbu 1.0]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set fillers {}
  foreach inst [[block] getInsts] {
    if {[matches_any $fill_cells [[$inst getMaster] getName]]} {
      lappend fillers $inst
    }
  }
  set removed 0
  foreach inst $cells {
    lassign [dict get $targets $inst] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set left [expr {$x - $width - $margin}]
    set right [expr {$x + $width + $margin}]
    set bottom [expr {$y - $height / 2 - $row_height}]
    set top [expr {$y + $height / 2 + $row_height}]
    set kept {}
    foreach filler $fillers {
      set box [$filler getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        odb::dbInst_destroy $filler
        incr removed
      } else {
        lappend kept $filler
      }
    }
    set fillers $kept
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
  }

  set statuses {}
  foreach inst [[block] getInsts] {
    if {$inst ni $cells} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement
  filler_placement $fill_cells
  global_connect
  puts "$stage: [llength $cells] cells placed, $removed fill and decap cells taken out around them"
}

# ROUTE
# Nets whose pins changed lose their wires, and the router wires them again from
# the incremental global routes. Each round's markers are counted.
set rerouted {}
set route_violations {}
proc route_touched {} {
  global touched_nets rerouted route_violations build_dir stage
  global_route -end_incremental -verbose
  dict for {name flag} $touched_nets {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
  }
  set touched_nets {}
  detailed_route -output_drc $build_dir/$stage.drc.rpt -verbose 1
  check_placement
  set channel [open $build_dir/$stage.drc.rpt]
  lappend route_violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel

  # The database is written before extraction, which drops the router's patches.
  save_stage $stage
}

# REPAIR
# Only the endpoints of new and changed cells are repaired. A hold miss takes
# buffers in front of the endpoint, placed at its cell. These paths have setup
# slack to spare, so a setup miss there stops the stage.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers_max 6

# The handshake's first stage takes LANE_CLK data on CORE_CLK. In shift both come
# from the scan clock, and at the top a partition's lane_clk and core_clk pins
# arrive up to about 30 ps apart there, which the lane's own constraints do not
# see (flat timing put this path 30 ps below the lane's figure). It is held to a
# margin that covers that skew.
set crossing_hold_margin 45
set crossing_endpoint [get_pins [[lindex $held_at_write 0] getName]/D]
proc eco_endpoints {} {
  global new_cells changed
  set pins {}
  foreach inst [concat $new_cells [lmap name $changed { find_instance $name }]] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pin {D SETN RESETN} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [driver [$iterm getNet]] ne "" &&
          ![string match TIE* [[[driver [$iterm getNet]] getMaster] getName]]} {
        lappend pins [get_pins [$inst getName]/$pin]
      }
    }
  }
  return $pins
}

proc repair_eco_paths {} {
  global hold_buffer hold_buffers_max repair_hold_margin repair_setup_margin \
    crossing_hold_margin crossing_endpoint targets new_cells added touched_nets stage
  set buffers {}
  foreach pin [eco_endpoints] {
    set name [get_full_name $pin]
    if {[get_property $pin slack_max] < $repair_setup_margin} {
      error "$name misses setup by [format %.1f [get_property $pin slack_max]] ps"
    }
    set margin $repair_hold_margin
    if {$name eq [get_full_name $crossing_endpoint]} {
      set margin $crossing_hold_margin
    }
    set count 0
    while {[set slack [get_property $pin slack_min]] < $margin} {
      if {$count == $hold_buffers_max} {
        error "$name still misses hold by [format %.1f $slack] ps after $count buffers"
      }
      if {[llength $buffers] == 0} {
        global_route -start_incremental
      }
      set inst [[block] findInst [get_name [get_cells -of_objects $pin]]]
      set box [$inst getBBox]
      set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name eco_hold_ -net_name eco_hold_ \
        -location [list [um [$box xCenter]] [um [$box yCenter]]]]
      set buffer [[block] findInst [get_full_name $buffer]]
      lappend new_cells $buffer
      lappend buffers $buffer
      dict incr added $hold_buffer
      dict set targets $buffer [list [$box xCenter] [$box yCenter]]
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched_nets [[$iterm getNet] getName] 1
        }
      }
      puts [format "%s: %s hold %.1f ps, buffer %s" $stage $name $slack [$buffer getName]]
      incr count
    }
  }
  return $buffers
}

place_cells $new_cells
set eco_rounds 3
for {set round 1} {1} {incr round} {
  route_touched
  write_verilog -remove_cells $physical_cells $build_dir/$stage.v
  extract_parasitics
  write_spef $build_dir/$stage.spef
  read_spef $build_dir/$stage.spef
  set buffers [repair_eco_paths]
  if {[llength $buffers] == 0} {
    break
  }
  if {$round == $eco_rounds} {
    error "new paths still miss after $round rounds"
  }
  place_cells $buffers
}

# CHECKS
set antennas [check_antennas -report_file $build_dir/$stage.antenna.rpt]

set moved 0
dict for {name place} $start_places {
  set inst [[block] findInst $name]
  if {$inst ne "NULL" && [concat [$inst getLocation] [$inst getOrient]] ne $place} {
    puts "$stage: $name moved"
    incr moved
  }
}

# FIGURES
dict for {master count} $added {
  puts "$stage: added $count $master"
}
dict for {master names} $removed {
  puts "$stage: removed [llength $names] $master ([join $names {, }])"
}
puts "$stage: changed [llength $changed] cells ([join $changed {, }])"
puts "$stage: [dict size $rerouted] nets rerouted in $round rounds"
puts "$stage: $moved cells of the start moved"
puts "$stage: [tcl::mathop::+ {*}$route_violations] router violations ([join $route_violations {, }] by round)"
puts "$stage: $antennas antenna violations"
report_eco_timing end
report_backend_stage $stage
if {$moved > 0} {
  error "$moved cells of $start_stage moved"
}
