# fences for register groups that wire length alone puts in the wrong place
# The fences are exclusive. Global placement lets other cells into an inclusive one, and detailed
# placement then moves them out by up to 140 um.
set block [ord::get_db_block]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# boxes are x0 y0 x1 y1 in database units
proc fence {name insts boxes} {
  set block [ord::get_db_block]
  if {![llength $insts]} {
    error "place_groups: no instance for fence $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "fence $name: [llength $insts] cells in [llength $boxes] boxes"
}

# centre of the pins of an instance whose names match the pattern
proc pin_center {inst pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# transport registers in the middle of the spine, over the input's pins on planes 1 and 3
# From there the branches west to planes 0 and 2 are as long as the way back to the hub.
set north [$block findInst u_plane1]
set south [$block findInst u_plane3]
set spine_middle [expr {([[$north getBBox] yMin] + [[$south getBBox] yMax]) / 2}]
lassign $::env(XPORT_FENCE) width height
set width [microns $width]
set height [microns $height]
for {set port 0} {[llength [insts_matching "u_xport$port.*"]] > 0} {incr port} {
  set low [expr {64 * $port}]
  set x 0
  set count 0
  foreach bit [list $low [expr {$low + 63}]] {
    lassign [pin_center $north "xin_data\\\[$bit\\\]"] pin_x
    incr x $pin_x
    incr count
  }
  set x [expr {$x / $count}]
  fence xport$port [insts_matching "u_xport$port.*"] \
    [list [list [expr {$x - $width / 2}] [expr {$spine_middle - $height / 2}] \
      [expr {$x + $width / 2}] [expr {$spine_middle + $height / 2}]]]
}

# test flags of each egress bank at the corner of its pin edge that faces the middle of the spine,
# where its compare tree starts
# The rows beside a pin edge are often shorter than ROW_MIN_WIDTH and removed.
set gap [microns $::env(BANK_FLAG_GAP)]
set flag_width [microns 4.32]
set flag_height [microns 2.7]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^(u_ebank_p[0-9]+_o[0-9]+)\.} [$inst getName] -> bank]} {
    continue
  }
  set box [$inst getBBox]
  lassign [pin_center $inst *] pin_x
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x0 [expr {[$box xMin] - $flag_width / 2}]
  } else {
    set x0 [expr {[$box xMax] - $flag_width / 2}]
  }
  if {[$box yMin] > $spine_middle} {
    set y1 [expr {[$box yMin] - $gap}]
    set y0 [expr {$y1 - $flag_height}]
  } else {
    set y0 [expr {[$box yMax] + $gap}]
    set y1 [expr {$y0 + $flag_height}]
  }
  fence ${bank}_flags [insts_matching "$bank.bist_*"] [list [list $x0 $y0 [expr {$x0 + $flag_width}] $y1]]
}

# egress read registers at the bank column of planes 1 and 3, north of the transport registers
# The four-plane mux settles there, next to the response registers and the select, and the
# register follows it into the hub unless it is held. Held at the middle of all four banks, it
# pulls the egress control away from the output registers that feed it back.
lassign $::env(EGRESS_READ_FENCE) width height
set width [microns $width]
set height [microns $height]
set y0 [expr {$spine_middle + [microns [lindex $::env(XPORT_FENCE) 1]] / 2 + [microns 0.54]}]
set bank_x [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_ebank_p([0-9]+)_o([0-9]+)\.} [$inst getName] -> plane output] \
      && $plane % 2 == 1} {
    lassign [pin_center $inst *] pin_x
    dict lappend bank_x $output $pin_x
  }
}
foreach output [lsort -integer [dict keys $bank_x]] {
  set sum 0
  foreach x [dict get $bank_x $output] {
    incr sum $x
  }
  set x [expr {$sum / [llength [dict get $bank_x $output]]}]
  fence egress${output}_read [insts_matching "u_egress$output.r_*"] \
    [list [list [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] [expr {$y0 + $height}]]]
}

# pin registers of each lane in a band along its own pins on the notch
proc pin_span {prefix} {
  set x0 {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $prefix [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# inner corner of the notch on the core's outline
lassign $::env(NOTCH) notch_x notch_y
set margin [expr {[[$block getCoreArea] xMin] - [[$block getDieArea] xMin]}]
set core_notch_x [expr {[microns $notch_x] - $margin}]
set core_notch_y [expr {[microns $notch_y] - $margin}]

set depth [microns $::env(INGRESS_INPUT_FENCE)]
for {set lane 0} {[llength [insts_matching "u_ingress$lane.u_input.data_q*"]] > 0} {incr lane} {
  lassign [pin_span "in${lane}_*"] - y0 - y1
  fence ingress${lane}_input [insts_matching "u_ingress$lane.u_input.data_q*"] \
    [list [list [expr {$core_notch_x - $depth}] $y0 $core_notch_x $y1]]
}

# output registers with the credit return, which out_ready reaches in the same cycle
set depth [microns $::env(EGRESS_OUTPUT_FENCE)]
for {set lane 0} {[llength [insts_matching "u_egress$lane.o_*"]] > 0} {incr lane} {
  lassign [pin_span "out${lane}_*"] x0 - x1 -
  fence egress${lane}_output [concat [insts_matching "u_egress$lane.o_*"] [insts_matching "u_egress$lane.ret_*"]] \
    [list [list $x0 [expr {$core_notch_y - $depth}] $x1 $core_notch_y]]
}

# a site of padding on each side of the ports' cells, which crowd the hub's west edge
set port_cells [get_cells {u_ingress* u_egress*}]
set_placement_padding -instances $port_cells -left 1 -right 1
puts "port padding on [llength $port_cells] cells"
