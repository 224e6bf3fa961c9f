source flow/backend.tcl

set ::clock_tree_built 0
read_corner_views
read_db $build_dir/7_place.odb
read_constraints
set_layers
set_clock_wires

# Cells of the trunk, the gates, the SRAM branches and the lane clock paths, which
# are fixed once placed
set trunk_cells {}
set moved_cells {}

# QUERIES
proc centre_of {object} {
  set box [$object getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc port_net {name} {
  [[block] findBTerm $name] getNet
}

# The register behind an enable pin, with the inverters and buffers between them
proc enable_source {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    if {[[$driver getMaster] isSequential]} {
      return $cells
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no register drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] through buffers alone"
}

# A tie cell that serves one moved register alone goes with it.
proc tie_cells {inst} {
  global kit_tie_high kit_tie_low
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [[$driver getMaster] getName] in [list [lindex $kit_tie_high 0] [lindex $kit_tie_low 0]]
        && [llength [loads_of $net]] == 1} {
      lappend ties $driver
    }
  }
  return $ties
}

# PLACEMENT
# A cell is put in the row that holds the point, on the site grid and in the row's
# orientation, and fixed there.
proc place_fixed {inst x y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[dbu $y] < [$box yMin] || [dbu $y] >= [$box yMax] || [dbu $x] < [$box xMin] || [dbu $x] >= [$box xMax]} {
      continue
    }
    set site [$row getSpacing]
    set left [expr {[$box xMin] + (([dbu $x] - [$box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    return $left
  }
  error "no row under [$inst getName] at $x $y"
}

proc move_to {inst x y} {
  global moved_cells
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend moved_cells $inst
}

# One buffer at a place, in front of the given pins of a net or after its driver
proc buffer_pins {cell iterms x y name} {
  global trunk_cells
  set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $iterms { pin_of $iterm }] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  set inst [[block] findInst [get_full_name $buffer]]
  lappend trunk_cells $inst
  return $inst
}

proc buffer_net {cell net x y name} {
  global trunk_cells
  set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set inst [[block] findInst [get_full_name $buffer]]
  lappend trunk_cells $inst
  return $inst
}

# A branch that splits at the die centre into west and east, then into columns of
# pins, with a buffer at each split on the spine's centre line
proc build_htree {iterms cell name} {
  global centre_x spine_y
  set sides {}
  foreach iterm $iterms {
    set x [lindex [centre_of $iterm] 0]
    dict lappend sides [expr {$x < $centre_x ? "west" : "east"}] $iterm
  }
  dict for {side side_iterms} $sides {
    set columns {}
    foreach iterm $side_iterms {
      dict lappend columns [format %.3f [lindex [centre_of $iterm] 0]] $iterm
    }
    set side_x [expr {[tcl::mathop::+ {*}[dict keys $columns]] / [dict size $columns]}]
    buffer_pins $cell $side_iterms $side_x $spine_y ${name}_$side
    set column 0
    dict for {x column_iterms} $columns {
      buffer_pins $cell $column_iterms $x $spine_y ${name}_${side}_[incr column]
    }
  }
}

# Each SRAM clock pin gets a buffer of its own in the first row past the halo at the
# SRAM's clock pin corner, so that the long wires of a branch end on buffer inputs.
proc buffer_sram_pins {iterms cell name} {
  global macro_halo
  set count 0
  foreach iterm $iterms {
    lassign [centre_of $iterm] x y
    set box [[$iterm getInst] getBBox]
    if {$y > [um [expr {([$box yMin] + [$box yMax]) / 2}]]} {
      set y [expr {[um [$box yMax]] + $macro_halo + 0.1}]
    } else {
      set y [expr {[um [$box yMin]] - $macro_halo - 0.1}]
    }
    buffer_pins $cell [list $iterm] $x $y ${name}_leaf[incr count]
  }
}

# GEOMETRY
set die [[block] getDieArea]
set core [[block] getCoreArea]
set centre_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set spine_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set core_clock_port [get_name [get_property [get_clocks $cts_reference_clock] sources]]
set port_net [port_net $core_clock_port]
lassign [centre_of [lindex [$port_net getBTerms] 0]] port_x port_y

# GATES
# Every clock gate is found by what it drives: a partition's core_clk pin, the
# trajectory SRAMs or a group of history SRAMs.
set lane_gates {}
set bank_gates {}
set trajectory_gate ""
set gate_loads {}
foreach iterm [loads_of $port_net] {
  set inst [$iterm getInst]
  if {[$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  set loads [lmap load [loads_of [[$inst findITerm GCLK] getNet]] {
    expr {[[[$load getInst] getMaster] isBlock] ? $load : [continue]}
  }]
  dict set gate_loads $inst $loads
  set names [lmap load $loads { string map {\\ ""} [[$load getInst] getName] }]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $partition} {
    lappend lane_gates $inst
  } elseif {[llength $loads] > 0 && [llength [lsearch -all -not $names $sram_trajectory_pattern]] == 0} {
    set trajectory_gate $inst
  } elseif {[llength $loads] > 0 && [llength [lsearch -all -not $names $sram_history_pattern]] == 0} {
    lappend bank_gates $inst
  } else {
    error "clock gate [$inst getName] drives [join $names {, }]"
  }
}
if {[llength $lane_gates] != 8 || [llength $bank_gates] != 4 || $trajectory_gate eq ""} {
  error "found [llength $lane_gates] lane gates, [llength $bank_gates] bank gates and [llength $trajectory_gate] trajectory gate"
}
set gates [concat $lane_gates $bank_gates [list $trajectory_gate]]

# LANE GATES
# Each lane gate sits in the first row past its partition's halo, under the core_clk
# pin, with its enable register and that register's tie cell next to it. The gates
# take the faster threshold voltage of the same cell, since they end the trunk.
foreach gate $lane_gates {
  replace_cell [get_cells [$gate getName]] $lane_gate_cell
  lassign [centre_of [lindex [dict get $gate_loads $gate] 0]] pin_x pin_y
  set row_y [expr {$pin_y > $spine_y ? $pin_y - $macro_halo - 0.1 : $pin_y + $macro_halo + 0.1}]
  set width [um [[$gate getMaster] getWidth]]
  set left [um [place_fixed $gate [expr {$pin_x - $width / 2}] $row_y]]
  set enable [enable_source [$gate findITerm ENA]]
  foreach inst [concat $enable [tie_cells [lindex $enable end]]] {
    set left [expr {$left - [um [[$inst getMaster] getWidth]]}]
    set left [um [place_fixed $inst $left $row_y]]
  }
  lappend trunk_cells $gate
}

# RESET TO THE LANE GATES
# The core reset pin clears the lane gates' enable registers at once, and these now
# sit at the partition pins, so the buffers that placement strung along its wire are
# taken out and it follows the trunk: buffers along the centre line and an H-tree to
# the eight registers, kept from later repairs. Its other registers, the lanes'
# enable and output enable registers among them, hang on one buffer for each side
# of the die at the end of the line, placed under the middle of that side's
# registers, since one buffer for all of them left their reset pins over the
# slew limit.
set reset_net [port_net $reset_trunk_port]
set reset_buffers {}
set reset_nets [list $reset_net]
while {[llength $reset_nets]} {
  set reset_nets [lassign $reset_nets net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
      lappend reset_buffers [$inst getName]
      lappend reset_nets [output_net $inst]
    }
  }
}
if {[llength $reset_buffers]} {
  remove_buffers [get_cells $reset_buffers]
}
lassign [centre_of [lindex [$reset_net getBTerms] 0]] reset_x reset_y
set first [llength $trunk_cells]
set stages [expr {max(1, int(ceil(($centre_x - $reset_x) / $trunk_spacing)))}]
set step [expr {($centre_x - $reset_x) / $stages}]
set net $reset_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  set x [expr {$stage == 0 ? [um [$core xMin]] + 0.5 : $reset_x + $stage * $step}]
  set y [expr {$reset_y + ($spine_y - $reset_y) * $stage / $stages}]
  set net [output_net [buffer_net $reset_buffer $net $x $y ${reset_trunk_port}_$stage]]
}
set enable_pins {}
foreach gate $lane_gates {
  set register [lindex [enable_source [$gate findITerm ENA]] end]
  foreach iterm [$register getITerms] {
    if {[$iterm getNet] eq $net} {
      lappend enable_pins $iterm
    }
  }
}
set other_pins [lmap iterm [loads_of $net] { expr {$iterm in $enable_pins ? [continue] : $iterm} }]
build_htree $enable_pins $reset_buffer ${reset_trunk_port}_lanes
set reset_nets [lmap inst [lrange $trunk_cells $first end] { output_net $inst }]
lappend reset_nets $reset_net
set other_sides {}
foreach iterm $other_pins {
  dict lappend other_sides [expr {[lindex [centre_of $iterm] 0] < $centre_x ? "west" : "east"}] $iterm
}
dict for {side side_iterms} $other_sides {
  set side_x [expr {[tcl::mathop::+ {*}[lmap iterm $side_iterms { lindex [centre_of $iterm] 0 }]] / [llength $side_iterms]}]
  buffer_pins $reset_buffer $side_iterms $side_x $spine_y ${reset_trunk_port}_others_$side
}

# TRUNK
# Buffers from the pin to the die centre. There the root buffer drives the lane
# gates' H-tree and the register tap, and a buffer beside it, fed from the same
# point, drives the four bank gates and the trajectory gate, which come earlier.
set stages [expr {max(1, int(ceil(($centre_x - $port_x) / $trunk_spacing)))}]
set step [expr {($centre_x - $port_x) / $stages}]
set net $port_net
set trunk_first [llength $trunk_cells]
set trunk_x [expr {[um [$core xMin]] + 0.5}]
for {set stage 0} {$stage < $stages} {incr stage} {
  set net [output_net [buffer_net $trunk_buffer $net $trunk_x $spine_y trunk_$stage]]
  set trunk_x [expr {$port_x + ($stage + 1) * $step}]
}
set sram_gates [concat $bank_gates [list $trajectory_gate]]
set gate_pins [lmap gate $sram_gates { $gate findITerm CLK }]
set other_pins [lmap iterm [loads_of $net] { expr {[$iterm getInst] in $sram_gates ? [continue] : $iterm} }]
set gate_tap [buffer_pins $trunk_buffer $gate_pins $centre_x $spine_y trunk_gates]
set root [buffer_pins $trunk_root_buffer $other_pins $centre_x $spine_y trunk_root]
set root_net [output_net $root]
set lane_clock_pins [lmap gate $lane_gates { $gate findITerm CLK }]
build_htree $lane_clock_pins $trunk_buffer trunk_lanes
set trunk_buffers [lrange $trunk_cells $trunk_first end]

# REGISTER TAP
set register_pins [lmap iterm [loads_of $root_net] { expr {[$iterm getInst] in $trunk_cells ? [continue] : $iterm} }]
set register_tap [buffer_pins $cts_root_buffer $register_pins $centre_x $spine_y register_tap]
set register_pins [lmap iterm $register_pins { pin_of $iterm }]

# Minimum width at twice the spacing on M6 and M7, for every net from the pin to
# the lane gates, the SRAM gates and the register tap. The nets are taken once the
# trunk is complete, since inserting buffers can hand a net to another driver.
set trunk_nets [list [port_net $core_clock_port]]
foreach inst $trunk_buffers {
  lappend trunk_nets [output_net $inst]
}
set ndr_layers [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $ndr_layers $trunk_ndr_width] -spacing [list $ndr_layers $trunk_ndr_spacing]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
route_on_layers [lmap net $trunk_nets { $net getName }] $trunk_layers

# BANK GATES
# Each bank gate sits by the centre line beside its group, on the side of its SRAM
# row, with its enable register and the inverter from that register's QN beside it.
# A driver next to the gate feeds the buffers at the group's three clock pins.
set sram_branches {}
foreach gate $bank_gates {
  set loads [dict get $gate_loads $gate]
  set xs [lmap iterm $loads { lindex [centre_of $iterm] 0 }]
  set ys [lmap iterm $loads { lindex [centre_of $iterm] 1 }]
  set group_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set side [expr {[lindex $ys 0] > $spine_y ? 1 : -1}]
  set gate_y [expr {$spine_y + $side * $bank_gate_offset}]
  move_to $gate $group_x $gate_y
  lappend trunk_cells $gate
  foreach inst [enable_source [$gate findITerm ENA]] {
    move_to $inst $group_x [expr {$gate_y + $side * 0.6}]
  }
  set name [regsub -all {\W+} [string map {\\ ""} [$gate getName]] _]
  buffer_sram_pins $loads $sram_leaf ${name}_sram
  set leaves [lmap iterm [loads_of [output_net $gate]] { expr {[$iterm getInst] in $gates ? [continue] : $iterm} }]
  buffer_pins $sram_driver $leaves $group_x [expr {$gate_y + $side * 1.2}] ${name}_sram
  lappend sram_branches $gate $loads
}

# TRAJECTORY GATE
# The trajectory gate sits at the root, and a driver beside it feeds an H-tree of
# its own to the eight trajectory SRAMs.
set loads [dict get $gate_loads $trajectory_gate]
move_to $trajectory_gate $centre_x [expr {$spine_y + 1.0}]
lappend trunk_cells $trajectory_gate
foreach inst [enable_source [$trajectory_gate findITerm ENA]] {
  move_to $inst $centre_x [expr {$spine_y + 1.6}]
}
buffer_sram_pins $loads $sram_leaf trajectory_sram
build_htree [loads_of [output_net $trajectory_gate]] $sram_driver trajectory
buffer_pins $sram_driver [loads_of [output_net $trajectory_gate]] $centre_x [expr {$spine_y + 1.0}] trajectory
lappend sram_branches $trajectory_gate $loads

# LANE CLOCKS
# Each lane_clk pin is fed from a buffer beside its lane gate, so that the delay that
# follows can bring it level with the partition's core_clk pin.
set lane_clock_buffers {}
foreach gate $lane_gates {
  set partition_inst [[lindex [dict get $gate_loads $gate] 0] getInst]
  foreach iterm [$partition_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getBTerms]] != 1} {
      continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    if {$port ni $clock_ports || $port in [list $core_clock_port]} {
      continue
    }
    lassign [centre_of $gate] x y
    set buffer [buffer_pins $lane_clock_buffer [list $iterm] [expr {$x + 2.0}] $y ${port}_root]
    lappend lane_clock_buffers $buffer $iterm [lindex [dict get $gate_loads $gate] 0]
  }
}

