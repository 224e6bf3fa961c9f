source flow/backend.tcl
set stage $::env(FLOW_STAGE)
open_backend_stage $stage
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# GATES
# Every clock gate of the level, found by its gated clock pin, and its enable pin.
# Spare clock gates gate nothing until a fix uses one.
set enables {}
set spare_gates 0
foreach inst [[block] getInsts] {
  if {[$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_gates
    continue
  }
  lappend enables [get_pins "[$inst getName]/ENA"]
}
puts "gate_report: $spare_gates spare clock gates left out"
set enables [lsort -dictionary -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $enables]
if {[llength $enables] != $clock_gate_count} {
  error "found [llength $enables] clock gates, against $clock_gate_count"
}

# SLACK
# Worst setup and hold slack at each enable pin, in each mode at SS and FF. An enable
# that no check reaches fails, as a negative slack does.
set report $build_dir/gate_report_$stage.rpt
if {[info exists ::env(FLOW_REPORT)]} {
  set report $::env(FLOW_REPORT)
}
set channel [open $report w]
set failures 0
set scenes [lmap scene [sta::scenes] { $scene name }]
set header [format "%-32s" "slack in ps"]
foreach scene $scenes {
  set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
  set corner [dict get $repair_corners [string map {shift_ ""} $scene]]
  append header [format " %14s %14s" "$mode $corner setup" "$mode $corner hold"]
}
puts $channel $header
puts "gate_report: $header"
foreach pin $enables {
  set line [format "%-32s" [string map {/ENA ""} [get_full_name $pin]]]
  foreach scene $scenes {
    foreach side {max min} {
      set paths [find_timing_paths -to $pin -scenes $scene -path_delay $side -group_path_count 1]
      if {[llength $paths] == 0} {
        append line [format " %14s" "not timed"]
        incr failures
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      append line [format " %14.1f" $slack]
      if {$slack < 0} {
        incr failures
      }
    }
  }
  puts $channel $line
  puts "gate_report: $line"
}
close $channel
if {$failures} {
  error "gate report: $failures enable checks fail or are not timed, see $report"
}
puts "gate_report: every enable meets setup and hold in every scene, see $report"
