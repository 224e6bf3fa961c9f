source flow/common.tcl
open_stage 5_global_place

# CLOCK DOMAINS
set domains {}
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_chains $source]} {
    error "scan flop [$inst getName] is clocked from '$source', which has no chain"
  }
  dict lappend domains $source $inst
}

# SYNCHRONIZER STAGES
# No chain may end on a stage of a synchronizer, since the scan output would then
# load a stage that must feed its next stage alone. First stages are found as in the
# scan swap, and a later stage is a flop of the same clock that a stage feeds through
# buffers and inverters alone.
set fed {}
set stages {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  if {[matches_any $scan_exclude_names [string map {\\ ""} [$inst getName]]] || [synchronizer_first_stage $inst]} {
    lappend stages $inst
  }
  set source [data_source_register $inst]
  if {$source ne ""} {
    dict lappend fed $source $inst
  }
}

set synchronizer_stages {}
while {[llength $stages] > 0} {
  set stages [lassign $stages inst]
  if {[dict exists $synchronizer_stages $inst]} {
    continue
  }
  dict set synchronizer_stages $inst 1
  if {![dict exists $fed $inst]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  foreach next [dict get $fed $inst] {
    if {[clock_source [$next findITerm CLK]] eq $clock} {
      lappend stages $next
    }
  }
}
puts "scan stitch: [dict size $synchronizer_stages] synchronizer stages"

# ORDER BY LOCATION
# A domain is cut into as many strips as it has chains, each with the same number of
# flops, from west to east. Inside a strip the chain climbs and descends columns of
# about scan_column_width, so that it starts and ends near the south edge.
proc centre_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc location_order {insts chains column_width} {
  set by_x [lsort -integer -command {apply {{a b} { expr {[centre_x $a] - [centre_x $b]} }}} $insts]
  set count [llength $by_x]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $by_x $first $last]
    set strip_width [um [expr {[centre_x [lindex $strip end]] - [centre_x [lindex $strip 0]]}]]
    set columns [expr {2 * max(1, int(ceil($strip_width / $column_width / 2)))}]
    set chain_order {}
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $strip [expr {$column * [llength $strip] / $columns}] [expr {($column + 1) * [llength $strip] / $columns - 1}]]
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      set part [lsort $direction -integer -command {apply {{a b} { expr {[centre_y $a] - [centre_y $b]} }}} $part]
      lappend chain_order {*}$part
    }
    lappend ordered $chain_order
  }
  return $ordered
}

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName].scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# The RTL ties the scan outputs low. The buffers and tie cells that drove them go once
# nothing reads their outputs.
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

proc connect_output_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  remove_unread $old
  $bterm connect $net
}

set report [open $build_dir/6_scan_stitch.chains w]
set index 0
foreach {domain chains} $scan_chains {
  if {![dict exists $domains $domain]} {
    error "no scan flop on $domain"
  }
  foreach chain [location_order [dict get $domains $domain] $chains $scan_column_width] {
    # The last flop that is no synchronizer stage moves to the end of the chain.
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && [dict exists $synchronizer_stages [lindex $chain $last]]} {
      incr last -1
    }
    if {$last < 0} {
      error "chain $index holds synchronizer stages alone"
    }
    if {$last < [llength $chain] - 1} {
      set moved [lindex $chain $last]
      set chain [linsert [lreplace $chain $last $last] end $moved]
      puts "scan chain $index ends on [$moved getName], moved past [expr {[llength $chain] - 1 - $last}] synchronizer stages"
    }

    if {[llength $chain] > $scan_max_length} {
      error "chain $index holds [llength $chain] flops, over $scan_max_length"
    }
    set in_bterm [port_net "$scan_in_port\[$index\]"]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "$scan_in_port\[$index\]"]
      $in_bterm connect $net
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }
    connect_output_port [port_net "$scan_out_port\[$index\]"] $net

    puts $report "chain $index $domain [llength $chain]"
    foreach inst $chain {
      puts $report "  [string map {\\ ""} [$inst getName]]"
    }
    puts "scan chain $index on $domain: [llength $chain] flops"
    incr index
  }
}
close $report

estimate_parasitics -placement
report_stage 6_scan_stitch
save_stage 6_scan_stitch
