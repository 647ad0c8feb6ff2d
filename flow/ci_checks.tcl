foreach lib $::env(CI_LIBS) {
  read_liberty $lib
}
read_db $::env(CI_DB)
set block [ord::get_db_block]
set faults 0

# constraints: a command that matches nothing warns here, and the caller counts those warnings
read_sdc $::env(CI_SDC)
check_setup -verbose -unconstrained_endpoints -no_clock -loops

# macros inside the die, on the manufacturing grid, fixed, apart
set die [$block getDieArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
      || [$box yMax] > [$die yMax]} {
    puts "FAULT macro $name leaves the die"
    incr faults
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "FAULT macro $name is off the manufacturing grid"
    incr faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAULT macro $name is [$inst getPlacementStatus]"
    incr faults
  }
  foreach other $macros {
    set o [$other getBBox]
    if {$name < [$other getName] && [$o xMin] < [$box xMax] && [$box xMin] < [$o xMax] \
        && [$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]} {
      puts "FAULT macro $name overlaps [$other getName]"
      incr faults
    }
  }
}
puts "macros: [llength $macros] checked"

# supplies: every supply pin on its net, every net's grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAULT supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr faults
    }
  }
}
# Cells are not yet legal after global placement, so the grid is checked alone.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAULT supply $net: $message"
    incr faults
  }
}

puts "faults: $faults"
if {$faults > 0} {
  exit 1
}
