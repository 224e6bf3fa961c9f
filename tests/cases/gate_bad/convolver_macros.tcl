set gate_report build/gate_bad/convolver_macros

# Planted faults: a history SRAM over its neighbour, a trajectory SRAM one unit off a
# 5 nm grid, a partition past the east core edge, and one mirrored about its y axis.
# The kit's manufacturing grid is the database unit, which no placement can miss, so
# the case gives the technology a grid of 5 units, as some other kits have.
proc gate_edit {} {
  [[ord::get_db] getTech] setManufacturingGrid 5
  proc move {name dx dy} {
    set inst [[block] findInst $name]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
  }
  set first [[block] findInst {history.banks\[0\].slices\[0\].memory.memory}]
  set second [[block] findInst {history.banks\[0\].slices\[1\].memory.memory}]
  move [$second getName] [expr {[lindex [$first getLocation] 0] + [dbu 4.0] - [lindex [$second getLocation] 0]}] 0
  move {queues.memories\[0\].memory.memory} 1 0
  move {lanes\[3\].partition} [dbu 20.0] 0
  set mirrored [[block] findInst {lanes\[0\].partition}]
  set location [$mirrored getLocation]
  $mirrored setPlacementStatus PLACED
  $mirrored setOrient MY
  $mirrored setLocation {*}$location
  $mirrored setPlacementStatus FIRM
}
source flow/gate.tcl
