lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]

set_thread_count $::env(SYNTH_THREADS)

# The first library sets the time unit, so the memories come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set options {}
foreach box $::env(SYNTH_BOXES) {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$rtl_files
link_design $top

# instantiated clock gates stay even where their enable is constant
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

synthesize -stages $out_dir/stages

report_results
report_checks -path_count 5 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns >> $out_dir/wns.txt
report_design_area > $out_dir/area.txt
write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/cells.txt
