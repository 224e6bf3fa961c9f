include = "signoff/lane.limits.toml"
design = "designs/lane-1.1.json"

# Release 1.1: the routed 1.0 lane with the output FIFO's reset handshake added
# by ECO. The synthesis netlist is the patched RTL's, for the equivalence check.
[files]
synth = "build/eco/synth/1_synth.v"
def = "build/lane/13_eco.def"
gds = "build/lane/lane_1.1.gds"

# ECO
# The pins, their order, the outline, the clock tree and every placed cell of
# the 1.0 database stay. The new flops are the only added clock sinks. The
# four gates that the change leaves without loads are removed: the all-zero
# test of the read pointer's copy (_43363_, _25372_) and the two buffers that
# carried reset_for_lane_n to the read side's synchronizer.
[frozen]
start = "build/lane/11_route.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["output_side.write_ready_flop", "output_side.read_held_n_at_write*", "_43363_", "_25372_", "load_slew2305", "load_slew2306"]
reason = "the ECO adds the write_ready flop and its three-flop synchronizer as new core clock sinks, and removes the four gates that it leaves without loads"

# The patch needs four flops and about ten gates, and the repair on extracted
# wires may add hold buffers on the new nets, so 30 bounds the change.
[[goal]]
figure = "cells_added"
max = 30

# An ECO that moves a start cell is no longer an ECO of the 1.0 layout.
[[goal]]
figure = "cells_moved"
max = 0

# The new paths are short and local, so slack may lose at most 5 ps against
# release 1.0 (setup +22.5 ps, hold +12.9 ps), for coupling on rerouted nets.
[[goal]]
figure = "setup_slack_ns"
min = 0.0175

[[goal]]
figure = "hold_slack_ns"
min = 0.0079

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# PORT BUDGETS
# The CORE_CLK ports split one core cycle with the top, which keeps 600 ps for
# its register and up to 150 um of wire.
[[timing.port]]
name = ["spine_*", "traj_valid", "traj_data*", "ctrl_enable", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["traj_ready", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["lane_data*", "lane_valid"]
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The top's SRAM model, for the top's testbench in which the lane is tested
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
reason = "asynchronous lane reset pin, synchronized into both clocks of the output FIFO"

[[crossing]]
scheme = "reset"
from = ["output_side.write_ready_flop"]
reason = "the output FIFO's write_ready, which holds the read side in reset through its synchronizer until the write side lets it go"

[[crossing]]
scheme = "synchroniser"
from = ["output_side.core_reset_lane_sync.stage_n[1]"]
stages = 3
reason = "first plain flop of the read side's reset synchronizer, brought back to the write side for the reset handshake; its later stages are loaded with not held during a write-side reset"

[[crossing]]
scheme = "synchroniser"
from = ["output_side.fifo.write_gray[*", "output_side.fifo.read_gray[*"]
stages = 3
reason = "Gray-coded output FIFO pointers, of which one bit changes at a time"

[[crossing]]
scheme = "reset"
from = ["ctrl_enable"]
to = ["output_side.enable_port_sync.first", "output_side.enable_port_sync.second"]
reason = "port copy of the lane enable, cleared at once so that the port closes with a core reset even while lane_clk is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["ctrl_enable"]
reason = "lane enable copy for the delivery side, which changes at most once per instant"

[[crossing]]
scheme = "qualified"
from = ["output_side.fifo.storage*"]
reason = "output FIFO words, read only behind the synchronized write pointer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
