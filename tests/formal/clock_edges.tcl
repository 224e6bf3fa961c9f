yosys -import

# CLOCKS AS EDGES
# clk2fflogic compares each clock with its value one step before. Holding that
# sample at 0 makes a clock that is high in a step an edge in that step, so the
# two clocks act as enables of the one formal clock.
clk2fflogic
select -assert-min 1 t:\$ff n:*sample_control_edge* %i
select -assert-none t:\$ff n:*sample_control_edge* %i %ci1:+\[D\] w:* %i w:core_clk %d w:lane_clk %d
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
