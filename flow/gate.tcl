source flow/common.tcl
set mode $::env(FLOW_MODE)

# The gate runs on the stitched database with its spare cells. Before the stitch every
# scan input is open and every scan output is driven by a tie cell, so about 5,600 SI
# pins and the scan outputs would show as unconstrained. Excluding them by name would
# also pass a flop that the stitch left out, so the endpoint check waits for the chains
# instead.
if {![info exists gate_database]} {
  set gate_database $build_dir/6_spares.odb
}

# Bad cases of the gate's test give their own constraints, report and edits
if {![info exists gate_sdc]} {
  set gate_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
}
if {![info exists gate_report]} {
  set gate_report $build_dir/gate_$mode
}
set failures {}

read_views
read_db $gate_database
if {[llength [info procs gate_edit]]} {
  gate_edit
}

# NAMES THAT MATCH NOTHING
# Every pattern of an object query on the SDC's own lines must match something, also
# inside a list of patterns that matches as a whole. Queries made inside procedures,
# such as the port budget helper, are left to them.
set unmatched {}
proc check_patterns {command arguments} {
  global unmatched
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {$word eq "-quiet"} {
      continue
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {$patterns eq {}} {
    if {[llength [::unchecked_$command -quiet {*}$options]] == 0} {
      lappend unmatched "$command $arguments"
    }
    return
  }
  foreach pattern $patterns {
    if {[llength [::unchecked_$command -quiet {*}$options [list $pattern]]] == 0} {
      lappend unmatched "$command $pattern"
    }
  }
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {[info level] == 1} {
      check_patterns COMMAND $args
    }
    uplevel 1 [list ::unchecked_COMMAND {*}$args]
  }]
}
read_sdc $gate_sdc
foreach query $unmatched {
  lappend failures "$gate_sdc: $query matches nothing"
}

# UNCONSTRAINED ENDPOINTS
# Unclocked registers, clocks that reach one register twice, loops and lost generated
# clocks leave endpoints untimed as well. Input ports without a delay are not listed,
# because the asynchronous reset pins are bounded by set_max_delay alone.
set setup_report $gate_report.setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set setup_lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*$}]
close $channel

# Spare flops are unclocked by design: their clock pins sit on their island's tie net.
# Any other pin under a warning fails it.
proc spare_tie_pin {inst_name pin_name} {
  if {![string match spare_* $inst_name]} {
    return 0
  }
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set warnings {}
set spare_pins 0
foreach line $setup_lines {
  if {[regexp {^\S} $line]} {
    set warning $line
    dict set warnings $warning {}
  } elseif {[regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name] && [spare_tie_pin $inst_name $pin_name]} {
    incr spare_pins
  } else {
    dict lappend warnings $warning [string trim $line]
  }
}
dict for {warning others} $warnings {
  if {$others ne {} || ![string match "*unclocked register/latch pins*" $warning]} {
    lappend failures "$gate_sdc: $warning [llength $others] not on a spare's tie net, such as [lindex $others 0]"
  }
}
puts "gate_$mode: $spare_pins spare clock pins tied low"

# MACROS
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {![info exists macro_orientations]} {
  set macro_orientations {}
}
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  set allowed {}
  foreach rule $macro_orientations {
    if {[string match [lindex $rule 0] $master]} {
      set allowed [lrange $rule 1 end]
    }
  }
  if {[$inst getOrient] ni $allowed} {
    lappend failures "macro $name ($master) is [$inst getOrient], allowed: $allowed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures [format "macro %s at (%.3f %.3f) to (%.3f %.3f) runs outside the core" $name \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      lappend failures [format "macro %s edge at %.4f um is off the %.3f um grid" $name [um $value] [um $grid]]
      break
    }
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [string map {\\ ""} [[lindex $macros $first] getName]] and\
        [string map {\\ ""} [[lindex $macros $second] getName]] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin must be on a supply net of its own kind, and each supply net must
# form one grid. Cells are not legal yet, so those that detailed placement will move
# are taken out for the grid check, which then sees straps, taps and macros alone.
# The database is not saved.
set loose_pins 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr loose_pins] <= 10} {
        lappend failures "supply pin [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] is on no $kind net"
      }
    }
  }
}
if {$loose_pins > 10} {
  lappend failures "[expr {$loose_pins - 10}] more supply pins are on no supply net"
}

foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus UNPLACED
  }
}
set supply_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
if {$supply_nets eq {}} {
  lappend failures "no supply nets"
}
foreach net $supply_nets {
  if {[catch {check_power_grid -net $net -error_file $gate_report.$net.rpt} message]} {
    lappend failures "supply net $net fails the grid check ($message)"
  }
}

# VERDICT
set channel [open $gate_report.rpt w]
puts $channel "mode $mode, [llength $macros] macros, [llength $supply_nets] supply nets"
foreach failure $failures {
  puts $channel "FAIL $failure"
}
close $channel
if {$failures ne {}} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "gate_$mode: [llength $failures] faults in constraints, macros or supplies"
}
puts "gate_$mode: passed, constraints name only what exists, every endpoint is timed,\
  [llength $macros] macros legal, supplies [join $supply_nets {, }] whole"
