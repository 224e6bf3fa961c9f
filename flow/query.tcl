# Prints one setting of a level for make: words are the level and the name.
lassign $argv level name
source flow/$level/settings.tcl
switch $name {
  libs {
    puts [concat [kit_cell_libs $synth_flavors $synth_corner] $macro_libs]
  }
  lefs {
    puts [concat [list $kit_tech_lef] [kit_cell_lefs $synth_flavors] $macro_lefs]
  }
  gds {
    puts [kit_cell_gds $synth_flavors]
  }
  rtl {
    puts [rtl_sources]
  }
  default {
    puts [set $name]
  }
}
