source flow/convolver/settings.tcl

# Release 3.2 reads the patched copy of the RTL
set design_rtl_dir build/eco/rtl
set design_rtl_package $design_rtl_dir/convolver_pkg.sv
set design_rtl_top $design_rtl_dir/convolver.sv
