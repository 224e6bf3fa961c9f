source flow/backend.tcl

# DATABASE
# The spliced DEF becomes the stage's database. It holds every cell where 3.1 put it,
# the held nets' wiring of 3.1 and the changed nets' new wiring.
set ::clock_tree_built 1
read_corner_views
read_def $build_dir/13_eco.def
read_modes
set_layers
check_placement

# ROUTING CHECKS
# The router's own check ran with the held wiring in place. Here every net is
# checked for opens by its metal, and for antennas.
set markers [check_wiring]
set antennas [check_antennas -report_file $build_dir/13_eco.antenna.rpt]
puts "13_eco: $markers wiring faults, $antennas antenna violations"

save_stage 13_eco
write_verilog -remove_cells $physical_cells $build_dir/13_eco.v

# TIMING ON EXTRACTED WIRES
extract_parasitics
write_spef $build_dir/13_eco.spef
read_spef $build_dir/13_eco.spef
report_backend_stage 13_eco

# SLACK AFTER
# Each sticky register against its slack in 3.1 and the plan's estimate. Hold at the
# changed registers must keep the repair's margin, with spare buffers only.
set channel [open $build_dir/13_eco_edit.slack]
set before [split [string trim [read $channel]] \n]
close $channel
set channel [open $build_dir/13_eco.slack w]
puts $channel "register reach_um planned_wire_ps setup_3.1 hold_3.1 setup_planned setup hold"
set short {}
foreach line $before {
  lassign $line register reach cost setup hold
  set pin [get_pins "[string map {[ \\[ ] \\]} $register]/D"]
  set setup_after [get_property $pin slack_max]
  set hold_after [get_property $pin slack_min]
  puts $channel [format "%s %.1f %.1f %.1f %.1f %.1f %.1f %.1f" $register $reach $cost $setup $hold \
    [expr {$setup - $cost}] $setup_after $hold_after]
  if {$setup_after < 0 || $hold_after < $repair_hold_margin} {
    lappend short $register
  }
}
close $channel
puts "13_eco: worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
if {$markers > 0 || $antennas > 0 || $short ne {}} {
  error "13_eco: [llength $short] sticky registers short of timing: $short"
}
