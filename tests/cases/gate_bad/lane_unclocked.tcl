# Planted faults: a spare flop's clock pin taken off its tie net, and a register's clock
# pin left open
proc gate_edit {} {
  set open_net [odb::dbNet_create [block] open_clock]
  [[block] findNet spare_0_low] setDoNotTouch 0
  foreach inst [[block] getInsts] {
    if {[string match spare_0_* [$inst getName]] && [string match DFFHQN* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] connect $open_net
      break
    }
  }
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] disconnect
      break
    }
  }
}
set gate_report build/gate_bad/lane_unclocked
source flow/gate.tcl