# LEGALIZE
# New buffers and moved cells find legal sites near their targets, and are then
# fixed, so that no later step moves them.
detailed_placement
foreach inst [concat $trunk_cells $moved_cells] {
  $inst setPlacementStatus FIRM
}
check_placement

# TREES
# The register tap and the IN_CLK pin get trees of their own. The trunk, the gated
# SRAM branches and the lane clocks are left as built, since only the listed nets
# get trees.
set in_clock_port [get_name [get_property [get_clocks $cts_ingest_clock] sources]]
set tree_nets [list [[output_net $register_tap] getName] [[port_net $in_clock_port] getName]]
set_dont_touch [get_cells [lmap inst $trunk_cells { $inst getName }]]
set_dont_touch [get_nets [lmap net $reset_nets { $net getName }]]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
report_cts -out_file $build_dir/8_cts.cts.rpt
estimate_parasitics -placement

# LATENCY
# Clock arrival at a pin at SS, midway between early and late
set slow_corner [lindex [dict keys $repair_corners] 0]
proc arrival {pin clock} {
  global slow_corner
  with_output_to_variable text { report_arrival -scene $slow_corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean_arrival {pins clock} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin $clock]}]
  }
  expr {$total / [llength $pins]}
}

# Buffers after a driver until the mean arrival at the pins reaches the target. The
# last buffer is taken out again where it leaves the mean further off than before.
proc delay_to {driver pins clock target tolerance cell most name} {
  set before ""
  for {set count 0} {1} {incr count} {
    set mean [mean_arrival $pins $clock]
    if {$mean >= $target - $tolerance} {
      if {$before ne "" && $mean - $target > $target - $before} {
        unset_dont_touch $last
        remove_buffers $last
        set ::trunk_cells [lrange $::trunk_cells 0 end-1]
        estimate_parasitics -placement
        return [list [expr {$count - 1}] [mean_arrival $pins $clock]]
      }
      return [list $count $mean]
    }
    set before $mean
    if {$count == $most} {
      error "$name stays at [format %.1f $mean] ps after $count buffers, against $target"
    }
    set loads [loads_of [output_net $driver]]
    set cells [get_cells [lmap inst [concat $driver [lmap iterm $loads { $iterm getInst }]] { $inst getName }]]
    unset_dont_touch $cells
    lassign [centre_of $driver] x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads { pin_of $iterm }] \
      -location [list $x $y] -buffer_name ${name}_delay -net_name ${name}_delay]
    set_dont_touch $cells
    set_dont_touch $buffer
    set last $buffer
    lappend ::trunk_cells [[block] findInst [get_full_name $buffer]]
    estimate_parasitics -placement
  }
}

