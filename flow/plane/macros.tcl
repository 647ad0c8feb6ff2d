set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

# side of the instance that its signal pins lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distance [dict create \
    left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
    bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -real $distance] 0]
}

# first bit of the read port
proc first_bit_y {inst} {
  set box [[$inst findITerm {rdata_out[0]}] getBBox]
  return [expr {[$box yMin] - [[$inst getBBox] yMin]}]
}

# upright orientation that turns the pins to the side given, bit 0 at the south end
# Turned on their side, the banks' M4 pins end 24 nm from the banks' own M4 supply stripes, and
# a via on a quarter of them breaks the 72 nm spacing to wide metal, so the router reaches none of
# those. Upright, every pin is reached along its M4 track.
proc face {inst side} {
  foreach orient {R0 MY MX R180} {
    $inst setOrient $orient
    $inst setLocation 0 0
    if {[pin_side $inst] eq $side && [first_bit_y $inst] < [[$inst getBBox] getDY] / 2} {
      return $orient
    }
  }
  error "no orientation of [$inst getName] faces $side"
}

# shift up that puts the pins on the tracks of their layer
proc track_offset {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm {rdata_out[0]}]
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach track [[$block findTrackGrid $layer] getGridY] {
    if {$track >= $y} {
      return [expr {$track - $y}]
    }
  }
  error "no track above the pins of [$inst getName]"
}

# facing pairs along the south edge of the core, abutting back to back, the rotators in the
# channel of each pair
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set x [$core xMin]
set y0 [$core yMin]
foreach inst $banks {
  set index [lsearch $banks $inst]
  set side [expr {$index % 2 ? "left" : "right"}]
  set orient [face $inst $side]
  set width [[$inst getBBox] getDX]
  $inst setLocation $x $y0
  set y [expr {$y0 + [track_offset $inst]}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "[$inst getName] $orient at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  incr x $width
  if {$side eq "right"} {
    incr x $channel
  }
}

# mouths of the channels
# All wires between a channel and the rest of the plane leave through its north end, and global
# routing overflowed there, so the placer is kept out of the rows around it.
set mouth [expr {round(2.7 * $dbu)}]
for {set index 0} {$index < [llength $banks]} {incr index 2} {
  set west [[lindex $banks $index] getBBox]
  set east [[lindex $banks $index+1] getBBox]
  set top [$west yMax]
  set blockage [odb::dbBlockage_create $block [$west xMax] [expr {$top - $mouth}] [$east xMin] [expr {$top + $mouth}]]
  $blockage setSoft
}
