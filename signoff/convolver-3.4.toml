include = "signoff/convolver.limits.toml"
design = "designs/convolver-3.4.json"
patience = 3

# Release 3.4: the top laid out again from RTL whose resets act with the
# receiving clock stopped, signed off with the workload at every clock of the
# grade. The 3.1 lane's views stand in every partition.
[files]
synth = "build/convolver/1_synth.v"
def = "build/convolver/11_route.def"
gds = "build/convolver/convolver_3.4.gds"

# SPEED GRADE
# The grade's periods, 10% shorter than the specification's, so that each lane
# delivers 135.168 Msps on the same schedule. These bound the constraints'
# periods. The testbench runs at the specification's clocks unless a run names
# the grade (+clocks=grade).
[[goal]]
figure = "period_ns"
max = 0.822

[[goal]]
figure = "period_in_clk_ns"
max = 2.9593

[[goal]]
figure = "period_lane_clk0_ns"
max = 7.3982

[[goal]]
figure = "period_lane_clk1_ns"
max = 7.3982

[[goal]]
figure = "period_lane_clk2_ns"
max = 7.3982

[[goal]]
figure = "period_lane_clk3_ns"
max = 7.3982

[[goal]]
figure = "period_lane_clk4_ns"
max = 7.3982

[[goal]]
figure = "period_lane_clk5_ns"
max = 7.3982

[[goal]]
figure = "period_lane_clk6_ns"
max = 7.3982

[[goal]]
figure = "period_lane_clk7_ns"
max = 7.3982

# POWER
# Release 2.0's aim holds at the grade: eight lanes at 14.18 mW save at least
# 28.3 mW against release 1.1's 227.8 mW at the workload, with the top's own logic
# and the SRAMs' estimate. The workload runs with every clock at the grade (set
# under [power] below), so instants arrive at 135.168 Msps.
[[goal]]
figure = "power_mw"
max = 199.5

# THROUGHPUT AT THE GRADE
# The workload run with every clock at the grade, whose slowest lane must deliver
# an output in every lane_clk cycle of the measure window.
[[goal]]
figure = "bench_lane_msps_grade"
min = 135.168

# MODES
[[mode]]
name = "func"
sdc = ["constraints/convolver_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/convolver_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "lane"
lef = "build/lane/views/lane.lef"
gds = "build/lane/lane.gds"
lib = { slow = "build/lane/views/lane_ss.lib", typical = "build/lane/views/lane_tt.lib", fast = "build/lane/views/lane_ff.lib" }

# CROSSINGS
# Registers that a reset pin clears at once, so that a lane's gate and port are
# closed and the core is reset from the first moment of a reset, with or
# without its clock running. Each one's D holds the reset value until the
# synchronized reset releases, several edges after the pin, so the release
# cannot disturb it.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["lane_control.lanes[*].enable_flop.flop", "lane_control.lanes[*].gate_flop.flop", "lane_control.ctrl_enables[*].ctrl_enable_flop.flop", "resets.core_sync.pipeline[*].cleared.flop.flop", "ingest.acknowledge_flop.flop"]
reason = "lane enable, gate and output enable registers, the ingest FIFO's stale answer and the core reset's plain flops, cleared at once by core_rst_n, whose D holds the reset value until the synchronized core reset releases"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "in_rst_n"]
to = ["ingest.in_live_flop.flop"]
reason = "probe-side live flag, cleared at once by either reset pin, whose D holds the reset value until the synchronized probe-side reset releases"

# Lane resets and the lane enable pass the top unregistered and are
# synchronized inside the partition, where the lane's own run checks them.
[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
to = ["lanes[*].partition.lane_rst_n"]
reason = "lane reset pins, synchronized into both clocks inside the partition"

[[crossing]]
scheme = "other"
from = ["lane_control.ctrl_enables[*].ctrl_enable_flop.flop"]
to = ["lanes[*].partition.ctrl_enable"]
reason = "lane enable, synchronized into LANE_CLK inside the partition"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "in_rst_n"]
reason = "asynchronous reset pins, each synchronized into every domain whose FIFO it touches"

[[crossing]]
scheme = "synchroniser"
from = ["ingest.fifo.write_gray[*", "ingest.fifo.read_gray[*"]
stages = 3
reason = "Gray-coded ingest FIFO pointers, of which one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["ingest.in_live_flop.flop", "ingest.overflow_toggle_q"]
reason = "probe-side live flag and overflow toggle, each held for many core cycles"

[[crossing]]
scheme = "synchroniser"
from = ["ingest.acknowledge_flop.flop"]
reason = "the core's answer to the stale flag, held until the flag falls"

