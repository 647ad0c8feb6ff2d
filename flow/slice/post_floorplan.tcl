source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/share_ties.tcl

# The reset bypass stays as synthesis drew it: with test_mode held low, its gates keep rst_n off
# every path but the synchronizer's, which repair would otherwise be free to redraw.
foreach name {u_reset_sync.bypass u_reset_sync.held} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "post_floorplan: no net $name"
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