# The partitions' flops arrive after their pins by the lane's own tree, which its
# timing view gives as the minimum and maximum clock tree path of the pin.
proc partition_tree_latency {liberty pin slew} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set templates {}
  foreach {- name indices} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $indices ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set values {}
  foreach {- template numbers} [regexp -all -inline {_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
      [string range $text $start $end]] {
    set indices [dict get $templates $template]
    set numbers [split $numbers ,]
    set value [lindex $numbers end]
    for {set index 1} {$index < [llength $indices]} {incr index} {
      if {$slew <= [lindex $indices $index]} {
        set low [lindex $indices [expr {$index - 1}]]
        set share [expr {($slew - $low) / ([lindex $indices $index] - $low)}]
        set before [lindex $numbers [expr {$index - 1}]]
        set value [expr {$before + $share * ([lindex $numbers $index] - $before)}]
        break
      }
    }
    lappend values $value
  }
  if {[llength $values] != 2} {
    error "no clock tree path of $pin in $liberty"
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2}
}

# REGISTER TREE
# Aimed at the partitions' mean flop arrival: the mean arrival at their core_clk pins
# and the lane's own tree behind them.
set partition_pins [lmap gate $lane_gates { pin_of [lindex [dict get $gate_loads $gate] 0] }]
set pin_arrival [mean_arrival $partition_pins $cts_reference_clock]
set pin_slew [get_property [lindex $partition_pins 0] slew_max]
set partition_view [lindex [dict get $macro_corner_libs [dict get $repair_corners $slow_corner]] end]
set inner [partition_tree_latency $partition_view [get_property [lindex $partition_pins 0] lib_pin_name] $pin_slew]
set register_target [expr {$pin_arrival + $inner}]
puts [format "balance: partition pins at %.1f ps, their flops %.1f ps later" $pin_arrival $inner]
lassign [delay_to $register_tap $register_pins $cts_reference_clock $register_target $cts_balance_tolerance \
  $cts_delay_buffer $cts_delay_buffers register_tap] count register_mean
