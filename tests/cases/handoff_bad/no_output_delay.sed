/^set_output_delay -clock LANE_CLK /,/}\]$/d
