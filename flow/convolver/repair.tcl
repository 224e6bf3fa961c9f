source flow/backend.tcl
open_backend_stage 8_trees
estimate_parasitics -placement
report_backend_stage 8_trees

# PORT BUFFERS
# Every port that switches meets a buffer of its own. At the top most ports face a
# partition across a strip without rows, so the buffers go in first, and repair
# then times the wires to wherever they are legalized.
set added [buffer_bare_ports $port_buffer [concat $clock_ports [list $scan_enable_port]]]
puts "8_cts: $added ports buffered"
detailed_placement
estimate_parasitics -placement

# REPAIR
repair_design_hook
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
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
