source flow/common.tcl

# CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at the fast
# one, in one session with both loaded.
proc read_corner_views {} {
  global kit_tech_lef synth_flavors macro_lefs repair_corners
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $synth_flavors] {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners {*}[dict keys $repair_corners]
  dict for {corner kit_corner} $repair_corners {
    foreach lib [kit_cell_libs $synth_flavors $kit_corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib [corner_macro_libs $kit_corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# A level whose macros have a timing view for each corner lists them in
# macro_corner_libs. Other levels read the same views at every corner.
proc corner_macro_libs {kit_corner} {
  global macro_libs macro_corner_libs
  if {[info exists macro_corner_libs]} {
    return [dict get $macro_corner_libs $kit_corner]
  }
  return $macro_libs
}

# Clock wires are estimated on the layer that carries the tree, not by the kit's
# average, which is nearly three times as resistive.
proc set_clock_wires {} {
  global cts_wire_layer cts_layers
  set_wire_rc -clock -layer $cts_wire_layer
  set_routing_layers -clock $cts_layers
}

# MODES
# Shift is timed beside functional operation, because it joins the two clock trees
# in one clock and keeps the hold checks of the ports.
proc read_modes {} {
  global sdc_shift repair_corners synth_flavors
  set_mode func
  read_constraints
  set_mode shift
  dict for {corner kit_corner} $repair_corners {
    define_scene shift_$corner -mode shift -liberty [concat [kit_cell_libs $synth_flavors $kit_corner] [corner_macro_libs $kit_corner]]
  }
  read_sdc $sdc_shift
  constraints_hook
  set_mode func
  set_clock_wires
}

proc open_backend_stage {name} {
  global build_dir
  set ::clock_tree_built 1
  read_corner_views
  read_db $build_dir/$name.odb
  read_modes
  set_layers
}

# PORT BUFFERS
# Every port that switches meets a buffer or an inverter alone, so that the parent
# sees one known load or driver. Clocks and the scan enable are left to the tree and
# to the design repair.
proc repeater {master_name} {
  set cell [lindex [get_lib_cells */$master_name] 0]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc buffer_bare_ports {buffer_cell skip} {
  set added 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $skip || $net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set input [$iterm isInputSignal]
      if {($input && [$bterm getIoType] eq "INPUT") || (!$input && [$bterm getIoType] eq "OUTPUT")} {
        if {![repeater [[[$iterm getInst] getMaster] getName]]} {
          set bare 1
        }
      }
    }
    if {!$bare} {
      continue
    }
    set name [regsub -all {\W} [$bterm getName] _]_port
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name $name -net_name $name]
    } else {
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports [$bterm getName]] \
        -buffer_name $name -net_name $name]
    }
    set_dont_touch $buffer
    incr added
  }
  return $added
}

# REPORTS
proc report_backend_stage {name} {
  global build_dir repair_corners
  set report $build_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 20 -format summary > $report
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
  report_checks -path_delay min -group_path_count 20 -format summary >> $report
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_latency >> $report
  report_clock_skew >> $report
  report_clock_skew -hold >> $report
  report_tns >> $report
  report_wns >> $report
  report_design_area >> $report
  set channel [open $report a]
  puts $channel [cell_summary]
  close $channel
  set hold [sta::worst_slack -min]
  puts [format "%s: wns %.1f tns %.1f hold %.1f hold_tns %.1f" $name [sta::worst_slack -max] \
    [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
  puts "$name: [join [split [cell_summary] \n] {, }]"
}
