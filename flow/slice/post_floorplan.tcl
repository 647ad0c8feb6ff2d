source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/share_ties.tcl

# rst_n's own port buffer, beside its pin
# Port buffering passes rst_n by, because one of its loads is the held bypass gate below (RSZ-0085),
# and sign-off wants a buffer at every port that switches. The buffer goes in before the gate is
# held, is held itself, and is fenced at the pin so that placement leaves it there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pin [[$block findBTerm rst_n] getBBox]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set margin [expr {[[$block getCoreArea] xMin] - [[$block getDieArea] xMin]}]
set edge [expr {round([lindex $::env(NOTCH) 0] * $units) - $margin}]
set depth [expr {round(2.16 * $units)}]
set rows [expr {round(0.54 * $units)}]
set buffer [insert_buffer -net rst_n -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name rst_n_port \
  -location [list [expr {double($edge - $depth / 2) / $units}] [expr {double($pin_y) / $units}]]]
set_dont_touch $buffer
set region [odb::dbRegion_create $block rst_n_port]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {$edge - $depth}] [expr {$pin_y - $rows}] $edge [expr {$pin_y + $rows}]
[odb::dbGroup_create $region rst_n_port] addInst [$block findInst [get_full_name $buffer]]
puts "post_floorplan: rst_n drives [get_full_name $buffer] at its pin"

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
