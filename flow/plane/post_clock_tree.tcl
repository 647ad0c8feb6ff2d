set block [ord::get_db_block]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock input of a buffer or clock gate
proc input_net {inst} {
  set gate_clock [$inst findITerm CLK]
  if {$gate_clock ne "NULL"} {
    return [$gate_clock getNet]
  }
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

# whether a clock gate stands anywhere above a cell of the tree
proc below_gate {inst} {
  while {1} {
    set feed [input_net $inst]
    if {$feed eq "" || $feed eq "NULL"} {
      return 0
    }
    set inst [driver_of $feed]
    if {$inst eq ""} {
      return 0
    }
    if {[string match $::env(BANK_CLOCK_GATE) [[$inst getMaster] getName]]} {
      return 1
    }
  }
}

# leaf drivers of the tree, the clock gates and the buffers below them aside
set leaf_drivers [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" || [dict exists $leaf_drivers $net]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set leaf [$driver getInst]
      if {[string match $::env(BANK_CLOCK_GATE) [[$leaf getMaster] getName]]} {
        continue
      }
      if {[below_gate $leaf]} {
        continue
      }
      dict set leaf_drivers $net $leaf
    }
  }
}

# clock arrival at the driver of a net of the tree, the port's at the root
proc net_arrival {net} {
  set pins [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
  if {[llength $pins] == 0} {
    return 0.0
  }
  get_property [lindex $pins 0] arrival_max_rise
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a leaf of its own for each bank clock pin, above the registers' leaves
# A bank clock pin (25 fF) loads a leaf as much as its 46 registers do. Hung on a register leaf,
# a bank was clocked about 110 ps after the registers, and hold repair padded most bank inputs.
# Each pin gets a copy of the nearest leaf driver, fed from the net up that leaf's path whose
# arrival comes closest to BANK_CLOCK_LEAD_PS ahead of the leaf's own feed, which clocks the banks
# 20 to 50 ps ahead of the registers. Paths into and out of the banks have over 500 ps of setup
# slack. A fixed two levels up had served while the tree was four levels deep everywhere; with
# the clock gates in it, two levels up reached the clock port for two banks, clocked them about
# 300 ps ahead of their read data registers, and hold repair padded each of those 64 bits.
# A bank clock pin behind its clock gate: the gate takes the place of the leaf copy, fed from the
# same net, at a drive like the leaf's, in the same place.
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

  # the net up the leaf's path whose arrival leads the leaf's own feed by BANK_CLOCK_LEAD_PS
  set feed [input_net $leaf]
  set wanted [expr {[net_arrival $feed] - $::env(BANK_CLOCK_LEAD_PS)}]
  set net $feed
  while {[set above [driver_of $net]] ne ""} {
    set net [input_net $above]
    if {abs([net_arrival $net] - $wanted) < abs([net_arrival $feed] - $wanted)} {
      set feed $net
    }
  }
  # the buffer or gate goes to the middle of the bank pair's channel
  # At the pin it was legalized onto the end of a row beside the bank, where the rails reach past the
  # last M5 strap, and the drop there was the plane's worst (3.25 mV on VSS at a bank's read clock
  # buffer).
  set bank [[$target getInst] getBBox]
  set half [expr {round($::env(BANK_CHANNEL) / 2.0 * [$block getDbUnitsPerMicron])}]
  if {abs($x - [$bank xMax]) < abs($x - [$bank xMin])} {
    set x [expr {[$bank xMax] + $half}]
  } else {
    set x [expr {[$bank xMin] - $half}]
  }
  if {$gate ne ""} {
    $iterm connect $feed
    $gate swapMaster [[ord::get_db] findMaster $::env(BANK_CLOCK_GATE_MASTER)]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "clock: [[$target getInst] getName]/[[$target getMTerm] getName] behind [$gate getName], fed from [$feed getName]"
    continue
  }
  set name "[string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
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

# port delays from the tree's mean arrival, then repair
detailed_placement
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(CLOCK_TREE_SDC)
repair_timing_helper
detailed_placement
source $::env(FLOW_DIR)/scan_enable_tree.tcl
check_placement -verbose
