# CLOCKS
# Release 3.0's speed grade: every clock 10% faster than 2.0's 1105.92 and
# 122.88 MHz, on the same nine-cycle schedule. Crossings and asynchronous
# inputs are bounded by one core period at the grade.
set core_period 822.0
set lane_period 7398.2
set crossing_bound $core_period

create_clock -name CORE_CLK -period $core_period [get_ports core_clk]
create_clock -name LANE_CLK -period $lane_period [get_ports lane_clk]

set_clock_uncertainty -setup 27 [get_clocks CORE_CLK]
set_clock_uncertainty -setup 250 [get_clocks LANE_CLK]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional operation never shifts: with scan_en low every scan flop takes its
# D input.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# CLOCK GATES
# The gain file's entries and the staging words sit behind ICG cells on the core
# clock. Each enable is timed against its gate's clock pin by the cell's own setup
# and hold arcs, and the gating check below holds any gate that the netlist forms
# from plain cells to the same margins.
set_clock_gating_check -setup 20 -hold 10

# SPINE, TRAJECTORY AND CONTROL (CORE_CLK)
# Each of these ports joins a top register to a boundary register of the lane
# in one core cycle, 795 ps after setup uncertainty at the grade. The top keeps
# the outside budget for its clock to Q and up to 150 um of spine or control
# wire, and the lane the rest between its pin and the boundary register, either
# way. The split is derived in the plan's speed-grade section.
set core_port_outside 544
set outside [at_mean_arrival CORE_CLK]
set core_inputs [get_ports {spine_data[*] spine_valid spine_first traj_valid traj_data[*] core_rst_n}]
set core_outputs [get_ports {traj_ready stat_*}]
set_input_delay {*}$outside -max $core_port_outside $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

# The lane enable comes straight from a register of the top's lane control and
# feeds only the LANE_CLK synchronizers, whose bound of one core period also
# counts the clock's mean arrival. The top keeps less of its cycle, so that the
# synchronizers' removal in shift can take hold buffers.
set enable_port_outside 450
set_input_delay {*}$outside -max $enable_port_outside [get_ports ctrl_enable]
set_input_delay {*}$outside -min 0 [get_ports ctrl_enable]
set_output_delay {*}$outside -max $core_port_outside $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# OUTPUT (LANE_CLK)
# The partition's output pins face the die edge, so the top adds only a short
# wire and the budget is the top's own.
set outside [at_mean_arrival LANE_CLK]
set lane_outputs [get_ports {lane_data[*] lane_valid}]
set_output_delay {*}$outside -max 3700 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# SCAN CHAINS
# Chains 0 to 3 run on CORE_CLK and chain 4 on LANE_CLK. Chain ports take 40%
# of their clock's period on the outside.
set core_outside [at_mean_arrival CORE_CLK]
set lane_outside [at_mean_arrival LANE_CLK]
foreach chain {0 1 2 3} {
  set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$lane_outside -max [expr {0.4 * $lane_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$lane_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$lane_outside -max [expr {0.4 * $lane_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[4]}]

# RESETS
# lane_rst_n is asynchronous and reaches only reset synchronizers, which assert
# at once and release on their own clock. Its wire must still settle within one
# core period, and a hold check means nothing there.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# CROSSINGS
# CORE_CLK and LANE_CLK are asynchronous. They meet only in the output FIFO's
# Gray pointers and words, the enable copy, the overflow flag and the reset
# synchronizers, and each crossing must arrive within one core period of its
# launch. Hold has no meaning between unrelated edges.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks LANE_CLK] -to [get_clocks CORE_CLK]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks LANE_CLK]
set_false_path -hold -from [get_clocks LANE_CLK] -to [get_clocks CORE_CLK]
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks LANE_CLK]
