source flow/kit.tcl
source flow/design.tcl

# DESIGN
set design_top lane
set design_rtl_package rtl/convolver_pkg.sv
set design_rtl_top rtl/lane.sv
set design_rtl_dir rtl
set design_blackboxes {}
set macro_lefs {}
set macro_libs {}
set sdc_func constraints/lane_func.sdc
set sdc_shift constraints/lane_shift.sdc
set clock_ports {core_clk lane_clk}
set asynchronous_inputs {lane_rst_n}

# SYNTHESIS
set synth_flavors {RVT LVT SLVT}
set synth_corner SS
set slvt_share_max 0.28
# Tiny drive strengths crowd the pins, scan flops only come from the scan swap, and
# DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHL* DLL* DFFASRHQN*}

# FLOORPLAN
set floor_utilization 0.57
set floor_aspect 2.0                 ;# height over width
set floor_core_margin 1.08           ;# um from die to core, four rows
set floor_outline_step 0.27         ;# width step, keeps rows and sites whole
set floor_die_width 56.97            ;# release 1.0's die, which the top's slots fix
set floor_top_layer M6
set floor_bottom_layer M2
set floor_pin_layer_ns M5            ;# vertical pins on north and south edges
set floor_pin_layer_ew M4
set floor_pin_pitch 0.192            ;# four M5 tracks
set floor_pins_north {lane_data* lane_valid lane_clk lane_rst_n}
set floor_pins_south {spine_* traj_* ctrl_* stat_* core_clk core_rst_n scan_*}
set floor_pin_centre core_clk
set floor_pin_corner 2.0
set floor_pin_table flow/lane/pins.txt   ;# pins where the handed-off lane has them
set floor_tap_distance 25

# Third of the M6 tracks kept free for the top, as bands across the whole width in
# every second gap between the M6 strap pairs
set reserve_layer M6
set reserve_share [expr {1.0 / 3.0}]
set reserve_gap_step 2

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

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# Chains by the clock port that reaches their flops, in the order of the scan ports
set scan_chains {core_clk 4 lane_clk 1}
set scan_max_length 3000
set scan_column_width 4.0            ;# um of a climbing or descending run
set scan_map {
  DFFHQNx1_ASAP7_75t_* SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_* SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_* SDFHx3_ASAP7_75t_
  DFFLQNx1_ASAP7_75t_* SDFLx1_ASAP7_75t_
  DFFLQNx2_ASAP7_75t_* SDFLx2_ASAP7_75t_
  DFFLQNx3_ASAP7_75t_* SDFLx3_ASAP7_75t_
}
# Reset synchronizers have no scan twin, so they stay plain as well.
# First stages of the synchronizers, whose instances the RTL names *_sync
set scan_exclude_names [list {*_sync.stage_q\[0\]*}]

# CLOCK GATES
# Nine a cluster in the gain file and one for each of the 24 staging words
set clock_gate_count 60

# PLACEMENT
# Steps and reports aim at the timing that sign-off will find after routing
set place_signoff_aim 1
set place_density 0.65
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
set spare_reach 14.0                ;# um from any register to a full island
set spare_allowance 1.0              ;# um of the reach kept for legalization
set spare_row_widths {1.45 2.0 4.0} ;# um: the narrowest fits the narrowest channel between SRAMs, the widest the rows beside the partitions
set spare_firm 1                   ;# firm through legalization: islands keep their shape, and fewer cells moved

# CLOCK TREE
# BUFx12f cells in LVT, with the clock wires estimated on M5
set cts_buffers {BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_wire_layer M5
set cts_layers M4-M5
set cts_max_skew 40
set cts_gate_cell ICGx4_ASAP7_75t_L
# LANE_CLK is delayed at its root to arrive about the lead (ps) ahead of the mean of
# CORE_CLK, well within the 30 ps that sign-off allows port registers around the mean
set cts_reference_clock CORE_CLK
set cts_balanced_clock LANE_CLK
set cts_balance_buffer BUFx2_ASAP7_75t_L
set cts_balance_buffers 12
set cts_balance_lead 25

# REPAIR AFTER THE TREE
# Setup at SS, hold at FF with a margin for the flat timing of the top, which reads
# hold inside a partition a few ps worse than the partition alone.
set repair_corners {slow SS fast FF}
set repair_setup_margin 0
set repair_hold_margin 10
set repair_slew_margin 15           ;# percent, for the wires that routing adds

# Hold margins (ps) of crossing pins. In shift one clock reaches both of the
# partition's clock pins by separate trees at the top, so flat timing derates
# their whole length against each other and reads these holds 30 to 50 ps below
# the lane's own figure. The handshake's first stage and the read side's reset
# synchronizer, which write_ready clears, take 45 ps for that, and the lane
# enable's synchronizers, whose port counts from the mean arrival, 15 ps.
set crossing_holds {
  {output_side.read_held_n_at_write[0]$_DFF_P_/D} 45
  output_side.core_reset_lane_sync.first/RESETN 45
  output_side.core_reset_lane_sync.second/SETN 45
  output_side.enable_port_sync.first/RESETN 15
  output_side.enable_port_sync.second/SETN 15
  {output_side.enable_sync.stage_q[0]$_DFF_P_/D} 15
}
set crossing_hold_buffer BUFx2_ASAP7_75t_R
set crossing_hold_buffers 6
set port_buffer BUFx4_ASAP7_75t_R    ;# on ports that still meet a register or a gate

# GLOBAL ROUTE
# Share of each layer's tracks that the global router leaves for the detailed router
set route_adjustments {M2-M6 0.25}

# FILL
# Decap and filler cells of every threshold voltage, since a gap takes the implant of
# the cells beside it
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# VIEWS
# Liberty at SS, TT and FF from the routed lane, and the LEF abstract with the SS one
set view_lef_corner SS
set view_pin_clearance 0.048         ;# um, the end-of-line keep-out of M4 and M5
