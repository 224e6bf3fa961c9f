# CLOCKS
# The chip's clock controller drives one shift clock onto every clock pin.
create_clock -name SCAN_CLK -period 10000 [get_ports {core_clk in_clk lane_clk*}]
set_clock_uncertainty -setup 100 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 8 [get_clocks SCAN_CLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift holds scan_en high, which selects every chain and opens all 13
# regional gates through their test enables.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# The SRAM has a typical view only, so its delays carry twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# PORTS (SCAN_CLK)
set outside [at_mean_arrival SCAN_CLK]
set data_inputs [get_ports {probe_* frame_strobe scan_in[*]}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESETS
# Reset pins stay asynchronous in shift. Their wires are bounded as in
# functional operation, by one core period at the grade, and a hold check
# means nothing there.
set reset_ports [get_ports {core_rst_n in_rst_n lane_rst_n*}]
set_max_delay 822.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# SYNCHRONIZERS AND INGEST WORDS
# Both are false in shift by structure. A synchronizer's first stage is left
# out of scan and drives only the D pin of the next stage (the sign-off
# crossings check holds every synchronizer to that), and scan_en = 1 makes
# every scan flop take SI, not D. Whatever a first stage or a D pin behind the
# ingest FIFO captures in shift therefore reaches no chain and no port. Chain
# paths end on SI pins, and the ports keep their hold checks.
set_false_path -hold -from [all_registers] -to [get_cells {*_sync.stage_q[0]*}]
set_false_path -hold -from [get_cells ingest.fifo.storage*] -to [get_pins -of_objects [all_registers] -filter "name == D"]
