[tasks]
prove_1_1 release_1_1 prove
bmc_1_1 release_1_1 bmc
cover_1_1 release_1_1 cover
bmc_1_0 release_1_0 bmc

[options]
prove: mode prove
bmc: mode bmc
cover: mode cover
# One step per core edge. The first output after power-up is delivered at step 50 at the earliest.
bmc_1_1: depth 60
bmc_1_0: depth 30
cover: depth 60
multiclock on
timeout 600

[engines]
prove: abc pdr
bmc_1_1: abc bmc3
bmc_1_0: smtbmc --keep-going yices
cover: smtbmc yices

[script]
release_1_1: read_slang --ignore-assertions --top lane_output_probe convolver_pkg.sv sync_2ff.sv reset_sync.sv lane_output_fifo.sv lane_output.sv asap7_flop.sv output_side_1_1.sv
release_1_0: read_slang --ignore-assertions --top lane_output_probe convolver_pkg.sv sync_2ff.sv reset_sync.sv async_fifo.sv lane_output.sv asap7_flop.sv output_side_1_0.sv
prove_1_1: read_verilog -formal -sv -D RESET_ORDER_ONLY output_fifo_check.sv
bmc_1_1: read_verilog -formal -sv -D FIFO_CONTENT_ONLY output_fifo_check.sv
cover_1_1: read_verilog -formal -sv output_fifo_check.sv
bmc_1_0: read_verilog -formal -sv output_fifo_check.sv
prep -flatten -top output_fifo_check
memory_map
opt -fast
tcl clock_edges.tcl

[files]
release_1_1: rtl/convolver_pkg.sv
release_1_1: rtl/sync_2ff.sv
release_1_1: rtl/reset_sync.sv
release_1_1: rtl/lane_output_fifo.sv
release_1_1: rtl/lane_output.sv
release_1_1: tests/formal/output_side_1_1.sv
release_1_0: rtl/convolver_pkg.sv
release_1_0: rtl/sync_2ff.sv
release_1_0: tests/cases/formal_fifo_1_0/reset_sync.sv
release_1_0: rtl/async_fifo.sv
release_1_0: tests/cases/formal_fifo_1_0/lane_output.sv
release_1_0: tests/formal/output_side_1_0.sv
tests/formal/asap7_flop.sv
tests/formal/output_fifo_check.sv
tests/formal/clock_edges.tcl
