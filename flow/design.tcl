# RTL
# The package and the top's file are read, and every other module comes from its own
# file in the RTL folder, found by its name.
proc rtl_sources {} {
  global design_rtl_package design_rtl_top
  return [list $design_rtl_package $design_rtl_top]
}
