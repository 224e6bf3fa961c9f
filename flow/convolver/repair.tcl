source flow/backend.tcl
open_backend_stage 8_trees
estimate_parasitics -placement
report_backend_stage 8_trees

# REPAIR
repair_design_hook
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

# PORT BUFFERS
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
