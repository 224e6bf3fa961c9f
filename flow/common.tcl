set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD_DIR)
source flow/$level/settings.tcl
set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_HOOKS)

# VIEWS
proc read_views {} {
  global kit_tech_lef synth_flavors synth_corner macro_lefs macro_libs
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $synth_flavors] {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib [kit_cell_libs $synth_flavors $synth_corner] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global sdc_func kit_rc_script dont_use_cells
  read_sdc $sdc_func
  source $kit_rc_script
  constraints_hook
  set_dont_use $dont_use_cells
}

proc set_layers {} {
  global floor_bottom_layer floor_top_layer
  set_routing_layers -signal $floor_bottom_layer-$floor_top_layer
}

# CHECKPOINTS
proc open_stage {name} {
  global build_dir
  read_views
  read_db $build_dir/$name.odb
  read_constraints
  set_layers
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc report_stage {name} {
  global build_dir
  set report $build_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 20 -format summary > $report
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
  report_tns >> $report
  report_wns >> $report
  report_design_area >> $report
  set channel [open $report a]
  puts $channel [cell_summary]
  close $channel
  puts "$name: wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]"
}

# CLOCK DOMAINS
# Each scan flop belongs to the clock port that reaches its clock pin through
# buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The register that drives a flop's data pin through buffers and inverters alone, if any
proc data_source_register {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[[$source getMaster] isSequential]} {
      return $source
    }
    set input [$source findITerm A]
    if {$input eq "NULL" || [llength [lmap pin [$source getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]] != 1} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A flop that takes another clock's register straight into its data pin is the first
# stage of a synchronizer.
proc synchronizer_first_stage {inst} {
  set source [data_source_register $inst]
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
    return 0
  }
  expr {[clock_source [$source findITerm CLK]] ne [clock_source [$inst findITerm CLK]]}
}

# Cell count, threshold voltage shares and utilization, taps counted as signoff does
# Each crossing-hold pin is named by its synthesized instance and must match exactly
# one pin, since a renamed register would otherwise lose its margin without a word.
proc check_crossing_pins {holds} {
  foreach {pin_name margin} $holds {
    set found [llength [get_pins -quiet $pin_name]]
    if {$found != 1} {
      error "crossing hold: '$pin_name' matches $found pins, not one"
    }
  }
}

proc cell_summary {} {
  global physical_cells
  set counts {}
  set cells 0
  set spares 0
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[matches_any $physical_cells [$master getName]]} {
      continue
    }
    incr cells
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
    if {[regexp {_([A-Z]+)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set lines [list "cells $cells" "spare_cells $spares"]
  foreach flavor [lsort [dict keys $counts]] {
    lappend lines [format "cells_%s %d %.1f%%" $flavor [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $cells}]]
  }
  lappend lines [format "utilization %.1f%%" [expr {100.0 * $area / $core_area}]]
  return [join $lines \n]
}

# The timing model gives an asynchronous input its release checks as setup and hold on
# the rising edge, and none for the falling edge, which a parent then finds untimed.
# They are recovery and removal checks, and are written as such.
proc mark_asynchronous_inputs {liberty pins} {
  set channel [open $liberty]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set marked 0
  set edited {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
    }
    if {$pin in $pins} {
      set before $line
      set line [string map {setup_rising recovery_rising hold_rising removal_rising} $line]
      if {$line ne $before} {
        incr marked
      }
    }
    lappend edited $line
  }
  if {$marked == 0} {
    error "no release checks of $pins in $liberty"
  }
  set channel [open $liberty w]
  puts -nonewline $channel [join $edited \n]
  close $channel
}

# The abstract draws the block's own wire beyond a signal pin as an obstruction that
# abuts the pin, which puts it in the end-of-line keep-out of a parent's wire ending
# on the pin. The obstructions are cut back by the clearance (um) along the pin's
# track beyond each end of the pin. An obstruction that lies within a pin is the pin's
# own metal, and its line end at the block's edge breaks the same keep-out, so it is
# dropped.
proc cut_obstructions_at_pins {lef clearance} {
  set tech [[ord::get_db] getTech]
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel

  # CUTS
  set length [dbu $clearance]
  set cuts {}
  set pin_boxes {}
  set pin ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set use ""
    } elseif {[regexp {^  END } $line]} {
      set pin ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s+USE (\w+)} $line -> use]} {
      continue
    } elseif {[regexp {^\s+LAYER (\S+)} $line -> layer]} {
      continue
    } elseif {$use in {SIGNAL CLOCK} && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      lassign [lmap value [list $x1 $y1 $x2 $y2] { dbu $value }] x1 y1 x2 y2
      dict lappend pin_boxes $layer [list $x1 $y1 $x2 $y2]
      if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
        dict lappend cuts $layer [list $x1 [expr {$y1 - $length}] $x2 $y1] [list $x1 $y2 $x2 [expr {$y2 + $length}]]
      } else {
        dict lappend cuts $layer [list [expr {$x1 - $length}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + $length}] $y2]
      }
    }
  }

  # OBSTRUCTIONS
  set edited {}
  set inside 0
  set layer ""
  set count 0
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set inside 1
    }
    if {$inside && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
      lappend edited $line
      continue
    }
    if {!$inside || ![dict exists $cuts $layer] ||
        ![regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
      lappend edited $line
      continue
    }
    set pieces [list [lmap value [list $x1 $y1 $x2 $y2] { dbu $value }]]
    foreach cut [dict get $cuts $layer] {
      lassign $cut left bottom right top
      set kept {}
      foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        if {$left >= $x2 || $right <= $x1 || $bottom >= $y2 || $top <= $y1} {
          lappend kept $piece
          continue
        }
        incr count
        set low [expr {max($y1, $bottom)}]
        set high [expr {min($y2, $top)}]
        foreach box [list [list $x1 $y1 $x2 $bottom] [list $x1 $top $x2 $y2] \
            [list $x1 $low $left $high] [list $right $low $x2 $high]] {
          lassign $box bx1 by1 bx2 by2
          if {$bx1 < $bx2 && $by1 < $by2} {
            lappend kept $box
          }
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      set within 0
      foreach box [dict get $pin_boxes $layer] {
        lassign $box left bottom right top
        if {$x1 >= $left && $x2 <= $right && $y1 >= $bottom && $y2 <= $top} {
          set within 1
        }
      }
      if {$within} {
        incr count
        continue
      }
      lappend edited "${indent}RECT  [join [lmap value $piece { format %.10g [um $value] }]] ;"
    }
  }

  set channel [open $lef w]
  puts -nonewline $channel [join $edited \n]
  close $channel
  return $count
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc um {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}
