set block [ord::get_db_block]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer
}

# clock pins of the registers of clk, without the planes and banks
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
      lappend pins $pin
    }
  }
  return $pins
}

# buffers that drive the registers' clock pins
# Clock gates and the leaves of the planes are left out, so that a bank's leaf is a plain buffer at
# the registers' depth of the tree.
set leaf_drivers [dict create]
foreach net [get_nets -of_objects [register_clock_pins]] {
  set db_net [$block findNet [get_full_name $net]]
  if {[dict exists $leaf_drivers $db_net]} {
    continue
  }
  set driver [driver_of $db_net]
  if {$driver ne "" && [is_buffer $driver]} {
    dict set leaf_drivers $db_net $driver
  }
}
puts "clock: [dict size $leaf_drivers] register leaves"

# a leaf of its own for each bank clock pin, ahead of the registers' leaves
# As in the plane, each pin gets a copy of the nearest register leaf buffer, here fed from the net
# BANK_CLOCK_LEAD levels up the tree. One level clocked the banks 20 ps ahead of the registers at
# the slow corner and 7 ps at the fast one, and 244 bank inputs still missed hold after repair.
# Two levels gave 46 and 20 ps, left 46 bank inputs short of hold, and kept 54 ps of setup slack
# on the paths into the banks. The walk stops below a cell that is no buffer.
# A bank clock pin behind its clock gate: the gate's clock pin gets the leaf copy, and the gate,
# sized up, stands with it at the bank pin that it drives. ICGx1, as synthesized, clocked the banks
# 90 ps after the registers at the slow corner (median), where the leaf copies had clocked them
# 45 ps ahead. Fed straight from the net two levels up, the gates' clock pins read up to 352 ps of
# slew at sign-off, against 320, once the tree had changed with the planes.
foreach iterm $::bank_clock_pins {
  set gate ""
  set target $iterm
  if {[string match $::env(BANK_CLOCK_GATE) [[[$iterm getInst] getMaster] getName]]} {
    set gate [$iterm getInst]
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$pin isInputSignal]} {
        set target $pin
      }
    }
  }
  lassign [center [$target getBBox]] x y
  set nearest ""
  dict for {net driver} $leaf_drivers {
    lassign [center [$driver getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set leaf $driver
      set nearest $distance
    }
  }

  set feed [input_net $leaf]
  for {set level 0} {$level < $::env(BANK_CLOCK_LEAD)} {incr level} {
    set above [driver_of $feed]
    if {$above eq "" || ![is_buffer $above]} {
      break
    }
    set feed [input_net $above]
  }
  set name "[string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  if {$gate ne ""} {
    $gate swapMaster [[ord::get_db] findMaster $::env(BANK_CLOCK_GATE_MASTER)]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  foreach pin [$leaf getITerms] {
    set copy [$buffer findITerm [[$pin getMTerm] getName]]
    if {[$pin isInputSignal]} {
      $copy connect $feed
    } elseif {[$pin isOutputSignal]} {
      $copy connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on clkbuf_$name, fed from [$feed getName]"
}
global_connect

# ingress input fences released ahead of repair
# Repair puts each new buffer into the group of the register that it drives, so the hold cells of
# the ingress input registers all had to fit in a fence 3.24 um deep, and repair stopped with
# RSZ-9913 once those were full. Without the fence the registers stay within a few um of it.
foreach region [$block getRegions] {
  if {![string match ingress*_input [$region getName]]} {
    continue
  }
  set count 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr count
    }
    odb::dbGroup_destroy $group
  }
  puts "fence [$region getName]: released, $count cells"
  odb::dbRegion_destroy $region
}

# port delays from the tree's mean arrival, then repair at both corners
detailed_placement
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(CLOCK_TREE_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# arrivals at the registers, the banks and the planes' clk pins, derates included
proc report_arrivals {name pins} {
  set late [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set early [lsort -real [lmap pin $pins {get_property $pin arrival_min_rise}]]
  set middle [expr {[llength $pins] / 2}]
  puts [format "clock: %s (%d pins) late %.1f to %.1f, median %.1f; early %.1f to %.1f, median %.1f" \
    $name [llength $pins] [lindex $late 0] [lindex $late end] [lindex $late $middle] \
    [lindex $early 0] [lindex $early end] [lindex $early $middle]]
}

report_arrivals registers [register_clock_pins]
report_arrivals banks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(BANK_MASTER)"] -filter is_clock]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == xbar_plane"] -filter is_clock] {
  puts [format "clock: %s late %.1f, early %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]]
}
foreach corner {slow fast} {
  report_clock_skew -clock clk -corner $corner
  report_clock_skew -clock clk -corner $corner -include_internal_latency
}
