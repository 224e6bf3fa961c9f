source flow/common.tcl
open_stage 3_pdn

# SWAP
# The kit's scan flops have more pins than the plain ones, so each flop is rebuilt
# under its own name with the scan twin of the same size and threshold voltage.
# Synchronizer first stages stay plain: those named as such, and any flop that takes
# another clock's register straight into its data pin.
set db [ord::get_db]
set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  set scan_master ""
  foreach {pattern scan_base} $scan_map {
    if {[string match $pattern $master_name] && [regexp {_([A-Z]+)$} $master_name -> flavor]} {
      set scan_master [$db findMaster $scan_base$flavor]
    }
  }
  if {$scan_master eq ""} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  if {[matches_any $scan_exclude_names $plain_name] || [synchronizer_first_stage $inst]} {
    lappend kept $plain_name
    continue
  }

  $inst rename "$name.plain"
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

set report [open $build_dir/4_scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "kept plain [llength $kept]"
foreach name [lsort -dictionary $kept] {
  puts $report "  $name"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] kept plain"

save_stage 4_scan_swap
