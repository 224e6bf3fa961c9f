# ASAP7 KIT
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_rc_script $kit_dir/setRC.tcl
set kit_tap_cell TAPCELL_ASAP7_75t_R
set physical_cells {TAPCELL_ASAP7_75t_* FILLER* DECAP*}
set kit_tie_high {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low {TIELOx1_ASAP7_75t_R L}

# Threshold flavours and their file and cell tags
set kit_flavors {RVT LVT SLVT}
set kit_flavor_tag {RVT R LVT L SLVT SL}

proc kit_cell_lefs {flavors} {
  global kit_dir kit_flavor_tag
  set lefs {}
  foreach flavor $flavors {
    set tag [dict get $kit_flavor_tag $flavor]
    lappend lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $lefs
}

proc kit_cell_gds {flavors} {
  global kit_dir kit_flavor_tag
  set files {}
  foreach flavor $flavors {
    lappend files $kit_dir/gds/asap7sc7p5t_28_[dict get $kit_flavor_tag $flavor]_220121a.gds
  }
  return $files
}

# KLayout technology with the layer map for the GDS
set kit_layout_tech $kit_dir/KLayout/asap7.lyt

# Corner is SS, TT or FF
proc kit_cell_libs {flavors corner} {
  global kit_lib_dir
  set libs {}
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend libs $kit_lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $kit_lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $libs
}

# SRAM macro, typical view only
set kit_sram fakeram_256x64
set kit_sram_lef $kit_dir/lef/fakeram_256x64.lef
set kit_sram_lib $kit_lib_dir/fakeram_256x64.lib
