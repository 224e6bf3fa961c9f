source flow/kit.tcl
source flow/design.tcl

# DESIGN
set design_top convolver
set design_rtl_package rtl/convolver_pkg.sv
set design_rtl_top rtl/convolver.sv
set design_rtl_dir rtl
# The placed lane stands in by its abstract: LEF and SS Liberty
set partition lane
set design_blackboxes [list $partition]
set macro_lefs [list $kit_sram_lef build/lane/lane.lef]
set macro_libs [list $kit_sram_lib build/lane/lane_ss.lib]
set sdc_func constraints/convolver_func.sdc
set sdc_shift constraints/convolver_shift.sdc
set clock_ports {core_clk in_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 lane_clk4 lane_clk5 lane_clk6 lane_clk7}
set asynchronous_inputs {core_rst_n in_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 lane_rst_n4 lane_rst_n5
  lane_rst_n6 lane_rst_n7}

# SYNTHESIS
set synth_flavors {RVT LVT SLVT}
set synth_corner SS
set slvt_share_max 0.28
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHL* DLL* DFFASRHQN*}

# FLOORPLAN
# Two rows of four partitions, R0 in the north row and MX in the south row, with the
# spine between them: an SRAM row under each partition row and the top's logic in
# the strip between the SRAM rows.
set floor_partition_pattern {lanes*partition}
set floor_partition_channel 11.958   ;# plain channel between partitions, leaving columns on the M5 pitch
set floor_core_margin 2.16           ;# um from die to core, eight rows
set floor_outline_step 0.54
set floor_partition_gap 5.40         ;# partition row to SRAM row: two halos and four rows
set floor_sram_channel 6.48          ;# logic channel between a facing pair
set floor_strip_least 10.8           ;# central strip between the SRAM rows
set floor_spine_utilization 0.45     ;# top cells over the spine's free rows
set floor_top_layer M7
set floor_bottom_layer M2
set floor_pin_layer_ns M5
set floor_pin_layer_ew M4
set floor_pin_pitch 0.192
set floor_pin_corner 2.0
set floor_pins_west {probe_* frame_strobe status_* core_clk core_rst_n in_clk in_rst_n scan_*}
set floor_pin_centre_west core_clk   ;# on the spine's centre line
# Ports of partition k, above the north row or below the south row
set floor_pins_partition {lane_clk% lane_rst_n% lane_data%* lane_valid%}
set floor_pin_table flow/convolver/pins.txt   ;# pins where release 3.1 put them
set floor_tap_distance 25
set macro_halo 2.16
set macro_orientations {{fakeram_256x64 R0 MY} {lane R0 MX}}

# SRAMs of a row, west to east: T is the trajectory SRAM of the lane above or below,
# H a history slice. Pairs face each other, the west one MY and the east one R0, so
# that both pin edges open onto the channel between them.
set sram_trajectory_pattern {queues.memories*}
set sram_history_pattern {history.banks*}
set sram_row_order {T H H T H H T H H T}

# POWER
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513
set pdn_sram_m5_pitch 4.0           ;# inside the 16.72 um SRAM, clear of its edges
set pdn_sram_m5_offset 1.0
set pdn_m7_width 0.544
set pdn_m7_spacing 0.544
set pdn_m7_pitch 10.8
# Signals stop at M7, so M8 and M9 hold a dense mesh: straps at the kit's widest
# (2 um), at the wide-metal spacing of 1 um.
set pdn_m8_width 2.0
set pdn_m8_spacing 1.0
set pdn_m8_pitch 6.0
set pdn_m9_width 2.0
set pdn_m9_spacing 1.0
set pdn_m9_pitch 6.0
set pdn_cut_pitch_m6_m7 0.078
set pdn_cut_pitch_m8_m9 0.114

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {core_clk 2 in_clk 1}
set scan_max_length 3000
set scan_column_width 4.0
set scan_map {
  DFFHQNx1_ASAP7_75t_* SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_* SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_* SDFHx3_ASAP7_75t_
  DFFLQNx1_ASAP7_75t_* SDFLx1_ASAP7_75t_
  DFFLQNx2_ASAP7_75t_* SDFLx2_ASAP7_75t_
  DFFLQNx3_ASAP7_75t_* SDFLx3_ASAP7_75t_
}
# First stages of the synchronizers, whose instances the RTL names *_sync
set scan_exclude_names [list {*_sync.stage_q\[0\]*}]

# PLACEMENT
# Steps and reports aim at the timing that sign-off will find after routing
set place_signoff_aim 1
set place_density 0.6
set place_setup_margin 0

