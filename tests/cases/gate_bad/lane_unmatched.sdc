source constraints/lane_func.sdc

# Planted fault: an exception on registers that the lane does not have
set_false_path -hold -to [get_cells {output_side.spare_q*}]
