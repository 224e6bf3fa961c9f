set gate_sdc tests/cases/gate_bad/lane_unmatched.sdc
set gate_report build/gate_bad/lane_unmatched
source flow/gate.tcl