puts [format "balance: top registers at %.1f ps after %d buffers, aimed at %.1f ps" $register_mean $count $register_target]

# SRAM BRANCHES
# The SRAM clock pins lead the registers, which read them and write them, by a fixed
# time at SS.
set sram_target [expr {$register_target - $sram_clock_lead}]
foreach {gate loads} $sram_branches {
  set name [regsub -all {\W+} [string map {\\ ""} [$gate getName]] _]
  lassign [delay_to $gate [lmap iterm $loads { pin_of $iterm }] $cts_reference_clock $sram_target \
    $sram_latency_tolerance $sram_delay_buffer $sram_delay_buffers $name] count mean
  puts [format "balance: %s reaches its SRAM clock pins at %.1f ps after %d buffers" $name $mean $count]
}

# LANE CLOCK DELAYS
# In shift one clock drives every pin, so each partition's lane_clk pin is brought
# level with its core_clk pin, as the lane's own trees were built. The estimate
# here reads each lane_clk branch slower than its routed wire, so the target is
# raised by the difference.
foreach {buffer lane_pin core_pin} $lane_clock_buffers {
  set port [[lindex [[[$buffer findITerm A] getNet] getBTerms] 0] getName]
  set clock [lmap candidate [all_clocks] {
    expr {[get_name [get_property $candidate sources]] eq $port ? [get_name $candidate] : [continue]}
  }]
  set target [expr {[arrival [pin_of $core_pin] $cts_reference_clock] + $lane_clock_estimate_excess}]
  lassign [delay_to $buffer [list [pin_of $lane_pin]] $clock $target $cts_balance_tolerance \
    $lane_clock_buffer $cts_delay_buffers $port] count mean
  puts [format "balance: %s reaches its partition at %.1f ps after %d buffers, against %.1f ps" $port $mean $count $target]
}

