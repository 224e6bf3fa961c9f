source flow/backend.tcl
open_backend_stage 10_fill

# ROUTE
detailed_route -output_drc $build_dir/11_route.drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold is repaired again on the extracted routes, which read some scan and port
# paths a few ps shorter than the estimates did. Rows emptied by the repair are
# filled again before the last route.
repair_routed_hook
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build_dir/11_route.drc.rpt -verbose 1
check_placement

set channel [open $build_dir/11_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "11_route: $violations router violations"

# ANTENNAS
set antennas [check_antennas -report_file $build_dir/11_route.antenna.rpt]
puts "11_route: $antennas antenna violations"

# The database is written before extraction, which drops the router's patches.
save_stage 11_route
write_verilog -remove_cells $physical_cells $build_dir/11_route.v

# TIMING ON EXTRACTED WIRES
extract_parasitics
write_spef $build_dir/11_route.spef
read_spef $build_dir/11_route.spef
report_backend_stage 11_route
