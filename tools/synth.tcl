# Synthesis of one level. Words: settings file, output folder.
lassign $argv settings_file out_dir
source $settings_file
file mkdir $out_dir

set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
foreach lib [kit_cell_libs $synth_flavors $synth_corner] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
set_dont_use $dont_use_cells

# SOURCES
set read_options [list -top $design_top -library_dir $design_rtl_dir]
foreach box $design_blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}[rtl_sources]

# Registers stay as written, one to one with the RTL, for the checks that pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_func

# BUILD
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/1_synth.v
write_register_record $out_dir/1_synth.registers.tsv

# REPORTS
report_results > $out_dir/1_synth.results.rpt
report_estimate -path_count 4 > $out_dir/1_synth.estimate.rpt
report_cell_usage -flat > $out_dir/1_synth.cells.rpt
report_checks -path_count 20 > $out_dir/1_synth.paths.rpt
