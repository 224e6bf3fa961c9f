source flow/common.tcl

# The script's own variables carry the handoff_ prefix, because the committed SDC is
# sourced at global level and sets variables of its own.
set handoff_mode $::env(FLOW_MODE)
set handoff_output $::env(HANDOFF_SDC)
set handoff_applied $::env(HANDOFF_APPLIED)

# VIEWS
# SS and FF are loaded together, as in the route stage, so that each port budget
# counts from the register nearest the mean clock arrival at both corners.
proc corner_libs {corner} {
  global synth_flavors kit_sram_lib macro_corner_libs
  set libs [kit_cell_libs $synth_flavors $corner]
  if {[info exists macro_corner_libs]} {
    return [concat $libs [dict get $macro_corner_libs $corner]]
  }
  return [concat $libs [list $kit_sram_lib]]
}

set handoff_corners {SS FF}
define_corners {*}$handoff_corners
foreach corner $handoff_corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
set handoff_stage 11_route
if {[info exists ::env(HANDOFF_STAGE)]} {
  set handoff_stage $::env(HANDOFF_STAGE)
}
read_verilog $build_dir/$handoff_stage.v
if {![link_design -no_black_boxes $design_top]} {
  error "handoff sdc: $design_top holds cells that no library defines"
}
foreach corner $handoff_corners {
  read_spef -corner $corner $build_dir/$handoff_stage.spef
}

# RECORDER
# Every SDC command called straight from a file under constraints/ is kept with its
# file, line and arguments as they were evaluated. Calls from the helper's own
# procedures are left out, since the file that calls the helper is kept.
set handoff_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_sense set_sense set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_timing_derate set_driving_cell set_drive
  set_input_transition set_load set_fanout_load set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_min_pulse_width set_ideal_network set_ideal_latency
  set_ideal_transition set_max_time_borrow set_data_check set_clock_gating_check group_path
  set_operating_conditions set_wire_load_model set_resistance set_units
}
set handoff_folder [file normalize constraints]
set handoff_calls {}

proc handoff_call {command args} {
  global handoff_folder handoff_calls
  set caller [info frame -1]
  if {[dict get $caller type] eq "source" && [string match $handoff_folder/* [dict get $caller file]]} {
    lappend handoff_calls [list [dict get $caller file] [dict get $caller line] $command $args]
  }
  uplevel 1 [list handoff_real_$command {*}$args]
}

foreach command $handoff_commands {
  if {[info commands ::$command] ne ""} {
    rename ::$command ::handoff_real_$command
    interp alias {} ::$command {} handoff_call $command
  }
}

# CONSTRAINTS
# The file is sourced, not read with read_sdc, because only source keeps the file
# and line of each call.
set ::clock_tree_built 1
source [set sdc_$handoff_mode]

foreach command $handoff_commands {
  if {[info commands ::handoff_real_$command] ne ""} {
    interp alias {} ::$command {}
    rename ::handoff_real_$command ::$command
  }
}
write_sdc -digits 6 $handoff_applied

# WORDS
# Objects go back as queries of their full names, numbers lose the rounding of the
# arithmetic that made them, and other words are quoted where Tcl needs it.
set handoff_queries {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
  LibertyCell get_lib_cells LibertyPort get_lib_pins}

proc object_kind {word} {
  if {[catch {llength $word} count] || $count == 0} {
    return ""
  }
  set kinds {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
      return ""
    }
    lappend kinds $kind
  }
  return $kinds
}

proc name_list {names} {
  set lines {}
  set line ""
  foreach name $names {
    if {[string length $line] + [string length $name] > 100} {
      lappend lines $line
      set line ""
    }
    append line [expr {$line eq "" ? "" : " "}] $name
  }
  lappend lines $line
  if {[llength $lines] == 1} {
    return "{$line}"
  }
  return "{\n    [join $lines "\n    "]\n  }"
}

proc query {word place} {
  global handoff_queries
  set groups {}
  foreach item $word kind [object_kind $word] {
    if {![dict exists $handoff_queries $kind]} {
      error "handoff sdc: no query for the $kind object at $place"
    }
    set name [get_full_name $item]
    if {![dict exists $groups $kind] || $name ni [dict get $groups $kind]} {
      dict lappend groups $kind $name
    }
  }
  set parts [lmap {kind names} $groups { string cat "\[" [dict get $handoff_queries $kind] " " [name_list $names] "\]" }]
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts]\]"
}

proc sdc_word {word place} {
  if {$word eq ""} {
    error "handoff sdc: an empty argument at $place, such as a query that matched nothing"
  }
  if {[object_kind $word] ne ""} {
    return [query $word $place]
  }
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [format %.10g $word]
  }
  if {[regexp {^[-\w.*/:]+$} $word]} {
    return $word
  }
  if {[regexp {[{}\\]} $word]} {
    error "handoff sdc: the argument '$word' at $place can't be written in braces"
  }
  return "{$word}"
}

# OUTPUT
set channel [open $handoff_output w]
set files {}
foreach call $handoff_calls {
  if {[lindex $call 0] ni $files} {
    lappend files [lindex $call 0]
  }
}
puts $channel "# Generated by flow/handoff_sdc.tcl from [join [lmap file $files { file join constraints [file tail $file] }] { and }]\
  on the routed $design_top. Do not edit."
puts $channel "# Port delays count from the clock pin of the register nearest the mean clock arrival at\
  [join $handoff_corners { and }]."
puts $channel "set_units -time ps -capacitance fF"

# Comments are copied from each file as its calls reach past them, so that every
# heading and reason stands above the commands that it explains.
set read_up_to {}
set after_comment 0
foreach call $handoff_calls {
  lassign $call file line command arguments
  if {![dict exists $read_up_to $file]} {
    set source_channel [open $file]
    set source_lines($file) [split [read $source_channel] \n]
    close $source_channel
    dict set read_up_to $file 0
  }
  for {set number [expr {[dict get $read_up_to $file] + 1}]} {$number < $line} {incr number} {
    set text [string trim [lindex $source_lines($file) $number-1]]
    if {[string index $text 0] eq "#"} {
      if {!$after_comment} {
        puts $channel ""
      }
      puts $channel $text
      set after_comment 1
    }
  }
  dict set read_up_to $file [expr {max([dict get $read_up_to $file], $line)}]
  set place "[file tail $file]:$line"
  puts $channel [join [concat [list $command] [lmap word $arguments { sdc_word $word $place }]]]
  set after_comment 0
}
close $channel
puts "handoff_sdc: $handoff_output, [llength $handoff_calls] commands from [join [lmap file $files { file join constraints [file tail $file] }] {, }]"
