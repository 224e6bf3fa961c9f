include = "signoff/convolver.limits.toml"
design = "designs/convolver.json"
patience = 3

[files]
synth = "build/convolver/1_synth.v"
def = "build/convolver/7_place.def"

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
lef = "build/lane/lane.lef"
gds = "build/lane/lane.gds"
lib = { slow = "build/lane/lane_ss.lib", typical = "build/lane/lane_tt.lib", fast = "build/lane/lane_ff.lib" }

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
from = ["lane_control.lanes[*].enable_flop.flop"]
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
[power]
macro_mw.fakeram_256x64 = 3.0
