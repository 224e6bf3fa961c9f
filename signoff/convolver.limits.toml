# Channel convolver, top level. Figures from the specification's targets.
kind = "block"
kit = "asap7"
cells = 28000                      # twice the top's own estimate of 14,000

[timing]
max_delay_ns = 0.904               # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = ["CORE_CLK"]
modes = ["func"]
period_ns = 0.9042                 # 1105.92 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["IN_CLK"]
modes = ["func"]
period_ns = 3.255                  # 307.2 MHz
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["LANE_CLK*"]
modes = ["func"]
period_ns = 8.138                  # 122.88 MHz
uncertainty_ns = [0.008, 0.250]

[[timing.clock]]
name = ["SCAN_CLK"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz, shift only
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = ["probe_*"]
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["frame_*"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["status_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["lane_data*", "lane_valid*"]
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional = true

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 1.8                  # of the 2.5% per rail; the partition takes 0.7

[[goal]]
figure = "bench_lane_msps"         # FIGURE lane_msps: slowest lane's valid outputs per microsecond
min = 122.88

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: partitions at 57%, channels of 12 um or less (90,723 um2)
max = 92000
