include = "signoff/lane.limits.toml"
design = "designs/lane-3.4.json"

# Release 3.4: release 3.1's lane, unchanged, under the testbench of release
# 3.4's top, with the workload run at every clock of the speed grade.
[files]
synth = "build/lane/1_synth.v"
def = "build/lane/11_route.def"
gds = "build/lane/lane.gds"

# SPEED GRADE
# The grade's periods, 10% shorter than the specification's, so that each lane
# delivers 135.168 Msps on the same schedule. These bound the constraints'
# periods. The testbench runs at the specification's clocks unless a run names
# the grade (+clocks=grade).
[[goal]]
figure = "period_ns"
max = 0.822

[[goal]]
figure = "period_lane_clk_ns"
max = 7.3982

# POWER
# Release 2.0's aim holds at the grade: lane power at the workload within 14.18 mW
# (20% below release 1.1's 17.72 mW, same bench run, window, mode and corner). The
# workload runs with every clock at the grade, so instants arrive at 135.168 Msps.
[[goal]]
figure = "power_mw"
max = 14.18

[power]
workload = "test=workload +clocks=grade"

# THROUGHPUT AT THE GRADE
# The workload run with every clock at the grade, whose slowest lane must deliver
# an output in every lane_clk cycle of the measure window.
[[goal]]
figure = "bench_lane_msps_grade"
min = 135.168

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# PORT BUDGETS
# The CORE_CLK ports split one core cycle at the grade with the top, which keeps
# 544 ps for its register and up to 150 um of wire.
[[timing.port]]
name = ["spine_*", "traj_valid", "traj_data*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.544]

# The lane enable comes straight from a register of the top's lane control, and
# the top keeps 450 ps of the cycle for it.
[[timing.port]]
name = ["ctrl_enable"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["traj_ready", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.544]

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