# The stale flag also reaches the core's read side and parser unsynchronized,
# so that it shuts them off before the first edge after CORE_CLK restarts.
[[crossing]]
scheme = "other"
from = ["ingest.stale_q"]
reason = "stale flag: with CORE_CLK running it changes only while the core's read side is already held by the synchronized resets and live flag, and it is synchronized for the handshake"

[[crossing]]
scheme = "qualified"
from = ["ingest.fifo.storage*"]
reason = "ingest FIFO words, read only behind the synchronized write pointer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# POWER
# Feed points stand for the chip's bumps, one for each rail every 50 um in both
# directions. A bump is a 16 um pad that lands on the M9 straps of its rail under
# it (two, or three in four columns), and is fed at five points 3 um apart along
# each strap.
[power]
workload = "test=workload +clocks=grade"
macro_mw.fakeram_256x64 = 3.0
sources.VDD = [
  ["M9", 14.16, 19.0], ["M9", 14.16, 22.0], ["M9", 14.16, 25.0], ["M9", 14.16, 28.0], ["M9", 14.16, 31.0], ["M9", 20.16, 19.0], ["M9", 20.16, 22.0], ["M9", 20.16, 25.0], ["M9", 20.16, 28.0], ["M9", 20.16, 31.0],
  ["M9", 14.16, 69.0], ["M9", 14.16, 72.0], ["M9", 14.16, 75.0], ["M9", 14.16, 78.0], ["M9", 14.16, 81.0], ["M9", 20.16, 69.0], ["M9", 20.16, 72.0], ["M9", 20.16, 75.0], ["M9", 20.16, 78.0], ["M9", 20.16, 81.0],
  ["M9", 14.16, 119.0], ["M9", 14.16, 122.0], ["M9", 14.16, 125.0], ["M9", 14.16, 128.0], ["M9", 14.16, 131.0], ["M9", 20.16, 119.0], ["M9", 20.16, 122.0], ["M9", 20.16, 125.0], ["M9", 20.16, 128.0], ["M9", 20.16, 131.0],
  ["M9", 14.16, 169.0], ["M9", 14.16, 172.0], ["M9", 14.16, 175.0], ["M9", 14.16, 178.0], ["M9", 14.16, 181.0], ["M9", 20.16, 169.0], ["M9", 20.16, 172.0], ["M9", 20.16, 175.0], ["M9", 20.16, 178.0], ["M9", 20.16, 181.0],
  ["M9", 14.16, 219.0], ["M9", 14.16, 222.0], ["M9", 14.16, 225.0], ["M9", 14.16, 228.0], ["M9", 14.16, 231.0], ["M9", 20.16, 219.0], ["M9", 20.16, 222.0], ["M9", 20.16, 225.0], ["M9", 20.16, 228.0], ["M9", 20.16, 231.0],
  ["M9", 14.16, 269.0], ["M9", 14.16, 272.0], ["M9", 14.16, 275.0], ["M9", 14.16, 278.0], ["M9", 14.16, 281.0], ["M9", 20.16, 269.0], ["M9", 20.16, 272.0], ["M9", 20.16, 275.0], ["M9", 20.16, 278.0], ["M9", 20.16, 281.0],
  ["M9", 14.16, 319.0], ["M9", 14.16, 322.0], ["M9", 14.16, 325.0], ["M9", 14.16, 328.0], ["M9", 14.16, 331.0], ["M9", 20.16, 319.0], ["M9", 20.16, 322.0], ["M9", 20.16, 325.0], ["M9", 20.16, 328.0], ["M9", 20.16, 331.0],
  ["M9", 62.16, 19.0], ["M9", 62.16, 22.0], ["M9", 62.16, 25.0], ["M9", 62.16, 28.0], ["M9", 62.16, 31.0], ["M9", 68.16, 19.0], ["M9", 68.16, 22.0], ["M9", 68.16, 25.0], ["M9", 68.16, 28.0], ["M9", 68.16, 31.0], ["M9", 74.16, 19.0], ["M9", 74.16, 22.0], ["M9", 74.16, 25.0], ["M9", 74.16, 28.0], ["M9", 74.16, 31.0],
  ["M9", 62.16, 69.0], ["M9", 62.16, 72.0], ["M9", 62.16, 75.0], ["M9", 62.16, 78.0], ["M9", 62.16, 81.0], ["M9", 68.16, 69.0], ["M9", 68.16, 72.0], ["M9", 68.16, 75.0], ["M9", 68.16, 78.0], ["M9", 68.16, 81.0], ["M9", 74.16, 69.0], ["M9", 74.16, 72.0], ["M9", 74.16, 75.0], ["M9", 74.16, 78.0], ["M9", 74.16, 81.0],
  ["M9", 62.16, 119.0], ["M9", 62.16, 122.0], ["M9", 62.16, 125.0], ["M9", 62.16, 128.0], ["M9", 62.16, 131.0], ["M9", 68.16, 119.0], ["M9", 68.16, 122.0], ["M9", 68.16, 125.0], ["M9", 68.16, 128.0], ["M9", 68.16, 131.0], ["M9", 74.16, 119.0], ["M9", 74.16, 122.0], ["M9", 74.16, 125.0], ["M9", 74.16, 128.0], ["M9", 74.16, 131.0],
  ["M9", 62.16, 169.0], ["M9", 62.16, 172.0], ["M9", 62.16, 175.0], ["M9", 62.16, 178.0], ["M9", 62.16, 181.0], ["M9", 68.16, 169.0], ["M9", 68.16, 172.0], ["M9", 68.16, 175.0], ["M9", 68.16, 178.0], ["M9", 68.16, 181.0], ["M9", 74.16, 169.0], ["M9", 74.16, 172.0], ["M9", 74.16, 175.0], ["M9", 74.16, 178.0], ["M9", 74.16, 181.0],
  ["M9", 62.16, 219.0], ["M9", 62.16, 222.0], ["M9", 62.16, 225.0], ["M9", 62.16, 228.0], ["M9", 62.16, 231.0], ["M9", 68.16, 219.0], ["M9", 68.16, 222.0], ["M9", 68.16, 225.0], ["M9", 68.16, 228.0], ["M9", 68.16, 231.0], ["M9", 74.16, 219.0], ["M9", 74.16, 222.0], ["M9", 74.16, 225.0], ["M9", 74.16, 228.0], ["M9", 74.16, 231.0],
  ["M9", 62.16, 269.0], ["M9", 62.16, 272.0], ["M9", 62.16, 275.0], ["M9", 62.16, 278.0], ["M9", 62.16, 281.0], ["M9", 68.16, 269.0], ["M9", 68.16, 272.0], ["M9", 68.16, 275.0], ["M9", 68.16, 278.0], ["M9", 68.16, 281.0], ["M9", 74.16, 269.0], ["M9", 74.16, 272.0], ["M9", 74.16, 275.0], ["M9", 74.16, 278.0], ["M9", 74.16, 281.0],
  ["M9", 62.16, 319.0], ["M9", 62.16, 322.0], ["M9", 62.16, 325.0], ["M9", 62.16, 328.0], ["M9", 62.16, 331.0], ["M9", 68.16, 319.0], ["M9", 68.16, 322.0], ["M9", 68.16, 325.0], ["M9", 68.16, 328.0], ["M9", 68.16, 331.0], ["M9", 74.16, 319.0], ["M9", 74.16, 322.0], ["M9", 74.16, 325.0], ["M9", 74.16, 328.0], ["M9", 74.16, 331.0],
  ["M9", 116.16, 19.0], ["M9", 116.16, 22.0], ["M9", 116.16, 25.0], ["M9", 116.16, 28.0], ["M9", 116.16, 31.0], ["M9", 122.16, 19.0], ["M9", 122.16, 22.0], ["M9", 122.16, 25.0], ["M9", 122.16, 28.0], ["M9", 122.16, 31.0],
  ["M9", 116.16, 69.0], ["M9", 116.16, 72.0], ["M9", 116.16, 75.0], ["M9", 116.16, 78.0], ["M9", 116.16, 81.0], ["M9", 122.16, 69.0], ["M9", 122.16, 72.0], ["M9", 122.16, 75.0], ["M9", 122.16, 78.0], ["M9", 122.16, 81.0],
  ["M9", 116.16, 119.0], ["M9", 116.16, 122.0], ["M9", 116.16, 125.0], ["M9", 116.16, 128.0], ["M9", 116.16, 131.0], ["M9", 122.16, 119.0], ["M9", 122.16, 122.0], ["M9", 122.16, 125.0], ["M9", 122.16, 128.0], ["M9", 122.16, 131.0],
  ["M9", 116.16, 169.0], ["M9", 116.16, 172.0], ["M9", 116.16, 175.0], ["M9", 116.16, 178.0], ["M9", 116.16, 181.0], ["M9", 122.16, 169.0], ["M9", 122.16, 172.0], ["M9", 122.16, 175.0], ["M9", 122.16, 178.0], ["M9", 122.16, 181.0],
  ["M9", 116.16, 219.0], ["M9", 116.16, 222.0], ["M9", 116.16, 225.0], ["M9", 116.16, 228.0], ["M9", 116.16, 231.0], ["M9", 122.16, 219.0], ["M9", 122.16, 222.0], ["M9", 122.16, 225.0], ["M9", 122.16, 228.0], ["M9", 122.16, 231.0],
  ["M9", 116.16, 269.0], ["M9", 116.16, 272.0], ["M9", 116.16, 275.0], ["M9", 116.16, 278.0], ["M9", 116.16, 281.0], ["M9", 122.16, 269.0], ["M9", 122.16, 272.0], ["M9", 122.16, 275.0], ["M9", 122.16, 278.0], ["M9", 122.16, 281.0],
  ["M9", 116.16, 319.0], ["M9", 116.16, 322.0], ["M9", 116.16, 325.0], ["M9", 116.16, 328.0], ["M9", 116.16, 331.0], ["M9", 122.16, 319.0], ["M9", 122.16, 322.0], ["M9", 122.16, 325.0], ["M9", 122.16, 328.0], ["M9", 122.16, 331.0],
  ["M9", 164.16, 19.0], ["M9", 164.16, 22.0], ["M9", 164.16, 25.0], ["M9", 164.16, 28.0], ["M9", 164.16, 31.0], ["M9", 170.16, 19.0], ["M9", 170.16, 22.0], ["M9", 170.16, 25.0], ["M9", 170.16, 28.0], ["M9", 170.16, 31.0],
  ["M9", 164.16, 69.0], ["M9", 164.16, 72.0], ["M9", 164.16, 75.0], ["M9", 164.16, 78.0], ["M9", 164.16, 81.0], ["M9", 170.16, 69.0], ["M9", 170.16, 72.0], ["M9", 170.16, 75.0], ["M9", 170.16, 78.0], ["M9", 170.16, 81.0],
  ["M9", 164.16, 119.0], ["M9", 164.16, 122.0], ["M9", 164.16, 125.0], ["M9", 164.16, 128.0], ["M9", 164.16, 131.0], ["M9", 170.16, 119.0], ["M9", 170.16, 122.0], ["M9", 170.16, 125.0], ["M9", 170.16, 128.0], ["M9", 170.16, 131.0],
  ["M9", 164.16, 169.0], ["M9", 164.16, 172.0], ["M9", 164.16, 175.0], ["M9", 164.16, 178.0], ["M9", 164.16, 181.0], ["M9", 170.16, 169.0], ["M9", 170.16, 172.0], ["M9", 170.16, 175.0], ["M9", 170.16, 178.0], ["M9", 170.16, 181.0],
  ["M9", 164.16, 219.0], ["M9", 164.16, 222.0], ["M9", 164.16, 225.0], ["M9", 164.16, 228.0], ["M9", 164.16, 231.0], ["M9", 170.16, 219.0], ["M9", 170.16, 222.0], ["M9", 170.16, 225.0], ["M9", 170.16, 228.0], ["M9", 170.16, 231.0],
  ["M9", 164.16, 269.0], ["M9", 164.16, 272.0], ["M9", 164.16, 275.0], ["M9", 164.16, 278.0], ["M9", 164.16, 281.0], ["M9", 170.16, 269.0], ["M9", 170.16, 272.0], ["M9", 170.16, 275.0], ["M9", 170.16, 278.0], ["M9", 170.16, 281.0],
  ["M9", 164.16, 319.0], ["M9", 164.16, 322.0], ["M9", 164.16, 325.0], ["M9", 164.16, 328.0], ["M9", 164.16, 331.0], ["M9", 170.16, 319.0], ["M9", 170.16, 322.0], ["M9", 170.16, 325.0], ["M9", 170.16, 328.0], ["M9", 170.16, 331.0],
  ["M9", 212.16, 19.0], ["M9", 212.16, 22.0], ["M9", 212.16, 25.0], ["M9", 212.16, 28.0], ["M9", 212.16, 31.0], ["M9", 218.16, 19.0], ["M9", 218.16, 22.0], ["M9", 218.16, 25.0], ["M9", 218.16, 28.0], ["M9", 218.16, 31.0], ["M9", 224.16, 19.0], ["M9", 224.16, 22.0], ["M9", 224.16, 25.0], ["M9", 224.16, 28.0], ["M9", 224.16, 31.0],
  ["M9", 212.16, 69.0], ["M9", 212.16, 72.0], ["M9", 212.16, 75.0], ["M9", 212.16, 78.0], ["M9", 212.16, 81.0], ["M9", 218.16, 69.0], ["M9", 218.16, 72.0], ["M9", 218.16, 75.0], ["M9", 218.16, 78.0], ["M9", 218.16, 81.0], ["M9", 224.16, 69.0], ["M9", 224.16, 72.0], ["M9", 224.16, 75.0], ["M9", 224.16, 78.0], ["M9", 224.16, 81.0],
  ["M9", 212.16, 119.0], ["M9", 212.16, 122.0], ["M9", 212.16, 125.0], ["M9", 212.16, 128.0], ["M9", 212.16, 131.0], ["M9", 218.16, 119.0], ["M9", 218.16, 122.0], ["M9", 218.16, 125.0], ["M9", 218.16, 128.0], ["M9", 218.16, 131.0], ["M9", 224.16, 119.0], ["M9", 224.16, 122.0], ["M9", 224.16, 125.0], ["M9", 224.16, 128.0], ["M9", 224.16, 131.0],
  ["M9", 212.16, 169.0], ["M9", 212.16, 172.0], ["M9", 212.16, 175.0], ["M9", 212.16, 178.0], ["M9", 212.16, 181.0], ["M9", 218.16, 169.0], ["M9", 218.16, 172.0], ["M9", 218.16, 175.0], ["M9", 218.16, 178.0], ["M9", 218.16, 181.0], ["M9", 224.16, 169.0], ["M9", 224.16, 172.0], ["M9", 224.16, 175.0], ["M9", 224.16, 178.0], ["M9", 224.16, 181.0],
  ["M9", 212.16, 219.0], ["M9", 212.16, 222.0], ["M9", 212.16, 225.0], ["M9", 212.16, 228.0], ["M9", 212.16, 231.0], ["M9", 218.16, 219.0], ["M9", 218.16, 222.0], ["M9", 218.16, 225.0], ["M9", 218.16, 228.0], ["M9", 218.16, 231.0], ["M9", 224.16, 219.0], ["M9", 224.16, 222.0], ["M9", 224.16, 225.0], ["M9", 224.16, 228.0], ["M9", 224.16, 231.0],
  ["M9", 212.16, 269.0], ["M9", 212.16, 272.0], ["M9", 212.16, 275.0], ["M9", 212.16, 278.0], ["M9", 212.16, 281.0], ["M9", 218.16, 269.0], ["M9", 218.16, 272.0], ["M9", 218.16, 275.0], ["M9", 218.16, 278.0], ["M9", 218.16, 281.0], ["M9", 224.16, 269.0], ["M9", 224.16, 272.0], ["M9", 224.16, 275.0], ["M9", 224.16, 278.0], ["M9", 224.16, 281.0],
  ["M9", 212.16, 319.0], ["M9", 212.16, 322.0], ["M9", 212.16, 325.0], ["M9", 212.16, 328.0], ["M9", 212.16, 331.0], ["M9", 218.16, 319.0], ["M9", 218.16, 322.0], ["M9", 218.16, 325.0], ["M9", 218.16, 328.0], ["M9", 218.16, 331.0], ["M9", 224.16, 319.0], ["M9", 224.16, 322.0], ["M9", 224.16, 325.0], ["M9", 224.16, 328.0], ["M9", 224.16, 331.0],
]
sources.VSS = [
  ["M9", 35.16, 19.0], ["M9", 35.16, 22.0], ["M9", 35.16, 25.0], ["M9", 35.16, 28.0], ["M9", 35.16, 31.0], ["M9", 41.16, 19.0], ["M9", 41.16, 22.0], ["M9", 41.16, 25.0], ["M9", 41.16, 28.0], ["M9", 41.16, 31.0],
  ["M9", 35.16, 69.0], ["M9", 35.16, 72.0], ["M9", 35.16, 75.0], ["M9", 35.16, 78.0], ["M9", 35.16, 81.0], ["M9", 41.16, 69.0], ["M9", 41.16, 72.0], ["M9", 41.16, 75.0], ["M9", 41.16, 78.0], ["M9", 41.16, 81.0],
  ["M9", 35.16, 119.0], ["M9", 35.16, 122.0], ["M9", 35.16, 125.0], ["M9", 35.16, 128.0], ["M9", 35.16, 131.0], ["M9", 41.16, 119.0], ["M9", 41.16, 122.0], ["M9", 41.16, 125.0], ["M9", 41.16, 128.0], ["M9", 41.16, 131.0],
  ["M9", 35.16, 169.0], ["M9", 35.16, 172.0], ["M9", 35.16, 175.0], ["M9", 35.16, 178.0], ["M9", 35.16, 181.0], ["M9", 41.16, 169.0], ["M9", 41.16, 172.0], ["M9", 41.16, 175.0], ["M9", 41.16, 178.0], ["M9", 41.16, 181.0],
  ["M9", 35.16, 219.0], ["M9", 35.16, 222.0], ["M9", 35.16, 225.0], ["M9", 35.16, 228.0], ["M9", 35.16, 231.0], ["M9", 41.16, 219.0], ["M9", 41.16, 222.0], ["M9", 41.16, 225.0], ["M9", 41.16, 228.0], ["M9", 41.16, 231.0],
  ["M9", 35.16, 269.0], ["M9", 35.16, 272.0], ["M9", 35.16, 275.0], ["M9", 35.16, 278.0], ["M9", 35.16, 281.0], ["M9", 41.16, 269.0], ["M9", 41.16, 272.0], ["M9", 41.16, 275.0], ["M9", 41.16, 278.0], ["M9", 41.16, 281.0],
  ["M9", 35.16, 319.0], ["M9", 35.16, 322.0], ["M9", 35.16, 325.0], ["M9", 35.16, 328.0], ["M9", 35.16, 331.0], ["M9", 41.16, 319.0], ["M9", 41.16, 322.0], ["M9", 41.16, 325.0], ["M9", 41.16, 328.0], ["M9", 41.16, 331.0],
  ["M9", 83.16, 19.0], ["M9", 83.16, 22.0], ["M9", 83.16, 25.0], ["M9", 83.16, 28.0], ["M9", 83.16, 31.0], ["M9", 89.16, 19.0], ["M9", 89.16, 22.0], ["M9", 89.16, 25.0], ["M9", 89.16, 28.0], ["M9", 89.16, 31.0], ["M9", 95.16, 19.0], ["M9", 95.16, 22.0], ["M9", 95.16, 25.0], ["M9", 95.16, 28.0], ["M9", 95.16, 31.0],
  ["M9", 83.16, 69.0], ["M9", 83.16, 72.0], ["M9", 83.16, 75.0], ["M9", 83.16, 78.0], ["M9", 83.16, 81.0], ["M9", 89.16, 69.0], ["M9", 89.16, 72.0], ["M9", 89.16, 75.0], ["M9", 89.16, 78.0], ["M9", 89.16, 81.0], ["M9", 95.16, 69.0], ["M9", 95.16, 72.0], ["M9", 95.16, 75.0], ["M9", 95.16, 78.0], ["M9", 95.16, 81.0],
  ["M9", 83.16, 119.0], ["M9", 83.16, 122.0], ["M9", 83.16, 125.0], ["M9", 83.16, 128.0], ["M9", 83.16, 131.0], ["M9", 89.16, 119.0], ["M9", 89.16, 122.0], ["M9", 89.16, 125.0], ["M9", 89.16, 128.0], ["M9", 89.16, 131.0], ["M9", 95.16, 119.0], ["M9", 95.16, 122.0], ["M9", 95.16, 125.0], ["M9", 95.16, 128.0], ["M9", 95.16, 131.0],
  ["M9", 83.16, 169.0], ["M9", 83.16, 172.0], ["M9", 83.16, 175.0], ["M9", 83.16, 178.0], ["M9", 83.16, 181.0], ["M9", 89.16, 169.0], ["M9", 89.16, 172.0], ["M9", 89.16, 175.0], ["M9", 89.16, 178.0], ["M9", 89.16, 181.0], ["M9", 95.16, 169.0], ["M9", 95.16, 172.0], ["M9", 95.16, 175.0], ["M9", 95.16, 178.0], ["M9", 95.16, 181.0],
  ["M9", 83.16, 219.0], ["M9", 83.16, 222.0], ["M9", 83.16, 225.0], ["M9", 83.16, 228.0], ["M9", 83.16, 231.0], ["M9", 89.16, 219.0], ["M9", 89.16, 222.0], ["M9", 89.16, 225.0], ["M9", 89.16, 228.0], ["M9", 89.16, 231.0], ["M9", 95.16, 219.0], ["M9", 95.16, 222.0], ["M9", 95.16, 225.0], ["M9", 95.16, 228.0], ["M9", 95.16, 231.0],
  ["M9", 83.16, 269.0], ["M9", 83.16, 272.0], ["M9", 83.16, 275.0], ["M9", 83.16, 278.0], ["M9", 83.16, 281.0], ["M9", 89.16, 269.0], ["M9", 89.16, 272.0], ["M9", 89.16, 275.0], ["M9", 89.16, 278.0], ["M9", 89.16, 281.0], ["M9", 95.16, 269.0], ["M9", 95.16, 272.0], ["M9", 95.16, 275.0], ["M9", 95.16, 278.0], ["M9", 95.16, 281.0],
  ["M9", 83.16, 319.0], ["M9", 83.16, 322.0], ["M9", 83.16, 325.0], ["M9", 83.16, 328.0], ["M9", 83.16, 331.0], ["M9", 89.16, 319.0], ["M9", 89.16, 322.0], ["M9", 89.16, 325.0], ["M9", 89.16, 328.0], ["M9", 89.16, 331.0], ["M9", 95.16, 319.0], ["M9", 95.16, 322.0], ["M9", 95.16, 325.0], ["M9", 95.16, 328.0], ["M9", 95.16, 331.0],
  ["M9", 137.16, 19.0], ["M9", 137.16, 22.0], ["M9", 137.16, 25.0], ["M9", 137.16, 28.0], ["M9", 137.16, 31.0], ["M9", 143.16, 19.0], ["M9", 143.16, 22.0], ["M9", 143.16, 25.0], ["M9", 143.16, 28.0], ["M9", 143.16, 31.0],
  ["M9", 137.16, 69.0], ["M9", 137.16, 72.0], ["M9", 137.16, 75.0], ["M9", 137.16, 78.0], ["M9", 137.16, 81.0], ["M9", 143.16, 69.0], ["M9", 143.16, 72.0], ["M9", 143.16, 75.0], ["M9", 143.16, 78.0], ["M9", 143.16, 81.0],
  ["M9", 137.16, 119.0], ["M9", 137.16, 122.0], ["M9", 137.16, 125.0], ["M9", 137.16, 128.0], ["M9", 137.16, 131.0], ["M9", 143.16, 119.0], ["M9", 143.16, 122.0], ["M9", 143.16, 125.0], ["M9", 143.16, 128.0], ["M9", 143.16, 131.0],
  ["M9", 137.16, 169.0], ["M9", 137.16, 172.0], ["M9", 137.16, 175.0], ["M9", 137.16, 178.0], ["M9", 137.16, 181.0], ["M9", 143.16, 169.0], ["M9", 143.16, 172.0], ["M9", 143.16, 175.0], ["M9", 143.16, 178.0], ["M9", 143.16, 181.0],
  ["M9", 137.16, 219.0], ["M9", 137.16, 222.0], ["M9", 137.16, 225.0], ["M9", 137.16, 228.0], ["M9", 137.16, 231.0], ["M9", 143.16, 219.0], ["M9", 143.16, 222.0], ["M9", 143.16, 225.0], ["M9", 143.16, 228.0], ["M9", 143.16, 231.0],
  ["M9", 137.16, 269.0], ["M9", 137.16, 272.0], ["M9", 137.16, 275.0], ["M9", 137.16, 278.0], ["M9", 137.16, 281.0], ["M9", 143.16, 269.0], ["M9", 143.16, 272.0], ["M9", 143.16, 275.0], ["M9", 143.16, 278.0], ["M9", 143.16, 281.0],
  ["M9", 137.16, 319.0], ["M9", 137.16, 322.0], ["M9", 137.16, 325.0], ["M9", 137.16, 328.0], ["M9", 137.16, 331.0], ["M9", 143.16, 319.0], ["M9", 143.16, 322.0], ["M9", 143.16, 325.0], ["M9", 143.16, 328.0], ["M9", 143.16, 331.0],
  ["M9", 185.16, 19.0], ["M9", 185.16, 22.0], ["M9", 185.16, 25.0], ["M9", 185.16, 28.0], ["M9", 185.16, 31.0], ["M9", 191.16, 19.0], ["M9", 191.16, 22.0], ["M9", 191.16, 25.0], ["M9", 191.16, 28.0], ["M9", 191.16, 31.0],
  ["M9", 185.16, 69.0], ["M9", 185.16, 72.0], ["M9", 185.16, 75.0], ["M9", 185.16, 78.0], ["M9", 185.16, 81.0], ["M9", 191.16, 69.0], ["M9", 191.16, 72.0], ["M9", 191.16, 75.0], ["M9", 191.16, 78.0], ["M9", 191.16, 81.0],
  ["M9", 185.16, 119.0], ["M9", 185.16, 122.0], ["M9", 185.16, 125.0], ["M9", 185.16, 128.0], ["M9", 185.16, 131.0], ["M9", 191.16, 119.0], ["M9", 191.16, 122.0], ["M9", 191.16, 125.0], ["M9", 191.16, 128.0], ["M9", 191.16, 131.0],
  ["M9", 185.16, 169.0], ["M9", 185.16, 172.0], ["M9", 185.16, 175.0], ["M9", 185.16, 178.0], ["M9", 185.16, 181.0], ["M9", 191.16, 169.0], ["M9", 191.16, 172.0], ["M9", 191.16, 175.0], ["M9", 191.16, 178.0], ["M9", 191.16, 181.0],
  ["M9", 185.16, 219.0], ["M9", 185.16, 222.0], ["M9", 185.16, 225.0], ["M9", 185.16, 228.0], ["M9", 185.16, 231.0], ["M9", 191.16, 219.0], ["M9", 191.16, 222.0], ["M9", 191.16, 225.0], ["M9", 191.16, 228.0], ["M9", 191.16, 231.0],
  ["M9", 185.16, 269.0], ["M9", 185.16, 272.0], ["M9", 185.16, 275.0], ["M9", 185.16, 278.0], ["M9", 185.16, 281.0], ["M9", 191.16, 269.0], ["M9", 191.16, 272.0], ["M9", 191.16, 275.0], ["M9", 191.16, 278.0], ["M9", 191.16, 281.0],
  ["M9", 185.16, 319.0], ["M9", 185.16, 322.0], ["M9", 185.16, 325.0], ["M9", 185.16, 328.0], ["M9", 185.16, 331.0], ["M9", 191.16, 319.0], ["M9", 191.16, 322.0], ["M9", 191.16, 325.0], ["M9", 191.16, 328.0], ["M9", 191.16, 331.0],
  ["M9", 233.16, 19.0], ["M9", 233.16, 22.0], ["M9", 233.16, 25.0], ["M9", 233.16, 28.0], ["M9", 233.16, 31.0], ["M9", 239.16, 19.0], ["M9", 239.16, 22.0], ["M9", 239.16, 25.0], ["M9", 239.16, 28.0], ["M9", 239.16, 31.0], ["M9", 245.16, 19.0], ["M9", 245.16, 22.0], ["M9", 245.16, 25.0], ["M9", 245.16, 28.0], ["M9", 245.16, 31.0],
  ["M9", 233.16, 69.0], ["M9", 233.16, 72.0], ["M9", 233.16, 75.0], ["M9", 233.16, 78.0], ["M9", 233.16, 81.0], ["M9", 239.16, 69.0], ["M9", 239.16, 72.0], ["M9", 239.16, 75.0], ["M9", 239.16, 78.0], ["M9", 239.16, 81.0], ["M9", 245.16, 69.0], ["M9", 245.16, 72.0], ["M9", 245.16, 75.0], ["M9", 245.16, 78.0], ["M9", 245.16, 81.0],
  ["M9", 233.16, 119.0], ["M9", 233.16, 122.0], ["M9", 233.16, 125.0], ["M9", 233.16, 128.0], ["M9", 233.16, 131.0], ["M9", 239.16, 119.0], ["M9", 239.16, 122.0], ["M9", 239.16, 125.0], ["M9", 239.16, 128.0], ["M9", 239.16, 131.0], ["M9", 245.16, 119.0], ["M9", 245.16, 122.0], ["M9", 245.16, 125.0], ["M9", 245.16, 128.0], ["M9", 245.16, 131.0],
  ["M9", 233.16, 169.0], ["M9", 233.16, 172.0], ["M9", 233.16, 175.0], ["M9", 233.16, 178.0], ["M9", 233.16, 181.0], ["M9", 239.16, 169.0], ["M9", 239.16, 172.0], ["M9", 239.16, 175.0], ["M9", 239.16, 178.0], ["M9", 239.16, 181.0], ["M9", 245.16, 169.0], ["M9", 245.16, 172.0], ["M9", 245.16, 175.0], ["M9", 245.16, 178.0], ["M9", 245.16, 181.0],
  ["M9", 233.16, 219.0], ["M9", 233.16, 222.0], ["M9", 233.16, 225.0], ["M9", 233.16, 228.0], ["M9", 233.16, 231.0], ["M9", 239.16, 219.0], ["M9", 239.16, 222.0], ["M9", 239.16, 225.0], ["M9", 239.16, 228.0], ["M9", 239.16, 231.0], ["M9", 245.16, 219.0], ["M9", 245.16, 222.0], ["M9", 245.16, 225.0], ["M9", 245.16, 228.0], ["M9", 245.16, 231.0],
  ["M9", 233.16, 269.0], ["M9", 233.16, 272.0], ["M9", 233.16, 275.0], ["M9", 233.16, 278.0], ["M9", 233.16, 281.0], ["M9", 239.16, 269.0], ["M9", 239.16, 272.0], ["M9", 239.16, 275.0], ["M9", 239.16, 278.0], ["M9", 239.16, 281.0], ["M9", 245.16, 269.0], ["M9", 245.16, 272.0], ["M9", 245.16, 275.0], ["M9", 245.16, 278.0], ["M9", 245.16, 281.0],
  ["M9", 233.16, 319.0], ["M9", 233.16, 322.0], ["M9", 233.16, 325.0], ["M9", 233.16, 328.0], ["M9", 233.16, 331.0], ["M9", 239.16, 319.0], ["M9", 239.16, 322.0], ["M9", 239.16, 325.0], ["M9", 239.16, 328.0], ["M9", 239.16, 331.0], ["M9", 245.16, 319.0], ["M9", 245.16, 322.0], ["M9", 245.16, 325.0], ["M9", 245.16, 328.0], ["M9", 245.16, 331.0],
]
