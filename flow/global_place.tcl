source flow/common.tcl
open_stage 4_scan_swap

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
global_connect

estimate_parasitics -placement
report_stage 5_global_place
save_stage 5_global_place
