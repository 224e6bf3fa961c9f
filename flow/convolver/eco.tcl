source flow/backend.tcl
open_backend_stage 11_route
read_spef $build_dir/11_route.spef

# PLAN
set channel [open $build_dir/13_eco.plan]
set plan {}
foreach line [split [string trim [read $channel]] \n] {
  lappend plan [split $line " "]
}
close $channel

# SLACK BEFORE
# Each sticky register's setup slack at SS and hold slack at FF in both modes, with
# the plan's estimate of the detour
set channel [open $build_dir/13_eco_edit.slack w]
foreach line $plan {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lassign $line - register reach cost
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $register]/D"]
  if {[llength $pin] != 1} {
    error "13_eco_edit: register $register has no D pin"
  }
  puts $channel [format "%s %.1f %.1f %.1f %.1f" $register $reach $cost \
    [expr {[get_property $pin slack_max] * 1.0}] [expr {[get_property $pin slack_min] * 1.0}]]
}
close $channel

# REWIRING
# Spares leave their tie nets for the patch's nets and the register gates leave the
# clear tree. No cell is added, removed, resized or moved.
set changed [dict create]
set connections 0
foreach line $plan {
  if {[lindex $line 0] ne "connect"} {
    continue
  }
  lassign $line - inst_name pin_name net_name
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "13_eco_edit: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "13_eco_edit: no pin $inst_name/$pin_name"
  }
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $net_name]
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
  incr connections
}

# The spares that now carry the patch stay dont-touch, as every spare was
foreach line $plan {
  if {[lindex $line 0] eq "connect" && [string match spare_* [lindex $line 1]]} {
    [[block] findInst [lindex $line 1]] setDoNotTouch 1
  }
}

# WIRES OF THE CHANGED NETS
# Every net whose pins changed loses its wiring and is routed again; no other net
# is touched.
set destroyed 0
dict for {net_name -} $changed {
  set net [[block] findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set channel [open $build_dir/13_eco_edit.nets w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel

puts "13_eco_edit: $connections connections, [dict size $changed] nets changed, $destroyed of them unrouted"
write_def $build_dir/13_eco_edit.def
