source flow/backend.tcl
set stage $::env(FLOW_STAGE)
open_backend_stage $stage
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

set report $build_dir/trunk_report_$stage.rpt
if {[info exists ::env(FLOW_REPORT)]} {
  set report $::env(FLOW_REPORT)
}
set channel [open $report w]
set failures {}

# Early and late arrival of a clock's rising edge at a pin in one scene
proc arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  list $early $late
}

proc line {text} {
  global channel
  puts $channel $text
  puts "trunk_report: $text"
}

# SINKS
# Partition pins and SRAM clock pins are found by their masters, the top's flops as
# the registers of CORE_CLK that are neither macros nor clock gates.
set partition_pins {}
set sram_pins {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition} {
    lappend partition_pins [get_pins "[$inst getName]/core_clk"]
  } elseif {$master eq $kit_sram} {
    lappend sram_pins [get_pins "[$inst getName]/clk"]
  }
}
set flop_pins {}
foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $cts_reference_clock]] {
  set master [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
  if {$master in [list $partition $kit_sram] || [string match ICG* $master]} {
    continue
  }
  lappend flop_pins $pin
}
if {[llength $partition_pins] != 8 || [llength $sram_pins] != 20 || [llength $flop_pins] == 0} {
  error "found [llength $partition_pins] partition pins, [llength $sram_pins] SRAM clock pins and [llength $flop_pins] flops"
}

proc limit {name value bound} {
  global failures
  if {$value eq "" || $value > $bound} {
    lappend failures "$name [expr {$value eq {} ? {not timed} : [format %.1f $value]}] ps, limit $bound ps"
    return FAIL
  }
  return pass
}

foreach {scene kit_corner} $repair_corners {
  line "corner $kit_corner: clock arrival in ps, early / late"

  # PARTITION PINS
  set lates {}
  set means {}
  foreach pin $partition_pins {
    set times [arrival $pin $cts_reference_clock $scene]
    if {$times eq ""} {
      lappend failures "$kit_corner: no $cts_reference_clock arrival at [get_full_name $pin]"
      continue
    }
    lassign $times early late
    lappend lates $late
    lappend means [expr {($early + $late) / 2}]
    line [format "  %-34s %7.1f / %7.1f" [get_full_name $pin] $early $late]
  }
  set worst [expr {[llength $lates] ? [tcl::mathfunc::max {*}$lates] : ""}]
  set spread [expr {[llength $means] ? [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] : ""}]

  # DEEPEST FLOP
  # With the partitions' own trees from their timing views, the latest of all flops
  # and SRAMs
  with_output_to_variable text {
    report_clock_latency -include_internal_latency -scene $scene -clock $cts_reference_clock
  }
  set rise [lindex [regexp -inline {rise -> rise(.*?)-----} $text] 1]
  set latencies [regexp -all -inline {([-0-9.]+)\s+network latency (\S+)} $rise]
  lassign [lrange $latencies 4 5] deepest deepest_pin

  # TOP FLOPS
  set flop_lates {}
  set flop_means {}
  foreach pin $flop_pins {
    set times [arrival $pin $cts_reference_clock $scene]
    if {$times ne ""} {
      lappend flop_lates [lindex $times 1]
      lappend flop_means [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
  }
  if {[llength $flop_means] != [llength $flop_pins]} {
    lappend failures "$kit_corner: [expr {[llength $flop_pins] - [llength $flop_means]}] top flops without a $cts_reference_clock arrival"
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$flop_means] / max(1, [llength $flop_means])}]

  # SRAM PINS
  set sram_lines {}
  foreach pin $sram_pins {
    set times [arrival $pin $cts_reference_clock $scene]
    if {$times eq ""} {
      lappend failures "$kit_corner: no $cts_reference_clock arrival at [get_full_name $pin]"
      continue
    }
    lassign $times early late
    line [format "  %-34s %7.1f / %7.1f" [string map {.memory.memory/clk ""} [get_full_name $pin]] $early $late]
  }

  set earliest [lindex [lsort -real -index 1 [lmap pin $flop_pins mean $flop_means { list $pin $mean }]] 0]
  line [format "  top flops: %d, mean %.1f, earliest %.1f (%s), latest %.1f" [llength $flop_means] $flop_mean \
    [lindex $earliest 1] [get_full_name [lindex $earliest 0]] [tcl::mathfunc::max {*}$flop_lates]]
  if {$kit_corner eq "SS"} {
    set pin_to_flop [expr {$deepest eq "" ? "" : max($deepest, [tcl::mathfunc::max {*}$flop_lates])}]
    line "  latest clock pin, partitions' flops included: $deepest_pin"
    line "  trunk to partition pins, latest: [format %.1f $worst] ps, [limit {trunk at SS} $worst $trunk_limit]"
    line "  spread at the partition pins: [format %.1f $spread] ps, [limit {spread at SS} $spread $spread_limit]"
    line "  pin to any flop, partitions' own trees included: [format %.1f $pin_to_flop] ps, [limit {pin to flop at SS} $pin_to_flop $insertion_limit]"
  } else {
    line [format "  trunk to partition pins, latest: %.1f ps, spread %.1f ps" $worst $spread]
  }
}

close $channel
if {[llength $failures]} {
  foreach failure $failures {
    puts "trunk_report: FAIL $failure"
  }
  error "trunk report: [llength $failures] failures, see $report"
}
puts "trunk_report: every figure within its limit, see $report"
