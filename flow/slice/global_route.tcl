# routing layers and the share of each layer's tracks that global routing leaves to detailed routing
# Set before global routing only: the placer would read them too, and swell its cells by them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.15
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.0

# M8 and M9 carry the grid alone, and the platform gives them no resistance, which stops the final
# report's drop analysis (PSM-0021). The database keeps these values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# settings of the router's own, where the make include names a file of them
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
  source $::env(ROUTER_SETTINGS_TCL)
}

# M5 closed along the banks' pin edges
# As in the plane, a via on a bank's M4 pin would land within 72 nm of the bank's supply stripes
# and obstruction, which the spacing rule forbids, so each pin is left on M4 first. The final DEF
# is written without these obstructions.
set block [ord::get_db_block]
set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set layer [[$block getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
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
