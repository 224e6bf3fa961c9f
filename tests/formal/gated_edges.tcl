yosys -import

# REGISTERS, NOT MEMORIES
# memory_map cannot give each write port a gated clock of its own, and leaves
# such an array unmapped, so the arrays must come in as registers.
select -assert-none t:\$mem t:\$mem_v2 %u

# CLOCKS AS EDGES
# As in clock_edges.tcl, holding each clock's sample at 0 makes a clock that is
# high in a step an edge in that step. Every sampled clock must be core_clk,
# lane_clk or the output of a clock gate, and the argument gives the number of
# gates, so that a gate that the front end folded away is noticed.
clk2fflogic
select -assert-min 1 t:\$ff n:*sample_control_edge* %i
select -set clock_wires t:\$ff n:*sample_control_edge* %i %ci1:+\[D\] w:* %i
select -set gates @clock_wires %ci1:+\[Y\] a:src=asap7_clock_gate.sv:* %i
select -set gated_clocks @gates %co1:+\[Y\] w:* %i
select -assert-count [lindex $argv 0] @gates
select -assert-none @clock_wires w:core_clk %d w:lane_clk %d @gated_clocks %d
select -write clock_samples.txt t:\$ff n:*sample_control_edge* %i

set handle [open clock_samples.txt r]
set samples [split [string trim [read $handle]] "\n"]
close $handle

foreach sample $samples {
  set parts [split $sample "/"]
  yosys cd [lindex $parts 0]
  yosys connect -port [join [lrange $parts 1 end] "/"] D 1'b0
  yosys cd ..
}
opt -fast
