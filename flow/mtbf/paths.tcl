source flow/common.tcl

# One corner a session, and the failure rate is judged at SS. The routed level is
# read as its netlist and SPEF, as sign-off times it, because the database keeps the
# layout stages' margin for sign-off, which would shorten every resolution time.
set corner $::env(FLOW_CORNER)
if {$corner ne "SS"} {
  error "mtbf paths: the failure rate is judged at SS, not $corner"
}
set synth_corner $corner
set input_dir $::env(MTBF_INPUT)
set report_file $::env(MTBF_REPORT)
set netlist $input_dir/$::env(MTBF_STAGE).v
set parasitics $input_dir/$::env(MTBF_STAGE).spef

# A partition is read by its routed views of the same corner.
if {[info exists macro_corner_libs]} {
  set macro_libs [dict get $macro_corner_libs $corner]
  set macro_lefs [lmap lef $macro_lefs {
    expr {[file tail $lef] eq "$partition.lef" ? "$lane_view_dir/$partition.lef" : $lef}
  }]
}
foreach file [concat [list $netlist $parasitics] $macro_libs $macro_lefs] {
  if {![file exists $file]} {
    error "mtbf paths: missing $file"
  }
}

# TIMING
read_views
read_verilog $netlist
if {![link_design -no_black_boxes $design_top]} {
  error "mtbf paths: $design_top holds cells that no library defines"
}
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $parasitics

# The report lists the drivers that the SPEF leaves without parasitics, one a line
# below its count. A stage's output among them fails below.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "mtbf paths: no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  set pin [string map {\\ ""} [string trim $line]]
  if {$pin ne "" && ![string match Found* $pin]} {
    dict set unannotated $pin 1
  }
}

# QUERY
# The kit's flops are set or cleared at once by these pins. Scan inputs are never
# selected in functional mode, so a chain's next flop is no load of a stage.
set asynchronous_pins {RESETN SETN}
set scan_data_pins {SI}

# The timer's cell of an instance, whose name may hold brackets
proc timer_cell {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1 || [get_full_name $cells] ne $name} {
    error "mtbf paths: the timer finds no single cell named $name"
  }
  return $cells
}

proc timer_pin {cell pin} {
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_full_name $candidate] eq "[get_full_name $cell]/$pin"} {
      return $candidate
    }
  }
  error "mtbf paths: [get_full_name $cell] has no pin $pin"
}

proc inputs_of {inst} {
  lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }
}

proc output_of {inst} {
  lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0
}

# A pin driven by a cell without inputs is tied.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [expr {[llength [inputs_of [$candidate getInst]]] == 0}]
    }
  }
  return 0
}

# The input port that drives a pin through buffers and inverters alone, if any
proc data_source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set inputs [inputs_of $source]
    if {[[$source getMaster] isSequential] || [llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Register pins and output ports that a pin reaches through combinational cells,
# stopping once more than the limit are found
proc fanout_registers {iterm limit} {
  global scan_data_pins
  set found {}
  set seen {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] && [llength $found] <= $limit} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      lappend found port
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] in $scan_data_pins} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend found $load
        continue
      }
      set output [output_of $inst]
      if {$output ne ""} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# Flops in a row on one clock, each the only register that the one before reaches
proc synchronizer_stages {inst} {
  set clock [clock_source [$inst findITerm CLK]]
  set stages [list $inst]
  while {[llength $stages] < 8} {
    set loads [fanout_registers [output_of $inst] 1]
    if {[llength $loads] != 1 || $loads eq "port"} {
      break
    }
    set next [$loads getInst]
    if {[[$loads getMTerm] getName] ne "D" || [$next findITerm CLK] eq "NULL" ||
        [clock_source [$next findITerm CLK]] ne $clock} {
      break
    }
    set inst $next
    lappend stages $inst
  }
  return $stages
}

# CANDIDATES
# A flop whose D is tied changes state only when the release of its set or clear
# meets its clock, so it is the first stage of a release synchronizer. A flop whose
# D comes straight from another clock's register or from an input port is the
# first stage of a data synchronizer. The timer decides below whether its source
# runs on another clock.
set candidates {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set released {}
  foreach pin $asynchronous_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && ![tied $iterm]} {
      lappend released $pin
    }
  }
  if {[tied [$inst findITerm D]]} {
    if {[llength $released] == 1} {
      lappend candidates [list $inst release $released odb]
    }
  } elseif {[synchronizer_first_stage $inst]} {
    lappend candidates [list $inst data D odb]
  } elseif {[data_source_port [$inst findITerm D]] ne ""} {
    lappend candidates [list $inst data D port]
  }
}

