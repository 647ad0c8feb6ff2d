set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[$block getTech] findLayer $::env(PIN_LAYER)]
set tracks [[$block findTrackGrid $layer] getGridX]
set slots $::env(PIN_SLOTS)

# lane buses and the rest
# A bus whose width is a multiple of the slot count is cut into one group of bits a lane.
set bus_bits [dict create]
set single {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend bus_bits $bus $bit
  } else {
    lappend single $name
  }
}

for {set slot 0} {$slot < $slots} {incr slot} {
  set lane($slot) {}
}
foreach bus [lsort [dict keys $bus_bits]] {
  set bits [lsort -integer [dict get $bus_bits $bus]]
  set width [llength $bits]
  if {$width % $slots != 0} {
    foreach bit $bits {
      lappend single "$bus\[$bit\]"
    }
    continue
  }
  set per_lane [expr {$width / $slots}]
  foreach bit $bits {
    lappend lane([expr {$bit / $per_lane}]) "$bus\[$bit\]"
  }
}

# every second track, each lane centred in its slot
proc track_index {tracks x} {
  set index 0
  foreach track $tracks {
    if {$track >= $x} {
      return $index
    }
    incr index
  }
  return $index
}

proc place_group {names tracks first layer_name y} {
  set index $first
  foreach name $names {
    set x [expr {[lindex $tracks $index] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -force_to_die_boundary
    incr index 2
  }
}

set left [$die xMin]
set slot_width [expr {([$die xMax] - [$die xMin]) / double($slots)}]
set top [expr {[$die yMax] / double($dbu)}]

for {set slot 0} {$slot < $slots} {incr slot} {
  set center [expr {$left + ($slot + 0.5) * $slot_width}]
  set count [llength $lane($slot)]
  set first [expr {[track_index $tracks $center] - $count}]
  place_group $lane($slot) $tracks $first $::env(PIN_LAYER) $top
}

# clock, reset and test controls between the middle lanes
set center [expr {($left + [$die xMax]) / 2}]
set first [expr {[track_index $tracks $center] - [llength $single]}]
place_group [lsort $single] $tracks $first $::env(PIN_LAYER) $top
