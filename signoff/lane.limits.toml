# Lane partition. Figures from the specification's targets.
kind = "block"
kit = "asap7"
cells = 52000                      # twice the partition estimate of 26,000

[timing]
max_delay_ns = 0.904               # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = ["CORE_CLK"]
modes = ["func"]
period_ns = 0.9042                 # 1105.92 MHz
uncertainty_ns = [0.008, 0.027]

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.7                  # of the 2.5% per rail; the top takes 1.8

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 2:1 at 57% starting utilization (6,491 um2)
max = 6600
