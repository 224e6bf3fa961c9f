source flow/common.tcl

# Each corner's timing view is written in a session of its own, because a session
# with several corners gives every view the slow corner's clock to output. The
# constraints leave out the port drivers, which the model would count into every arc.
set corner $::env(FLOW_CORNER)
set synth_corner $corner
# The routed 1.0 lane and its folder, unless the environment names a later stage
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "11_route"}]
set views_dir $build_dir/[expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : "views"}]
set ::views_without_drivers 1
set ::clock_tree_built 1
read_views
read_db $build_dir/$stage.odb
read_constraints
read_spef $build_dir/$stage.spef
file mkdir $views_dir

set liberty $views_dir/${design_top}_[string tolower $corner].lib
write_timing_model -library_name ${design_top}_[string tolower $corner] -cell_name $design_top $liberty
mark_asynchronous_inputs $liberty $asynchronous_inputs
puts "views_$corner: $liberty"

# ABSTRACT
# The reserved M6 bands are kept-out areas for this block's router only. They go
# before the abstract is written, so that the top sees them as free tracks.
if {$corner eq $view_lef_corner} {
  set reserve [[[ord::get_db] getTech] findLayer $reserve_layer]
  set removed 0
  foreach obstruction [[block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $reserve} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  write_abstract_lef $views_dir/$design_top.lef
  set cut [cut_obstructions_at_pins $views_dir/$design_top.lef $view_pin_clearance]
  puts "views_$corner: $views_dir/$design_top.lef, $removed reserved $reserve_layer bands left open,\
    $cut obstructions cut back from the pins"
}
