source flow/common.tcl
read_views
read_def $build_dir/13_eco_edit.def
set_layers

set changed [dict create]
foreach file [list $build_dir/13_eco_edit.nets $build_dir/13_eco_route.released] {
  if {![file exists $file]} {
    continue
  }
  set channel [open $file]
  foreach net_name [split [string trim [read $channel]] \n] {
    dict set changed $net_name 1
  }
  close $channel
}

# RELEASED NETS
# A held net that the router met with a violation in an earlier round is routed
# again with the changed nets.
set released 0
dict for {net_name -} $changed {
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    error "13_eco_route: no net $net_name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr released
  }
}

# HELD NETS
# The router moves neighbouring wires, clock trunks included, whatever their wire
# type. Every other routed net therefore becomes a special net whose shapes are
# special wires, which it treats as fixed. Their wiring in the result is taken from
# the edited DEF, and only the changed nets' wiring from this session.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "13_eco_route: $held nets held as special wiring, [dict size $changed] nets to route"

# ROUTE
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $build_dir/13_eco_route.congestion.rpt
detailed_route -output_drc $build_dir/13_eco_route.drc.rpt -verbose 1

set channel [open $build_dir/13_eco_route.drc.rpt]
set report [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type} $report]
puts "13_eco_route: $violations router violations, $released held nets released"
if {$violations > 0} {
  set offending [dict create]
  foreach {- net_name} [regexp -all -inline {net:(\S+)} $report] {
    if {![dict exists $changed $net_name]} {
      dict set offending $net_name 1
    }
  }
  set channel [open $build_dir/13_eco_route.released a]
  foreach net_name [dict keys $offending] {
    puts $channel $net_name
  }
  close $channel

  # Where only changed nets meet, the spares on them are given up for others at
  # the next plan, since their pins leave the router no legal access.
  if {[dict size $offending] == 0} {
    set avoided [dict create]
    foreach {- net_name} [regexp -all -inline {net:(\S+)} $report] {
      foreach iterm [[[block] findNet $net_name] getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[string match spare_* $inst_name]} {
          dict set avoided $inst_name 1
        }
      }
    }
    set channel [open $build_dir/13_eco.avoid a]
    foreach inst_name [dict keys $avoided] {
      puts $channel $inst_name
    }
    close $channel
    error "13_eco_route: $violations router violations between changed nets, [dict size $avoided] spares given up for the next plan"
  }
  error "13_eco_route: $violations router violations, [dict size $offending] held nets released for the next round"
}
write_def $build_dir/13_eco_route.def
set channel [open $build_dir/13_eco_route.nets w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
