# routing layers and the share of each layer's tracks that global routing leaves to detailed routing
# Over the banks only M5 and M6 are free, and the buses between the channels of the bank pairs
# cross them on M6, which keeps no tracks back. With the platform's quarter on every layer,
# global routing overflowed by 909 tracks, 715 of them on M6. Detailed routing closed with
# these shares in a few passes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.15
set_global_routing_layer_adjustment M6 0.0

# M5 closed along the banks' pin edges
# A via on a bank's M4 pin lands within 72 nm of the bank's wide supply stripes and obstruction,
# which the spacing rule forbids, so each pin is left on M4 first. The final DEF is written
# without these obstructions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.1 * $dbu)}]
set layer [[$block getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x_min ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  odb::dbObstruction_create $block $layer [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
    [expr {$x_max + $margin}] [expr {$y_max + $margin}]
}
