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
      # the strongest cell of the gate's own kind, since repair may not size it later
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^([A-Z0-9]+)x[0-9p]+(_ASAP7_75t_[A-Z]+)$} [$master getName] -> kind flavour]} {
        foreach drive {x6 x4 x3 x2} {
          set stronger [[ord::get_db] findMaster $kind$drive$flavour]
          if {$stronger ne "NULL"} {
            $inst swapMaster $stronger
            break
          }
        }
      }
      puts "post_floorplan: [$inst getName] kept as [[$inst getMaster] getName]"
      $inst setDoNotTouch 1
    }
  }
}
