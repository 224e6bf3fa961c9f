set gate_sdc tests/cases/gate_bad/lane_unconstrained.sdc
set gate_report build/gate_bad/lane_unconstrained
source flow/gate.tcl
