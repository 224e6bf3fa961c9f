set gate_report build/gate_bad/lane_supplies

# Planted faults: one flop off its supply net, and one tap half a row off its rails
proc gate_edit {} {
  set flop [[block] findInst {cluster\[0\].mac.sum_i\[0\]$_DFFE_PP_}]
  [$flop findITerm VSS] disconnect
  foreach inst [[block] getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      set tap $inst
      break
    }
  }
  set status [$tap getPlacementStatus]
  $tap setPlacementStatus PLACED
  lassign [$tap getLocation] x y
  $tap setLocation $x [expr {$y + [[$tap getMaster] getHeight] / 2}]
  $tap setPlacementStatus $status
}
source flow/gate.tcl
