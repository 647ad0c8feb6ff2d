foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(VIEW_RC)

# The driving cells of the flow's constraints would be counted into every arc of the view.
# A routed block is extracted first, so that its port delays count from the registers' mean
# arrival behind the tree.
if {[info exists ::env(VIEW_RCX)] && $::env(VIEW_RCX) ne ""} {
  extract_parasitics -for_timing -ext_model_file $::env(VIEW_RCX)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(VIEW_SDC)
  estimate_parasitics -placement
}

set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "$::env(VIEW_TOP)_slow"}]
set lef [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$::env(VIEW_TOP).lef"}]
if {$lef ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$lef
}
write_timing_model -library_name $name -cell_name $::env(VIEW_TOP) $::env(VIEW_DIR)/$name.lib
report_checks -path_delay min_max -format end -group_path_count 3
