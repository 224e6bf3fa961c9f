# Planted fault: clocks and mode alone, so that no output port has a delay
create_clock -name CORE_CLK -period 904.2 [get_ports core_clk]
create_clock -name LANE_CLK -period 8138 [get_ports lane_clk]
set_case_analysis 0 [get_ports scan_en]
