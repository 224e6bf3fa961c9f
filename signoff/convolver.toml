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
lib = { slow = "build/lane/lane_SS.lib", typical = "build/lane/lane_TT.lib", fast = "build/lane/lane_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "in_rst_n", "lane_rst_n*"]
reason = "asynchronous reset pins, each synchronized into every domain whose FIFO it touches"

[[crossing]]
scheme = "synchroniser"
from = ["*fifo.write_gray*", "*fifo.read_gray*"]
stages = 3
reason = "Gray-coded ingest FIFO pointers, one bit changing at a time"

[[crossing]]
scheme = "qualified"
from = ["*fifo.storage*"]
reason = "ingest FIFO words, read only after the Gray write pointer has shown them written"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# POWER
[power]
macro_mw.fakeram_256x64 = 3.0
