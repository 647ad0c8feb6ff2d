foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The driving cells of the flow's constraints would be counted into every arc of the view.
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_TOP).lef
write_timing_model -library_name $::env(VIEW_TOP)_slow -cell_name $::env(VIEW_TOP) \
  $::env(VIEW_DIR)/$::env(VIEW_TOP)_slow.lib
