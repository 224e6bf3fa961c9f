source flow/common.tcl
open_stage 2_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The kit's tables give M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# SPINE AND MESH
# Rails and M5 and M6 straps in the spine, M7 straps that reach down to the partitions'
# M6 pins, and the M8 and M9 mesh over the die with the block pins on M9. The cut
# pitches keep the via arrays above M6 within the spacing rules.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid top -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid top -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
  -pitch $pdn_m7_pitch -offset [expr {$pdn_m7_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing \
  -pitch $pdn_m8_pitch -offset [expr {$pdn_m8_pitch / 2}]
add_pdn_stripe -grid top -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing \
  -pitch $pdn_m9_pitch -offset [expr {$pdn_m9_pitch / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# PARTITIONS
# M7 straps over each partition meet its M6 strap pins.
define_pdn_grid -name partitions -macro -cells $partition -halo $macro_halo
add_pdn_stripe -grid partitions -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
  -pitch $pdn_m7_pitch -offset [expr {$pdn_m7_pitch / 2}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid partitions -layers {M7 M8}

# SRAMS
# M5 straps over each SRAM meet its M4 supply stripes and the spine's M6 straps.
define_pdn_grid -name srams -macro -cells $kit_sram -halo $macro_halo
add_pdn_stripe -grid srams -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_sram_m5_pitch -offset $pdn_sram_m5_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
