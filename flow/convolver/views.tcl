source flow/common.tcl

# Each corner's timing view is written in a session of its own, with the partitions'
# view of the same corner. The constraints leave out the port drivers, which the
# model would count into every arc.
set corner $::env(FLOW_CORNER)
set synth_corner $corner
set macro_libs [dict get $macro_corner_libs $corner]
set ::views_without_drivers 1
set ::clock_tree_built 1
set view_dir $build_dir/views
if {[info exists ::env(FLOW_VIEW_DIR)]} {
  set view_dir $::env(FLOW_VIEW_DIR)
}
read_views
read_db $build_dir/11_route.odb
read_constraints
read_spef $build_dir/11_route.spef
file mkdir $view_dir

set liberty $view_dir/${design_top}_[string tolower $corner].lib
write_timing_model -library_name ${design_top}_[string tolower $corner] -cell_name $design_top $liberty
mark_asynchronous_inputs $liberty $asynchronous_inputs
puts "views_$corner: $liberty"

# ABSTRACT
if {$corner eq $view_lef_corner} {
  write_abstract_lef $view_dir/$design_top.lef
  puts "views_$corner: $view_dir/$design_top.lef"
}
