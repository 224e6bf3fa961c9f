# RTL
# The package comes first, since all files form one compilation unit.
proc rtl_sources {} {
  global design_rtl_package design_rtl_dir
  set sources [list $design_rtl_package]
  foreach file [lsort [glob $design_rtl_dir/*.sv]] {
    if {$file ni $sources} {
      lappend sources $file
    }
  }
  return $sources
}