# SPARES
# One island holds the cells of the reference fix and four buffers for hold. One of
# its flops is a scan flop, which a fix can stitch into a chain.
set spare_mix {
  DFFASRHQNx1_ASAP7_75t_R 1
  DFFHQNx1_ASAP7_75t_R 2
  SDFHx1_ASAP7_75t_R 1
  ICGx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 4
  TIEHIx1_ASAP7_75t_R 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_reach 20.0                ;# um from any register to a full island
set spare_allowance 1.0              ;# um of the reach kept for legalization
set spare_row_widths {1.45 2.0 4.0} ;# um: the narrowest fits the narrowest channel between SRAMs, the widest the rows beside the partitions
set spare_firm 0                   ;# left to legalization: firm islands beside the SRAM channels cost setup and hold buffers
set spare_partition_pins core_clk   ;# the lane gates and their enable registers go beside it at the tree stage

# TIMING VIEWS AFTER PLACEMENT
# From the clock tree on, the partitions are timed by the routed lane's view of each
# corner. The placed abstract's LEF stays, because it closes M1 to M5 and the lane's
# own two thirds of M6 over every partition.
set lane_view_dir build/lane/views
if {[info exists ::env(FLOW_LANE_VIEWS)]} {
  set lane_view_dir $::env(FLOW_LANE_VIEWS)
}
set macro_corner_libs [dict create \
  SS [list $kit_sram_lib $lane_view_dir/lane_ss.lib] \
  TT [list $kit_sram_lib $lane_view_dir/lane_tt.lib] \
  FF [list $kit_sram_lib $lane_view_dir/lane_ff.lib]]

# CLOCK TRUNK
# Placed buffers carry core_clk from its pin along the spine's centre line to the die
# centre, where an H-tree splits it to the eight lane gates at the partition pins.
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_root_buffer BUFx16f_ASAP7_75t_L
set lane_gate_cell ICGx4_ASAP7_75t_L
set clock_gate_count 13
set trunk_spacing 70.0               ;# um between trunk buffers west of the root
set trunk_layers M6-M7
set trunk_ndr_width 0.032            ;# the minimum, since 64 nm is illegal on M6 and M7
set trunk_ndr_spacing 0.064          ;# twice the minimum
set bank_gate_offset 2.0             ;# um from the centre line towards the gate's SRAM row

# The core reset pin follows the trunk to the lane gates' enable registers.
set reset_trunk_port core_rst_n
set reset_buffer BUFx8_ASAP7_75t_L

# SRAM CLOCKS
# Delay buffers after each bank gate and after the trajectory gate bring the SRAM
# clock pins to a set lead over the top's registers at SS, while the gates stay early
# on the trunk. The lead keeps the SRAMs' own 50 ps of hold on every input at FF and
# the read hold into the registers at SS.
set sram_clock_lead 100
set sram_latency_tolerance 10
set sram_driver BUFx12f_ASAP7_75t_L
set sram_leaf BUFx12f_ASAP7_75t_L    ;# at each SRAM clock pin, which loads it with about 20 fF
set sram_delay_buffer BUFx2_ASAP7_75t_R
set sram_delay_buffers 16            ;# most buffers a branch may take

# REGISTER AND INGEST TREES
# The top's registers hang on a tree from a tap at the trunk root, and a delay at the
# tap brings their mean arrival at SS to the partitions' mean flop arrival. IN_CLK
# gets a tree of its own from its pin, delayed to the same mean.
set cts_buffers {BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_wire_layer M5
set cts_layers M4-M5
set cts_max_skew 30
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_delay_buffers 16
set cts_balance_tolerance 10
set cts_reference_clock CORE_CLK
set cts_ingest_clock IN_CLK

# LANE CLOCKS
# Each lane_clk pin is delayed at SS to its partition's core_clk pin, because shift
# mode drives one clock onto both and the lane's own trees were balanced that way.
set lane_clock_buffer BUFx4_ASAP7_75t_L
# Each branch runs about 230 um from the die edge to its gate and back to the
# partition, on upper layers once routed. The placement estimate read it 44 to
# 67 ps slower than routed in the first 3.0 top (187 ps against 121 to 143 ps at
# SS), and about as much in 2.0.
set lane_clock_estimate_excess 55

# REPAIR AFTER THE TREES
# Setup at SS and hold at FF, in both modes. The setup margin covers flat timing,
# which reads the top's port paths up to 19 ps worse than the top alone, because
# the port delays count from the mean arrival over the partitions' flops as well.
set repair_corners {slow SS fast FF}
set repair_setup_margin 20
set repair_hold_margin 10
set port_buffer BUFx4_ASAP7_75t_R

# REPORTS
# Clock budgets at SS that the trunk report holds the layout to
set trunk_limit 245                  ;# pin to partition core_clk pins
set spread_limit 30                  ;# among the eight partition pins
set insertion_limit 595              ;# pin to any flop, partitions' own trees included

# GLOBAL ROUTE
set route_adjustments {M2-M7 0.25}

# FILL
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# VIEWS
# Liberty at SS, TT and FF from the routed top, and the LEF abstract with the SS one
set view_lef_corner SS

# GDS
# The routed lane's GDS goes into the top's. The kit's SRAM has no layout and stays a
# black box.
set macro_gds {build/lane/lane.gds}
set gds_blackboxes {fakeram_256x64}
