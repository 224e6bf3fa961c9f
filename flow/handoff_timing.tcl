source flow/common.tcl

# One mode and one corner a session. The reference reads the routed build with the
# committed constraints and the read-back reads a hand-off folder with its own SDC.
# Both run this script, so that they are timed alike.
set corner $::env(FLOW_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set parasitics $::env(HANDOFF_SPEF)
set constraints $::env(HANDOFF_SDC)
set level_libs {}
if {[info exists partition]} {
  lappend level_libs $::env(HANDOFF_PARTITION_DIR)/${partition}_[string tolower $corner].lib
}
set result_file $::env(HANDOFF_RESULT)
set applied_file $::env(HANDOFF_APPLIED)

foreach file [concat [list $netlist $parasitics $constraints] $level_libs] {
  if {![file exists $file]} {
    error "handoff timing: missing $file"
  }
}

# VIEWS
# The netlist is read, never the routed database, which keeps the layout stages'
# margin for sign-off and would time the reference unlike the read-back.
foreach lib [concat [kit_cell_libs $synth_flavors $corner] [list $kit_sram_lib] $level_libs] {
  read_liberty $lib
}
read_verilog $netlist
if {![link_design -no_black_boxes $design_top]} {
  error "handoff timing: $design_top holds cells that no library defines"
}
read_spef $parasitics

# CONSTRAINTS
# The comparison takes every warning between these two lines as one about the SDC,
# such as an object that is not found.
set ::clock_tree_built 1
puts "handoff_timing: reading $constraints"
read_sdc $constraints
puts "handoff_timing: constraints read"
write_sdc -digits 6 $applied_file

# PARASITICS
# A driver without parasitics counts only where its net has a load, since the router
# leaves unused carry outputs unwired.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "handoff timing: no parasitic annotation report"
}
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr missing
  }
}

# UNCONSTRAINED ENDPOINTS
# The report lists the endpoints indented below its count. Any other line is a
# warning of the timer, which is kept for the comparison.
with_output_to_variable unconstrained_report { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
set unconstrained_names {}
set timer_warnings {}
foreach line [split $unconstrained_report \n] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> unconstrained]} {
    continue
  }
  if {[regexp {^\s+(\S+)} $line -> name]} {
    lappend unconstrained_names $name
  } elseif {[string trim $line] ne ""} {
    lappend timer_warnings [string trim $line]
  }
}

# RESULT
# Slack in ps, with the worst path's ends. The file is written last, so that a
# session that stops leaves none.
set lines {}
foreach delay {max min} check {setup hold} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "handoff timing: no $check path"
  }
  lappend lines [format "%s %.3f %s %s" $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
lappend lines [string trim "unconstrained $unconstrained [join [lrange $unconstrained_names 0 2]]"]
lappend lines [string trim "timer_warnings [llength $timer_warnings] [lindex $timer_warnings 0]"]
lappend lines "unannotated $missing"
lappend lines "partially_annotated $partial"

set channel [open $result_file.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $result_file.new $result_file
foreach line $lines {
  puts "handoff_timing: $line"
}
