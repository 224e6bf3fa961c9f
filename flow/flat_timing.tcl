source flow/common.tcl

# One mode and one corner a session, as sign-off times them
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set run ${mode}_$corner
set report_dir $::env(FLAT_DIR)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : [set sdc_$mode]}]

# LIMITS (ps)
set boundary_skew_limit 100
set partition_skew_limit 80
set partition_insertion_limit 350

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# NETLISTS
# Every level's routed netlist, linked from Liberty alone. A cell that no library
# or netlist holds stops the link.
foreach lib [concat [kit_cell_libs $synth_flavors $corner] [list $kit_sram_lib]] {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -hier -no_black_boxes $design_top]} {
  error "flat timing: $design_top holds cells that no library or netlist defines"
}

set partitions [lmap cell [get_cells -quiet -filter "ref_name == $partition"] { get_full_name $cell }]
foreach instance $partitions {
  if {![get_property [get_cells $instance] is_hierarchical] || [llength [get_cells -quiet $instance/*]] == 0} {
    error "flat timing: $instance is not linked to the $partition netlist"
  }
}
if {[llength $partitions] == 0} {
  error "flat timing: no instance of $partition in $design_top"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc

# The lane leaves the hold of its synchronizers' first stages unchecked in shift.
# The top's SDC names only its own cells, so the same exception is set here for
# every partition.
if {$mode eq "shift"} {
  foreach instance $partitions {
    set_false_path -hold -from [all_registers] -to [get_cells -quiet "$instance/*_sync.stage_q\[0\]*"]
  }
}

# PARASITICS
# The top's SPEF, then the partition's onto each instance
read_spef $::env(FLAT_TOP_PARASITICS)
foreach pair $::env(FLAT_PARTITION_PARASITICS) {
  lassign [split $pair =] instance spef
  read_spef -path $instance $spef
}

# A driver without parasitics fails unless nothing else is on its net, as at the
# unused carry outputs that the router leaves unwired, or it has no net at all.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: no parasitic annotation report"
}
set missing {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
    incr unloaded
  } else {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded nets without parasitics, such as [join [lrange $missing 0 2] {, }]"
}
if {$partial} {
  fail "$partial nets with parasitics in part"
}

# REPORT
file mkdir $report_dir
set channel [open $report_dir/$run.rpt w]
proc line {text} {
  global channel run
  puts $channel $text
  puts "flat_timing $run: $text"
}
proc detail {text} {
  puts $::channel $text
}
proc ps {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}
proc verdict {value bound} {
  expr {$value ne "" && $value > $bound ? "FAIL" : "pass"}
}
proc limit {name value bound} {
  if {[verdict $value $bound] eq "FAIL"} {
    fail "$name [ps $value] ps, limit $bound ps"
  }
  verdict $value $bound
}
proc least {values} {
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}
proc most {values} {
  expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}
}

line "[llength $partitions] partitions, [llength $::env(FLAT_PARTITION_PARASITICS)] given a SPEF, SDC $sdc,\
  $unloaded unloaded drivers without parasitics"

# SLACK
foreach delay {max min} check {setup hold} {
  set end [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  set slack [get_property $end slack]
  line "worst $check [ps $slack] ps, [get_full_name [get_property $end startpoint]] to\
    [get_full_name [get_property $end endpoint]]"
  if {$slack < 0} {
    fail "$check slack [ps $slack] ps"
  }
  with_output_to_variable text {
    report_checks -path_delay $delay -through [get_property $end startpoint] -to [get_property $end endpoint] \
      -format full_clock_expanded
  }
  detail $text
}

# CLOCK ARRIVALS
# Insertion delays are late arrivals. Skews and the spread compare the arrivals
# midway between early and late, which leaves the derates out.
proc late {pin} {
  get_property $pin arrival_max_rise
}
proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# Register clock pins that a clock pin reaches through the tree and its gates,
# SRAMs left out
proc flops_of {pin} {
  global kit_sram
  set flops {}
  foreach sink [get_fanout -from $pin -trace_arcs all -endpoints_only] {
    if {[get_property $sink is_register_clock] &&
        [get_property [get_property [get_cells -of_objects $sink] liberty_cell] name] ne $kit_sram} {
      lappend flops $sink
    }
  }
  if {[llength $flops] == 0} {
    error "flat timing: no flop behind [get_full_name $pin]"
  }
  return $flops
}

# The register's clock pin behind a path's start, empty at a port or an SRAM
proc launch_pin {pin} {
  global kit_sram
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_property $cell liberty_cell] name] eq $kit_sram} {
    return ""
  }
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"
}

# BOUNDARY PATHS
# The worst setup and hold path to every endpoint through a group of partition
# pins, and the skew between the registers at both ends where one clock clocks both.
# Trajectory words leave the queue SRAMs, whose clock leads the registers by
# design, so these paths count for slack and not for skew.
set boundary_groups {
  spine {spine_data[*] spine_valid spine_first}
  trajectory {traj_valid traj_data[*] traj_ready}
  status {stat_*}
  control {ctrl_enable core_rst_n lane_rst_n}
  output {lane_data[*] lane_valid}
  scan {scan_in[*] scan_out[*] scan_en}
}
detail "\nboundary paths: worst setup / hold slack, largest skew (ps) and paths"
set boundary_setup {}
set boundary_hold {}
set boundary_skew {}
foreach {group patterns} $boundary_groups {
  set group_setup {}
  set group_hold {}
  set group_skew {}
  foreach instance $partitions {
    set pins [get_pins -quiet [lmap pattern $patterns { string cat $instance/ $pattern }]]
    set slacks [dict create max {} min {}]
    set skews {}
    set count 0
    foreach delay {max min} {
      foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        incr count
        dict lappend slacks $delay [get_property $end slack]
        set launch [launch_pin [get_property $end startpoint]]
        set capture [get_property $end endpoint_clock_pin]
        if {$launch eq "" || $capture eq "" ||
            [get_name [get_property $end startpoint_clock]] ne [get_name [get_property $end endpoint_clock]]} {
          continue
        }
        lappend skews [expr {abs([midway $capture] - [midway $launch])}]
      }
    }
    if {$count == 0} {
      fail "no timed path through the $group pins of $instance"
    }
    set worst_setup [least [dict get $slacks max]]
    set worst_hold [least [dict get $slacks min]]
    set worst_skew [most $skews]
    detail [format "  %-10s %-20s %8s / %8s %8s %6d" $group $instance [ps $worst_setup] [ps $worst_hold] \
      [ps $worst_skew] $count]
    if {$worst_setup ne ""} {
      lappend group_setup $worst_setup
    }
    if {$worst_hold ne ""} {
      lappend group_hold $worst_hold
    }
    if {$worst_skew ne ""} {
      lappend group_skew $worst_skew
      limit "$group skew at $instance" $worst_skew $boundary_skew_limit
    }
  }
  set group_skew [most $group_skew]
  line [format "boundary %-10s setup %8s hold %8s skew %6s" $group [ps [least $group_setup]] \
    [ps [least $group_hold]] [ps $group_skew]]
  lappend boundary_setup {*}$group_setup
  lappend boundary_hold {*}$group_hold
  if {$group_skew ne ""} {
    lappend boundary_skew $group_skew
  }
}
set worst_setup [least $boundary_setup]
set worst_hold [least $boundary_hold]
set worst_skew [most $boundary_skew]
set boundary_verdict [verdict $worst_skew $boundary_skew_limit]
foreach check {setup hold} slack [list $worst_setup $worst_hold] {
  if {$slack ne "" && $slack < 0} {
    fail "boundary $check slack [ps $slack] ps"
    set boundary_verdict FAIL
  }
}
line "boundary worst setup [ps $worst_setup] ps, hold [ps $worst_hold] ps, skew [ps $worst_skew] ps, $boundary_verdict"

# CLOCK TREE
# From the core_clk port to the top's flops and each partition's core_clk pin, and
# from there to the partition's flops
set core_port [get_ports core_clk]
set all_flops [flops_of $core_port]
set pin_arrivals {}
set partition_insertions {}
set partition_skews {}
detail "\npartition clocks: core_clk pin late / midway, pin to flop, skew of the core and lane trees (ps)"
foreach instance $partitions {
  set pin [get_pins $instance/core_clk]
  set flops [flops_of $pin]
  lappend all_flops {*}$flops
  lappend pin_arrivals [midway $pin]
  set insertion [expr {[most [lmap flop $flops { late $flop }]] - [late $pin]}]
  set core_skew [expr {[most [lmap flop $flops { midway $flop }]] - [least [lmap flop $flops { midway $flop }]]}]
  set lane_flops [flops_of [get_pins $instance/lane_clk]]
  set lane_skew [expr {[most [lmap flop $lane_flops { midway $flop }]] - [least [lmap flop $lane_flops { midway $flop }]]}]
  lappend partition_insertions $insertion
  lappend partition_skews $core_skew $lane_skew
  detail [format "  %-20s %7s / %7s %7s %7s %7s" $instance [ps [late $pin]] [ps [midway $pin]] \
    [ps $insertion] [ps $core_skew] [ps $lane_skew]]
  limit "pin to flop at $instance" $insertion $partition_insertion_limit
  limit "core tree skew at $instance" $core_skew $partition_skew_limit
  limit "lane tree skew at $instance" $lane_skew $partition_skew_limit
}

# In shift one clock drives both trees of a partition, which then have to agree.
if {$mode eq "shift"} {
  foreach instance $partitions {
    set arrivals [lmap flop [concat [flops_of [get_pins $instance/core_clk]] [flops_of [get_pins $instance/lane_clk]]] {
      midway $flop
    }]
    set skew [expr {[most $arrivals] - [least $arrivals]}]
    lappend partition_skews $skew
    detail [format "  %-20s both trees, skew %7s" $instance [ps $skew]]
    limit "skew across both trees at $instance" $skew $partition_skew_limit
  }
}

set latest [lindex [lsort -real -decreasing -index 1 [lmap flop $all_flops { list $flop [late $flop] }]] 0]
set insertion [lindex $latest 1]
set spread [expr {[most $pin_arrivals] - [least $pin_arrivals]}]
detail "latest flop: [get_full_name [lindex $latest 0]]"
line "core_clk to [llength $all_flops] flops [ps $insertion] ps, [limit {pin to flop} $insertion $insertion_limit]"
line "partition pin to flop [ps [most $partition_insertions]] ps,\
  [verdict [most $partition_insertions] $partition_insertion_limit]"
line "skew within a partition [ps [most $partition_skews]] ps,\
  [verdict [most $partition_skews] $partition_skew_limit]"
line "spread at the partition core_clk pins [ps $spread] ps, [limit {spread at the partition pins} $spread $spread_limit]"

# MEAN ARRIVALS
# Port budgets count from the mean register arrival, midway between early and late,
# so the chip tree balances against that figure and not against the latest flop.
proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : ""}
}
set core_flops [lsort -unique $all_flops]
line "core_clk mean over [llength $core_flops] flops [ps [mean [lmap flop $core_flops { late $flop }]]] ps late,\
  [ps [mean [lmap flop $core_flops { midway $flop }]]] ps midway"
set top_flops [flops_of $core_port]
detail "core_clk mean over the top's own [llength $top_flops] flops [ps [mean [lmap flop $top_flops { late $flop }]]] ps late,\
  [ps [mean [lmap flop $top_flops { midway $flop }]]] ps midway"

# The lane_clk pins reach no flop of the top's own, so their flops are found from
# each partition's pin.
detail "\nother clocks: flops, mean and latest late arrival (ps)"
proc arrival_summary {name flops} {
  set arrivals [lmap flop [lsort -unique $flops] { late $flop }]
  detail [format "  %-28s %6d %7s %7s" $name [llength $arrivals] [ps [mean $arrivals]] [ps [most $arrivals]]]
  return $arrivals
}
set arrivals [arrival_summary in_clk [flops_of [get_ports in_clk]]]
line "in_clk to [llength $arrivals] flops, mean [ps [mean $arrivals]] ps, latest [ps [most $arrivals]] ps"
set lane_means {}
set lane_arrivals {}
foreach instance $partitions {
  set arrivals [arrival_summary $instance/lane_clk [flops_of [get_pins $instance/lane_clk]]]
  lappend lane_means [mean $arrivals]
  lappend lane_arrivals {*}$arrivals
}
line "lane_clk to [llength $lane_arrivals] flops, mean [ps [least $lane_means]] to [ps [most $lane_means]] ps\
  by partition, latest [ps [most $lane_arrivals]] ps"

# VERDICT
foreach failure $failures {
  line "FAIL $failure"
}
close $channel
if {[llength $failures]} {
  error "flat timing $run: [llength $failures] failures, see $report_dir/$run.rpt"
}
puts "flat_timing $run: PASS"
