source flow/common.tcl
open_stage 6_spares

# REPAIR
# The scan enable and the chain ends are new loads, so design rules come first.
estimate_parasitics -placement
repair_design_hook
repair_timing -setup -setup_margin $place_setup_margin

# LEGALIZE
detailed_placement
improve_placement
check_placement
global_connect

# Spare islands are firm for this legalization only, and later ones treat them as any
# cell, since the clock tree builder's legalization fails on a firm cell in its way.
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# THRESHOLD VOLTAGE SHARE
set slvt 0
set cells 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![matches_any $physical_cells $master]} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
if {$slvt > $slvt_share_max * $cells} {
  error [format "SLVT cells are %.1f%% of %d, over %.0f%%" [expr {100.0 * $slvt / $cells}] $cells [expr {100 * $slvt_share_max}]]
}

estimate_parasitics -placement
report_stage 7_place
write_verilog -remove_cells $physical_cells $build_dir/7_place.v
save_stage 7_place
