# CLOCKS
# The chip's clock controller drives one shift clock onto every clock pin.
create_clock -name SCAN_CLK -period 10000 [get_ports {core_clk lane_clk}]
set_clock_uncertainty -setup 100 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 8 [get_clocks SCAN_CLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift holds scan_en high, which selects every chain in the partition.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# CLOCK GATES
# The gain file's entries and the staging words sit behind ICG cells on the core
# clock. Each enable is timed against its gate's clock pin by the cell's own setup
# and hold arcs, and the gating check below holds any gate that the netlist forms
# from plain cells to the same margins.
set_clock_gating_check -setup 20 -hold 10

# PORTS (SCAN_CLK)
# core_rst_n is a registered synchronous reset from the top, so it is timed as
# data here.
set outside [at_mean_arrival SCAN_CLK]
set data_inputs [get_ports {spine_* traj_valid traj_data[*] ctrl_enable core_rst_n scan_in[*]}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESETS
# lane_rst_n stays asynchronous in shift. Its wire is bounded as in functional
# operation, by one core period at the grade, and a hold check means nothing
# there.
set_max_delay 822.0 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# SYNCHRONIZERS
# False in shift by structure. A synchronizer's first stage is left out of
# scan and drives only the D pin of the next stage (the sign-off crossings
# check holds every synchronizer to that), and scan_en = 1 makes that stage
# take SI, not D. What the first stage captures in shift reaches no chain and
# no port. The ports keep their hold checks.
set_false_path -hold -from [all_registers] -to [get_cells {*_sync.stage_q[0]*}]
