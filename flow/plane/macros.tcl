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
set per_row [expr {[llength $banks] / 2}]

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
proc first_bit_x {inst} {
  set box [[$inst findITerm {rdata_out[0]}] getBBox]
  return [expr {[$box xMin] - [[$inst getBBox] xMin]}]
}

# orientation that turns the pins to the side given, bit 0 at the west end
proc face {inst side} {
  foreach orient {R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    $inst setLocation 0 0
    if {[pin_side $inst] eq $side && [first_bit_x $inst] < [[$inst getBBox] getDX] / 2} {
      return $orient
    }
  }
  error "no orientation of [$inst getName] faces $side"
}

# two facing rows, the lower one on the core edge, the rotators between them
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set x0 [$core xMin]
set y0 [$core yMin]
foreach inst $banks {
  set index [lsearch $banks $inst]
  set column [expr {$index % $per_row}]
  if {$index < $per_row} {
    set side top
  } else {
    set side bottom
  }
  set orient [face $inst $side]
  set width [[$inst getBBox] getDX]
  set height [[$inst getBBox] getDY]
  set x [expr {$x0 + $column * $width}]
  if {$side eq "top"} {
    set y $y0
  } else {
    set y [expr {$y0 + $height + $channel}]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "[$inst getName] $orient at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
