set block [ord::get_db_block]
lassign $::env(NOTCH) notch_x notch_y notch_x1 notch_y1

# ports of a lane in PCS order, control bits first
proc lane_ports {prefix lane} {
  set names {}
  foreach field {valid sop ready} {
    lappend names "${prefix}${lane}_$field"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "${prefix}${lane}_data\[$bit\]"
  }
  set found {}
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
      lappend found $name
    }
  }
  return $found
}

proc lane_count {prefix} {
  set count 0
  while {[[ord::get_db_block] findBTerm "${prefix}${count}_valid"] ne "NULL"} {
    incr count
  }
  return $count
}

# track positions of a layer across its preferred direction, in microns
proc tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set result {}
  foreach position $positions {
    lappend result [expr {$position / double([$block getDbUnitsPerMicron])}]
  }
  return $result
}

# places names along the edge at edge_x or edge_y from start, on every second track or spread
# over span microns where that gives more
# The notch's edges lie inside the outline's box, so each pin is drawn just inside the die rather
# than moved to the nearest edge of that box. The router takes the notch as an obstruction of wide
# metal, and M4 and M5 keep 72 nm between wide and minimum metal (the technology's spacing table;
# at 48 nm, the end-of-line keep-out, 1,074 violations were left that no wire can mend). The pins
# on the notch stand 80 nm inside, a little beyond that spacing.
proc place_run {names layer_name start edge_x edge_y {inward 1} {span 0} {inset 0.0}} {
  set all [tracks $layer_name]
  set index 0
  while {$index < [llength $all] && [lindex $all $index] < $start} {
    incr index
  }
  set pitch [expr {[lindex $all 1] - [lindex $all 0]}]
  set step [expr {max(2, int($span / ([llength $names] * $pitch)))}]
  set length 0.2
  set width [expr {[[[[ord::get_db_block] getTech] findLayer $layer_name] getWidth] \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach name $names {
    set position [lindex $all $index]
    if {$edge_x ne ""} {
      set x [expr {$edge_x - $inward * ($inset + $length / 2)}]
      place_pin -pin_name $name -layer $layer_name -location [list $x $position] -pin_size [list $length $width]
    } else {
      set y [expr {$edge_y - $inward * ($inset + $length / 2)}]
      place_pin -pin_name $name -layer $layer_name -location [list $position $y] -pin_size [list $width $length]
    }
    incr index $step
  }
}

# clock and reset at the inner corner of the notch, clock on its south-facing edge
set inset 0.080
place_run clk $::env(EGRESS_LAYER) [expr {$notch_x + 1.0}] "" $notch_y 1 0 $inset
place_run rst_n $::env(INGRESS_LAYER) [expr {$notch_y + 1.0}] $notch_x "" 1 0 $inset

# ingress on the west-facing edge of the notch, lane 0 nearest the inner corner
set lanes [lane_count in]
set span [expr {($notch_y1 - $notch_y - 4.0) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  place_run [lane_ports in $lane] $::env(INGRESS_LAYER) \
    [expr {$notch_y + 3.0 + $lane * $span}] $notch_x "" 1 [expr {$span - 1.0}] $inset
}

# egress on the south-facing edge of the notch, lane 0 nearest the inner corner
set lanes [lane_count out]
set span [expr {($notch_x1 - $notch_x - 4.0) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  place_run [lane_ports out $lane] $::env(EGRESS_LAYER) \
    [expr {$notch_x + 3.0 + $lane * $span}] "" $notch_y 1 [expr {$span - 1.0}] $inset
}

# test pins on the south edge below the hub, the rest of the ports
set placed [dict create]
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0} {
    dict set placed [$bterm getName] 1
  }
}
set test {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $placed $name] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend test $name
  }
}
set test [lsort -dictionary $test]
set hub_x [expr {$notch_x - $::env(INGRESS_STRIP)}]
set gap [expr {($notch_x1 - 2.0 - $hub_x) / [llength $test]}]
set index 0
foreach name $test {
  place_run [list $name] $::env(TEST_LAYER) [expr {$hub_x + $index * $gap}] "" 0 -1
  incr index
}
