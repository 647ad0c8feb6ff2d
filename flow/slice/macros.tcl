set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%s %s at %.2f %.2f" [$inst getName] $orient \
    [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
    [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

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
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -real $distance] 0]
}

# orientation among those given that turns the pins to the side given
proc face {inst side orients} {
  foreach orient $orients {
    $inst setOrient $orient
    $inst setLocation 0 0
    if {[pin_side $inst] eq $side} {
      return $orient
    }
  }
  error "no orientation of [$inst getName] faces $side"
}

set planes {}
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_plane([0-9]+)$} [$inst getName] -> plane]} {
    lappend planes $inst
  } elseif {[regexp {u_ebank_p([0-9]+)_o([0-9]+)} [$inst getName] -> plane output]} {
    dict set banks $plane $output $inst
  }
}
set planes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $planes]

# distance up to the next M4 track from the bank's read data pins, so that the router reaches them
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

# planes 0 and 1 north of the spine and mirrored, 2 and 3 south of it, pins facing the spine
set plane_width [[[lindex $planes 0] getMaster] getWidth]
set plane_height [[[lindex $planes 0] getMaster] getHeight]
set channel [microns $::env(PLANE_CHANNEL)]
set spine [microns $::env(SPINE_HEIGHT)]
set x0 [$core xMin]
set y0 [$core yMin]
foreach inst $planes {
  regexp {([0-9]+)$} [$inst getName] -> plane
  set column [expr {$plane % 2}]
  set x [expr {$x0 + $column * ($plane_width + $channel)}]
  if {$plane < 2} {
    set orient [face $inst south {MX R180}]
    set y [expr {$y0 + $plane_height + $spine}]
  } else {
    set orient [face $inst north {R0 MY}]
    set y $y0
  }
  # place_macro moves the plane onto the tracks of its M5 pins, without which the router reached
  # none of the 4,888 pins of the four planes.
  place_macro -macro_name [$inst getName] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
  set x [lindex [$inst getLocation] 0]
  set y [lindex [$inst getLocation] 1]
  puts [format "%s %s at %.3f %.3f" [$inst getName] $orient [expr {$x / $dbu}] [expr {$y / $dbu}]]
  set plane_box($plane) [list $x $y]
}

# egress banks of a plane in the spine, each under its own output lane with its pins facing into
# the lane, in pairs back to back under lane boundaries
# The northern row pairs under boundaries 1, 3, 5 and 7, the southern row under 2, 4 and 6 with
# a single bank at each end, so that no column of the spine crosses two banks and every east-west
# route has at least the spine less one bank row.
set halo [microns $::env(MACRO_ROWS_HALO_Y)]
set lane_width [expr {$plane_width / 8.0}]
foreach plane [dict keys $banks] {
  lassign $plane_box($plane) plane_x plane_y
  foreach output [dict keys [dict get $banks $plane]] {
    set inst [dict get $banks $plane $output]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$plane < 2} {
      set boundary [expr {2 * ($output / 2) + 1}]
    } else {
      set boundary [expr {2 * (($output + 1) / 2)}]
    }
    set center [expr {round($plane_x + $boundary * $lane_width)}]
    # A bank's read data pins lie at its south end and its write data further north. The northern
    # row stands upright, with its read pins towards the middle of the spine and its write pins
    # towards its plane; the southern row is mirrored north to south for the same order.
    if {$plane < 2} {
      set orients {R0 MY}
    } else {
      set orients {MX R180}
    }
    if {$output < $boundary} {
      set orient [face $inst west $orients]
      set x [expr {$center - $width}]
    } else {
      set orient [face $inst east $orients]
      set x $center
    }
    if {$plane < 2} {
      set y [expr {$plane_y - $halo - $height}]
    } else {
      set y [expr {$plane_y + $plane_height + $halo}]
    }
    $inst setLocation $x $y
    place $inst $x [expr {$y + [track_offset $inst]}] $orient
  }
}
