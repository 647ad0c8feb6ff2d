source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/share_ties.tcl

# The reset bypass gates stay as synthesis drew them: with test_mode held low, they keep rst_n off
# every path but the synchronizer's, which repair would otherwise be free to redraw. Their nets
# may still be buffered (held fixed, the net of test_mode & rst_n broke its loads' slew limit).
foreach name {u_reset_sync.bypass u_reset_sync.held} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "post_floorplan: no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
