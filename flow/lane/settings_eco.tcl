source flow/lane/settings.tcl

# Release 1.1 reads the patched copy of the RTL
set design_rtl_dir build/eco/rtl
set design_rtl_package $design_rtl_dir/convolver_pkg.sv
set design_rtl_top $design_rtl_dir/lane.sv