# SYNCHRONIZERS
# The path into the moving pin names the source and its clock, and the worst path
# out of the stage gives the resolution time. That path runs to the next stage on
# the same clock, so it is timed at the full period.
set rows {}
set clocks {}
foreach candidate $candidates {
  lassign $candidate inst kind pin found_by
  set name [string map {\\ ""} [$inst getName]]
  set cell [timer_cell $inst]
  set input_path [lindex [find_timing_paths -to [timer_pin $cell $pin] -path_delay max] 0]
  if {$input_path eq ""} {
    error "mtbf paths: no timed path into $name/$pin"
  }
  set stage_clock [get_name [get_property $input_path endpoint_clock]]
  set source_clock [get_property $input_path startpoint_clock]
  set source_clock [expr {$source_clock eq "" ? "" : [get_name $source_clock]}]
  if {$source_clock eq $stage_clock} {
    if {$found_by eq "odb"} {
      error "mtbf paths: $name takes $pin from another clock's register, but the timer times it on $stage_clock"
    }
    continue
  }

  set output_path [lindex [find_timing_paths -from $cell -path_delay max] 0]
  if {$output_path eq ""} {
    error "mtbf paths: no timed path from $name"
  }
  set next_clock [get_name [get_property $output_path endpoint_clock]]
  if {$next_clock ne $stage_clock} {
    error "mtbf paths: the worst path from $name ends on $next_clock, not on $stage_clock"
  }
  set launch [lindex [get_property $output_path points] 0]
  set clock_pin [timer_pin $cell CLK]
  set clock_to_q [expr {[get_property $launch arrival] - [get_property $clock_pin arrival_max_rise]}]
  set output_net [get_nets -of_objects [get_property $launch pin]]
  dict set clocks $stage_clock [get_property [get_clocks $stage_clock] period]

  # Setup slack from each stage to the next, the first stage's included
  set stages [synchronizer_stages $inst]
  set hops {}
  foreach stage $stages {
    set output "[string map {\\ ""} [$stage getName]]/[[[output_of $stage] getMTerm] getName]"
    if {[dict exists $unannotated $output]} {
      error "mtbf paths: $output has no parasitics in $parasitics"
    }
  }
  foreach stage [lrange $stages 0 end-1] {
    set path [lindex [find_timing_paths -from [timer_cell $stage] -path_delay max] 0]
    lappend hops [format %.3f [get_property $path slack]]
  }

  lappend rows [format "synchronizer instance=%s cell=%s kind=%s pin=%s clock=%s stages=%d slack=%.3f\
    hops=%s clock_to_q=%.3f source=%s source_clock=%s next=%s clock_slew=%.2f pin_slew=%.2f load=%.3f" \
    $name [[$inst getMaster] getName] $kind $pin $stage_clock [llength $stages] \
    [get_property $output_path slack] [expr {[llength $hops] ? [join $hops ,] : "none"}] $clock_to_q \
    [get_full_name [get_property $input_path startpoint]] \
    [expr {$source_clock eq "" ? "none" : $source_clock}] [get_full_name [get_property $output_path endpoint]] \
    [get_property $clock_pin slew_max] [get_property [timer_pin $cell $pin] slew_max] \
    [get_property $output_net capacitance]]
}

# Every first stage that the settings name must have been found.
set names [lmap row $rows { lindex [regexp -inline {instance=(\S+)} $row] 1 }]
foreach inst [[block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[matches_any $scan_exclude_names $name] && $name ni $names} {
    error "mtbf paths: $name is named as a synchronizer's first stage, but the query did not find it"
  }
}

# REPORT
# Written last and whole, so that a session that stops leaves none.
set lines [list "# synchronizer first stages of $design_top at $corner, from $netlist and $parasitics with $sdc_func" \
  "# slack and clock_to_q in ps, slews in ps, load in fF"]
dict for {clock period} $clocks {
  lappend lines [format "clock %s %.4f" $clock $period]
}
lappend lines {*}$rows
lappend lines "end [llength $rows] synchronizers"
set channel [open $report_file.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $report_file.new $report_file
puts "mtbf paths: [llength $rows] synchronizer first stages of $design_top in $report_file"
