source flow/backend.tcl
open_backend_stage 9_global_route

# FILLERS
# Every row is filled before detailed routing, because the decap cells carry M1
# shapes that wires drawn earlier could crowd.
filler_placement $fill_cells
global_connect
check_placement

set fillers 0
foreach inst [[block] getInsts] {
  if {[matches_any $fill_cells [[$inst getMaster] getName]]} {
    incr fillers
  }
}
puts "10_fill: $fillers fill and decap cells"
save_stage 10_fill
