# Planted faults: a spare flop's clock pin taken off its tie net, and a register's clock
# pin left open
proc gate_edit {} {
  set open_net [odb::dbNet_create [block] open_clock]
  [[[block] findInst spare_0_2] findITerm CLK] connect $open_net
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] disconnect
      break
    }
  }
}
set gate_report build/gate_bad/lane_unclocked
source flow/gate.tcl
