s/\[get_ports {lane_rst_n}\]/[get_ports {lane_reset_n}]/g
