[tasks]
ring_prove ring ring_rtl gate prove
segment_prove segment segment_rtl gate prove
lane_bmc lane lane_rtl ring_rtl segment_rtl gate bmc
ring_cover ring ring_rtl gate cover
segment_cover segment segment_rtl gate cover
bad_ring_next_entry ring ring_bad gate bad
bad_ring_slope_gate ring ring_bad gate bad
bad_segment_next_word segment gate bad
bad_gate_open ring ring_rtl cover
bad_lane_gates_open lane lane_bad ring_rtl segment_rtl gate bmc
bad_lane_next_word lane lane_bad lane_rtl ring_rtl gate bmc

[options]
prove: mode prove
bmc: mode bmc
cover: mode cover
bad: mode bmc
# One step per core edge. Induction over two steps closes with the miters' invariants.
prove: depth 2
# The first output of gains taken from a segment reaches the lane's pins at about step 97.
lane_bmc: depth 103
lane_bad: depth 100
ring_cover: depth 12
segment_cover: depth 4
bad_gate_open: depth 12
ring_bad: depth 16
bad_segment_next_word: depth 6
multiclock on
timeout 600

[engines]
prove: smtbmc yices
bmc: abc bmc3
cover: smtbmc yices
bad: smtbmc --keep-going yices

[script]
read_verilog -formal -sv asap7_clock_gate.sv
ring: read_slang --ignore-assertions --no-implicit-memories --top gain_ring_probe_1_1 convolver_pkg.sv release_1_1/lane_gain_ring.sv gain_ring_probe_1_1.sv
ring: read_slang --ignore-assertions --no-implicit-memories --top gain_ring_probe_2_0 convolver_pkg.sv clock_gate.sv lane_gain_ring.sv gain_ring_probe_2_0.sv
ring: read_verilog -formal -sv gain_ring_miter.sv
ring: prep -flatten -top gain_ring_miter
segment: read_slang --ignore-assertions --no-implicit-memories --top segment_probe_1_1 convolver_pkg.sv release_1_1/lane_segment.sv segment_probe_1_1.sv
segment: read_slang --ignore-assertions --no-implicit-memories --top segment_probe_2_0 convolver_pkg.sv clock_gate.sv lane_segment.sv segment_probe_2_0.sv
segment: read_verilog -formal -sv segment_miter.sv
segment: prep -flatten -top segment_miter
lane: read_slang --ignore-assertions --no-implicit-memories --top lane convolver_pkg.sv sync_2ff.sv reset_sync.sv lane_output_fifo.sv lane_output.sv asap7_flop.sv release_1_1/lane_mac.sv release_1_1/lane_gain_ring.sv release_1_1/lane_segment.sv release_1_1/lane.sv
# Both releases name their lane module lane, so the 1.1 one is renamed once read.
lane: rename lane lane_1_1
lane: read_slang --ignore-assertions --no-implicit-memories --top lane convolver_pkg.sv sync_2ff.sv reset_sync.sv lane_output_fifo.sv lane_output.sv asap7_flop.sv clock_gate.sv lane_mac.sv lane_gain_ring.sv lane_segment.sv lane.sv
lane: read_verilog -formal -sv lane_miter.sv
lane: prep -flatten -top lane_miter
# The output side is the same unit in both lanes. Both copies start at zero,
# so that the solver need not show that no FIFO entry is read before it is written.
lane: setundef -init -zero w:lane_1_1.output_side.* w:lane_2_0.output_side.*
opt -fast
ring: tcl gated_edges.tcl 9
segment: tcl gated_edges.tcl 24
lane: tcl gated_edges.tcl 60

[files]
rtl/convolver_pkg.sv
rtl/clock_gate.sv
tests/formal/gated_edges.tcl
gate: tests/formal/asap7_clock_gate.sv
bad_gate_open: asap7_clock_gate.sv build/formal/bad_copies/clock_gate_open.sv
ring: release_1_1/lane_gain_ring.sv tests/cases/release_1_1/lane_gain_ring.sv
ring: tests/formal/gain_ring_probe_1_1.sv
ring: tests/formal/gain_ring_probe_2_0.sv
ring: tests/formal/gain_ring_miter.sv
ring_rtl: rtl/lane_gain_ring.sv
bad_ring_next_entry: lane_gain_ring.sv build/formal/bad_copies/gain_ring_next_entry.sv
bad_ring_slope_gate: lane_gain_ring.sv build/formal/bad_copies/gain_ring_slope_gate.sv
segment: release_1_1/lane_segment.sv tests/cases/release_1_1/lane_segment.sv
segment: tests/formal/segment_probe_1_1.sv
segment: tests/formal/segment_probe_2_0.sv
segment: tests/formal/segment_miter.sv
segment_rtl: rtl/lane_segment.sv
bad_segment_next_word: lane_segment.sv build/formal/bad_copies/segment_next_word.sv
bad_lane_next_word: lane_segment.sv build/formal/bad_copies/segment_next_word.sv
lane: release_1_1/lane_gain_ring.sv tests/cases/release_1_1/lane_gain_ring.sv
lane: release_1_1/lane_segment.sv tests/cases/release_1_1/lane_segment.sv
lane: release_1_1/lane_mac.sv tests/cases/release_1_1/lane_mac.sv
lane: release_1_1/lane.sv tests/cases/release_1_1/lane.sv
lane: rtl/sync_2ff.sv
lane: rtl/reset_sync.sv
lane: rtl/lane_output_fifo.sv
lane: rtl/lane_output.sv
lane: rtl/lane_mac.sv
lane_rtl: rtl/lane.sv
bad_lane_gates_open: lane.sv build/formal/bad_copies/lane_segment_gates_open.sv
lane: tests/formal/asap7_flop.sv
lane: tests/formal/lane_miter.sv
