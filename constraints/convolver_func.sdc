# CLOCKS
# Release 3.0's speed grade: every clock 10% faster than 2.0's 1105.92, 307.2
# and 122.88 MHz, on the same nine-cycle schedule. Crossings and asynchronous
# inputs are bounded by one core period at the grade. Port delays stay in
# nanoseconds: the outside logic is the same.
set core_period 822.0
set in_period 2959.3
set lane_period 7398.2
set crossing_bound $core_period
set lanes 8

create_clock -name CORE_CLK -period $core_period [get_ports core_clk]
create_clock -name IN_CLK -period $in_period [get_ports in_clk]
for {set k 0} {$k < $lanes} {incr k} {
  create_clock -name LANE_CLK$k -period $lane_period [get_ports lane_clk$k]
}

set_clock_uncertainty -setup 27 [get_clocks CORE_CLK]
set_clock_uncertainty -setup 100 [get_clocks IN_CLK]
set_clock_uncertainty -setup 250 [get_clocks LANE_CLK*]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional operation never shifts: with scan_en low every scan flop takes its
# D input and the 13 regional gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# The SRAM has a typical view only, so its delays carry twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# PROBE STREAM (IN_CLK)
set outside [at_mean_arrival IN_CLK]
set probe_ports [get_ports {probe_data[*] probe_type[*] probe_valid}]
set_input_delay {*}$outside -max 1500 $probe_ports
set_input_delay {*}$outside -min 0 $probe_ports

# FRAME AND STATUS (CORE_CLK)
set outside [at_mean_arrival CORE_CLK]
set_input_delay {*}$outside -max 360 [get_ports frame_strobe]
set_input_delay {*}$outside -min 0 [get_ports frame_strobe]
set_output_delay {*}$outside -max 400 [get_ports status_*]
set_output_delay {*}$outside -min 0 [get_ports status_*]

# LANE OUTPUTS (LANE_CLK0 TO 7)
for {set k 0} {$k < $lanes} {incr k} {
  set outside [at_mean_arrival LANE_CLK$k]
  set lane_ports [get_ports "lane_data$k\[*\] lane_valid$k"]
  set_output_delay {*}$outside -max 3700 $lane_ports
  set_output_delay {*}$outside -min 0 $lane_ports
}

# SCAN CHAINS
# Chains 0 and 1 run on CORE_CLK and chain 2 on IN_CLK. Lane k holds chains
# 3 + 5k to 7 + 5k, the last of them on its LANE_CLK. Chain ports take 40% of
# their clock's period on the outside.
set chain_clocks [list CORE_CLK $core_period CORE_CLK $core_period IN_CLK $in_period]
for {set k 0} {$k < $lanes} {incr k} {
  foreach lane_chain {0 1 2 3} {
    lappend chain_clocks CORE_CLK $core_period
  }
  lappend chain_clocks LANE_CLK$k $lane_period
}
set chain 0
foreach {clock period} $chain_clocks {
  if {![info exists chain_outside($clock)]} {
    set chain_outside($clock) [at_mean_arrival $clock]
  }
  set outside $chain_outside($clock)
  set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# RESETS
# Every reset pin is asynchronous. It reaches the reset synchronizers, the
# core reset's plain flops and the lane enable, gate, output enable and live
# registers that it clears at once, and none of them takes it as data. Its
# wire must still settle within one core period, and a hold check means
# nothing there.
set reset_ports [get_ports {core_rst_n in_rst_n lane_rst_n*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CROSSINGS
# The core clock is asynchronous to IN_CLK and to every lane clock. They meet
# only in the FIFOs' Gray pointers and words, the enable copy, the live and
# stale flags, the stale flag's answer, the overflow toggle and the reset
# synchronizers, and each crossing must arrive within one core period of its
# launch. Hold has no meaning between unrelated edges.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {IN_CLK LANE_CLK*}] -to [get_clocks CORE_CLK]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks {IN_CLK LANE_CLK*}]
set_false_path -hold -from [get_clocks {IN_CLK LANE_CLK*}] -to [get_clocks CORE_CLK]
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks {IN_CLK LANE_CLK*}]
