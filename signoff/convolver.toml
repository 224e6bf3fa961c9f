include = "signoff/convolver.limits.toml"
design = "designs/convolver.json"
patience = 3

[files]
synth = "build/convolver/1_synth.v"
def = "build/convolver/11_route.def"
gds = "build/convolver/convolver.gds"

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
# The lane enable and gate registers and the probe side's live flag are
# cleared at once by the reset pins, so that a disabled lane's gate is closed
# from the first moment of reset. Each one's D holds the reset value until the
# synchronized reset releases, several edges after the pin, so the release
# cannot disturb it.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "in_rst_n"]
to = ["lane_control.lanes[*].enable_flop.flop", "lane_control.lanes[*].gate_flop.flop", "ingest.in_live_flop.flop"]
reason = "registers cleared at once by the reset pins, whose D holds the reset value until the synchronized reset releases"

# Lane resets and the lane enable pass the top unregistered and are
# synchronized inside the partition, where the lane's own run checks them.
[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
to = ["lanes[*].partition.lane_rst_n"]
reason = "lane reset pins, synchronized into both clocks inside the partition"

[[crossing]]
scheme = "other"
from = ["lane_control.ctrl_enable_q*"]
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
# Feed points stand for the chip's bumps, on the M9 straps of each rail every
# 50 um in both directions.
[power]
macro_mw.fakeram_256x64 = 3.0
sources.VDD = [
  ["M9", 17.86, 25.0], ["M9", 17.86, 75.0], ["M9", 17.86, 125.0], ["M9", 17.86, 175.0], ["M9", 17.86, 225.0], ["M9", 17.86, 275.0], ["M9", 17.86, 325.0],
  ["M9", 67.86, 25.0], ["M9", 67.86, 75.0], ["M9", 67.86, 125.0], ["M9", 67.86, 175.0], ["M9", 67.86, 225.0], ["M9", 67.86, 275.0], ["M9", 67.86, 325.0],
  ["M9", 117.86, 25.0], ["M9", 117.86, 75.0], ["M9", 117.86, 125.0], ["M9", 117.86, 175.0], ["M9", 117.86, 225.0], ["M9", 117.86, 275.0], ["M9", 117.86, 325.0],
  ["M9", 167.86, 25.0], ["M9", 167.86, 75.0], ["M9", 167.86, 125.0], ["M9", 167.86, 175.0], ["M9", 167.86, 225.0], ["M9", 167.86, 275.0], ["M9", 167.86, 325.0],
  ["M9", 217.86, 25.0], ["M9", 217.86, 75.0], ["M9", 217.86, 125.0], ["M9", 217.86, 175.0], ["M9", 217.86, 225.0], ["M9", 217.86, 275.0], ["M9", 217.86, 325.0],
]
sources.VSS = [
  ["M9", 39.66, 25.0], ["M9", 39.66, 75.0], ["M9", 39.66, 125.0], ["M9", 39.66, 175.0], ["M9", 39.66, 225.0], ["M9", 39.66, 275.0], ["M9", 39.66, 325.0],
  ["M9", 89.66, 25.0], ["M9", 89.66, 75.0], ["M9", 89.66, 125.0], ["M9", 89.66, 175.0], ["M9", 89.66, 225.0], ["M9", 89.66, 275.0], ["M9", 89.66, 325.0],
  ["M9", 139.66, 25.0], ["M9", 139.66, 75.0], ["M9", 139.66, 125.0], ["M9", 139.66, 175.0], ["M9", 139.66, 225.0], ["M9", 139.66, 275.0], ["M9", 139.66, 325.0],
  ["M9", 189.66, 25.0], ["M9", 189.66, 75.0], ["M9", 189.66, 125.0], ["M9", 189.66, 175.0], ["M9", 189.66, 225.0], ["M9", 189.66, 275.0], ["M9", 189.66, 325.0],
  ["M9", 239.66, 25.0], ["M9", 239.66, 75.0], ["M9", 239.66, 125.0], ["M9", 239.66, 175.0], ["M9", 239.66, 225.0], ["M9", 239.66, 275.0], ["M9", 239.66, 325.0],
]
