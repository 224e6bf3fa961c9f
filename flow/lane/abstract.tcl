source flow/common.tcl

# Timing views are written from constraints without the port drivers, which would
# otherwise count into every arc.
set ::views_without_drivers 1
open_stage 7_place
estimate_parasitics -placement

# OBSTRUCTIONS
# Before routing the database shows few of the wires to come, so the abstract closes
# every layer up to M6 over the core, and on M6 leaves open the bands kept for the top.
set tech [[ord::get_db] getTech]
set die [[block] getDieArea]
set reserve [$tech findLayer $reserve_layer]
set bands {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserve} {
    lappend bands [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
set bands [lsort -integer -index 0 $bands]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer $floor_top_layer] getRoutingLevel]} {
    continue
  }
  if {$layer eq $reserve} {
    set bottom [$die yMin]
    foreach band $bands {
      odb::dbObstruction_create [block] $layer [$die xMin] $bottom [$die xMax] [lindex $band 0]
      set bottom [lindex $band 1]
    }
    odb::dbObstruction_create [block] $layer [$die xMin] $bottom [$die xMax] [$die yMax]
  } else {
    odb::dbObstruction_create [block] $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

write_abstract_lef $build_dir/$design_top.lef
write_timing_model -library_name ${design_top}_ss -cell_name $design_top $build_dir/${design_top}_ss.lib
mark_asynchronous_inputs $build_dir/${design_top}_ss.lib $asynchronous_inputs