# INGEST TREE
# In shift one clock drives every pin, and the ports count from the mean arrival over
# all registers, so the IN_CLK tree is delayed from its pin to the top's register
# mean.
set in_net [port_net $in_clock_port]
lassign [centre_of [lindex [$in_net getBTerms] 0]] x y
set in_root [buffer_net $cts_delay_buffer $in_net [expr {$x + 1.0}] $y ${in_clock_port}_root]
set_dont_touch [get_cells [$in_root getName]]
estimate_parasitics -placement
set in_sinks [all_registers -clock_pins -edge_triggered -clock [get_clocks $cts_ingest_clock]]
lassign [delay_to $in_root $in_sinks $cts_ingest_clock $register_mean $cts_balance_tolerance \
  $cts_delay_buffer $cts_delay_buffers $in_clock_port] count in_mean
puts [format "balance: %s registers at %.1f ps after %d buffers, against %.1f ps" $cts_ingest_clock $in_mean $count $register_mean]

# The trees are fixed and saved, and every net that they were built with is kept from
# later repairs, which would otherwise buffer the long branches for slew. Timing
# repair follows in a session of its own, which reads the constraints on the
# finished trees.
detailed_placement
foreach inst [concat $trunk_cells $moved_cells] {
  $inst setPlacementStatus FIRM
}
set clock_nets [lmap inst $trunk_cells { [output_net $inst] getName }]
foreach port $clock_ports {
  lappend clock_nets [[port_net $port] getName]
}
set_dont_touch [get_nets [lsort -unique $clock_nets]]
check_placement
global_connect
save_stage 8_trees
