source flow/backend.tcl
open_backend_stage 8_cts

# ROUTE
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $build_dir/9_global_route.congestion.rpt
estimate_parasitics -global_routing
report_backend_stage 9_global_route_before_repair

# REPAIR
# Repairs on the routed estimate, rerouting only the nets that they touch
global_route -start_incremental
repair_design_hook
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental -verbose -congestion_report_file $build_dir/9_global_route.congestion.rpt

estimate_parasitics -global_routing
report_backend_stage 9_global_route
save_stage 9_global_route
