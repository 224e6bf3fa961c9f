# laypnr's own commands, which the layout scripts under flow/ reach through these procedures

# After the constraints: the kit's extraction rules for the wire estimates, and the aim
# at the timing that sign-off finds after routing. The aim is kept in the database.
proc constraints_hook {} {
  global kit_dir place_signoff_aim
  set_extraction_rules_file $kit_dir/rcx_patterns.rules
  if {$place_signoff_aim} {
    set_signoff_aim
  }
}

# Design rule repair. The scan enable is held by case analysis in functional mode,
# which would leave it unbuffered, so it is buffered all the same. Further options
# (a slew margin) are passed on.
proc repair_design_hook {args} {
  repair_design -case_ports {*}$args
}

# Routing layers for the given nets, which both routers keep to
proc route_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Setup and hold repair on the extracted routes, with the margins of the repair
# after the tree
proc repair_routed_hook {} {
  global repair_setup_margin repair_hold_margin
  repair_routed_timing -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin
}
