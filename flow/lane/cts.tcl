source flow/backend.tcl

set ::clock_tree_built 0
read_corner_views
read_db $build_dir/7_place.odb
read_constraints
set_layers
set_clock_wires
check_crossing_pins $crossing_holds

# GATES
# The RTL's clock gates are RVT cells. The tree is built of LVT cells, and its
# gates are made LVT as well, which shortens the gated branches.
set gate_master [[ord::get_db] findMaster $cts_gate_cell]
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# TREES
# Each clock gets its own tree from its pin, core_clk from the centre of the south
# edge and lane_clk from the north edge. The skew bound keeps the tree from spending
# skew on data paths, because port budgets count from the mean arrival at the
# boundary registers.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
report_cts -out_file $build_dir/8_cts.cts.rpt

# The constraints are read again with the tree built, so that the port delays count
# from the mean arrival at the registers that the ports reach. Shift mode joins them.
# Setting the functional mode drops all that was read before it, so none of the
# ideal port delays stay in force beside the new ones.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# BALANCE
# In shift both pins carry one clock, and the ports count from the mean arrival over
# both trees. The lane_clk tree is brought close to the mean arrival of the core_clk
# tree at SS by buffers between its pin and its root, but kept a little ahead of it,
# which leaves hold slack both for inputs into lane-clocked synchronizers and for the
# outputs. A buffer that moves the gap away from that lead is taken out again.
proc clock_gap {} {
  global cts_reference_clock cts_balanced_clock repair_corners
  set corner [lindex [dict keys $repair_corners] 0]
  expr {[mean_clock_arrival $cts_reference_clock $corner] - [mean_clock_arrival $cts_balanced_clock $corner]}
}

set balanced_port [get_name [get_property [get_clocks $cts_balanced_clock] sources]]
set gap [clock_gap]
set count 0
while {$gap > $cts_balance_lead} {
  if {$count == $cts_balance_buffers} {
    error "$cts_balanced_clock stays [format %.1f $gap] ps early after $count buffers"
  }
  set root_net [get_name [get_nets -of_objects [get_ports $balanced_port]]]
  set buffer [insert_buffer -buffer_cell $cts_balance_buffer -net $root_net \
    -buffer_name ${balanced_port}_balance -net_name ${balanced_port}_balance]
  estimate_parasitics -placement
  set next_gap [clock_gap]
  if {abs($next_gap - $cts_balance_lead) > abs($gap - $cts_balance_lead)} {
    remove_buffers $buffer
    estimate_parasitics -placement
    break
  }
  set_dont_touch $buffer
  set gap $next_gap
  incr count
}
puts [format "balance: %s is %.1f ps before %s after %d buffers" $cts_balanced_clock [clock_gap] $cts_reference_clock $count]

# REPAIR
# Both modes hold the scan enable by case analysis, which hides the slew of its nets
# from the repair. Design rules are repaired with the case lifted, with a margin for
# routing, and the case is set again as the modes give it.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_enable_port]
}
set_mode func
repair_design_hook -slew_margin $repair_slew_margin
set_mode func
set_case_analysis 0 [get_ports $scan_enable_port]
set_mode shift
set_case_analysis 1 [get_ports $scan_enable_port]
set_mode func
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

# CROSSING HOLDS
# The output FIFO's handshake takes LANE_CLK data into a plain CORE_CLK flop. In
# shift both pins carry the scan clock, and at the top a partition's lane_clk pin
# arrives well before its core_clk pin, which the lane's own constraints do not
# see: flat timing read this hold about 30 ps below the lane's figure. The lane
# enable's port reaches its LANE_CLK synchronizers, whose removal and hold in
# shift the repair above leaves alone, because it works in functional mode. Each
# listed pin is held to its margin in both modes by buffers at its flop.
foreach {pin_name margin} $crossing_holds {
  set crossing_pin [get_pins $pin_name]
  set crossing_flop [[block] findInst [get_name [get_cells -of_objects $crossing_pin]]]
  set added 0
  foreach mode {func shift} {
    set_mode $mode
    while {[set slack [get_property $crossing_pin slack_min]] < $margin} {
      if {$added == $crossing_hold_buffers} {
        error "[get_full_name $crossing_pin] still misses its hold margin in $mode by [format %.1f [expr {$margin - $slack}]] ps"
      }
      set box [$crossing_flop getBBox]
      insert_buffer -buffer_cell $crossing_hold_buffer -load_pins $crossing_pin -buffer_name crossing_hold_ \
        -net_name crossing_hold_ -location [list [um [$box xCenter]] [um [$box yCenter]]]
      estimate_parasitics -placement
      incr added
    }
  }
  set_mode func
  set func_slack [get_property $crossing_pin slack_min]
  set_mode shift
  set shift_slack [get_property $crossing_pin slack_min]
  set_mode func
  puts [format "crossing: %s hold %.1f ps in func, %.1f ps in shift, after %d buffers" [get_full_name $crossing_pin] \
    $func_slack $shift_slack $added]
}

# PORT BUFFERS
# Repair buffers most inputs. Those that still reach a register or a gate straight
# from the pin, such as the asynchronous reset, and outputs driven by gates get a
# buffer of their own.
set added [buffer_bare_ports $port_buffer [concat $clock_ports [list $scan_enable_port]]]
puts "8_cts: $added ports buffered"
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
foreach corner [dict keys $repair_corners] {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_backend_stage 8_cts
save_stage 8_cts
