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
# Clock gates, the buffers below them and the leaves of the planes are left out, so that a bank's
# leaf is a plain buffer at the registers' depth of the tree and its walk up stays on the tree.
set leaf_drivers [dict create]
foreach net [get_nets -of_objects [register_clock_pins]] {
  set db_net [$block findNet [get_full_name $net]]
  if {[dict exists $leaf_drivers $db_net]} {
    continue
  }
  set driver [driver_of $db_net]
  if {$driver eq "" || ![is_buffer $driver]} {
    continue
  }
  if {[below_gate $driver]} {
    continue
  }
  dict set leaf_drivers $db_net $driver
}
puts "clock: [dict size $leaf_drivers] register leaves"

# a leaf of its own for each bank clock pin, ahead of the registers' leaves
# As in the plane, each pin gets a copy of the nearest register leaf buffer, fed from a branch
# buffer on the net BANK_CLOCK_LEAD levels up the tree. One level clocked the banks 20 ps ahead of
# the registers at the slow corner and 7 ps at the fast one, and 244 bank inputs still missed hold
# after repair. Two levels gave 46 and 20 ps, left 46 bank inputs short of hold, and kept 54 ps of
# setup slack on the paths into the banks. The walk stops below a cell that is no buffer.
# A bank clock pin behind its clock gate: the gate's clock pin gets the leaf copy, and the gate,
# sized up, stands with it at the bank pin that it drives. ICGx1, as synthesized, clocked the banks
# 90 ps after the registers at the slow corner (median), where the leaf copies had clocked them
# 45 ps ahead. Fed straight from the net two levels up, the gates' clock pins read up to 352 ps of
# slew at sign-off, against 320, once the tree had changed with the planes.
# The copies hang on branch buffers, at most eight to each, and not on the tree's own net. Hung
# straight on it, 28 copies across the spine loaded one BUFx12 of the fourth level, and the port
# registers below it were clocked 40 to 63 ps after the port registers' mean at sign-off, against
# 47 ps allowed. The branch buffer takes the place of one level of the walk.
set copies [dict create]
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
  dict lappend copies $feed [list $buffer $x $y]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  if {$gate ne ""} {
    $gate swapMaster [[ord::get_db] findMaster $::env(BANK_CLOCK_GATE_MASTER)]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  foreach pin [$leaf getITerms] {
    set copy [$buffer findITerm [[$pin getMTerm] getName]]
    if {[$pin isOutputSignal]} {
      $copy connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on clkbuf_$name, fed from [$feed getName]"
}

# branch buffers, each for up to eight copies along the spine
set branch_size 8
set branches 0
dict for {feed group} $copies {
  set group [lsort -real -index 1 $group]
  set above [driver_of $feed]
  if {$above ne "" && [is_buffer $above]} {
    set master [$above getMaster]
  } else {
    set master [[lindex $group 0 0] getMaster]
  }
  for {set first 0} {$first < [llength $group]} {incr first $branch_size} {
    set members [lrange $group $first [expr {$first + $branch_size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set branch [odb::dbInst_create $block $master clkbuf_bank_branch_$branches]
    set net [odb::dbNet_create $block clknet_bank_branch_$branches]
    $net setSigType CLOCK
    foreach pin [$branch getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $feed
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    foreach member $members {
      foreach pin [[lindex $member 0] getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $net
        }
      }
    }
    $branch setLocation [expr {round($x)}] [expr {round($y)}]
    $branch setPlacementStatus PLACED
    puts "clock: clkbuf_bank_branch_$branches ([$master getName]) for [llength $members] copies, fed from [$feed getName]"
    incr branches
  }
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

detailed_placement
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(CLOCK_TREE_SDC)

# registers on the data ports' paths, found through the logic between them and the ports
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach cell [all_registers -edge_triggered] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  set found [dict create]
  foreach direction {forward backward} {
    set nets {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^(in|out)[0-9]} [$bterm getName]] && [$bterm getNet] ne "NULL"
          && ([$bterm getIoType] eq "INPUT") == ($direction eq "forward")} {
        lappend nets [$bterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[dict exists $registers [$inst getName]]} {
          if {![$iterm isClocked]} {
            dict set found [$inst getName] 1
          }
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach next [$inst getITerms] {
          set onward [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
          if {$onward && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# port registers back within reach of the mean
# Port budgets count from the port registers' mean clock arrival, and each port register must lie
# within 5% of the period of it. The tree's branches end up to 55 ps apart here, so a port
# register more than 20 ps from the mean moves to the register leaf within 40 um whose registers
# arrive closest to the mean. A leaf takes four such registers at most, and only a leaf behind the
# same clock gate, or behind none, serves.
set port_clock_spread 20.0

# net at the head of a net's buffer chain: the clock port's, or a clock gate's output
proc clock_domain {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      return [$net getName]
    }
    set net [input_net $driver]
  }
}

set port_names [port_registers]
set port_pins [lmap name $port_names {get_pins $name/CLK}]
set mean [expr {[tcl::mathop::+ {*}[lmap pin $port_pins {get_property $pin arrival_max_rise}]] / [llength $port_pins]}]
set leaf_arrivals [dict create]
dict for {net driver} $leaf_drivers {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    }
  }
  if {[llength $arrivals]} {
    dict set leaf_arrivals $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
}
set moved 0
set taken [dict create]
foreach name $port_names pin $port_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival - $mean) <= $port_clock_spread} {
    continue
  }
  set iterm [[$block findInst $name] findITerm CLK]
  set domain [clock_domain [$iterm getNet]]
  lassign [center [$iterm getBBox]] x y
  set best ""
  dict for {net leaf_arrival} $leaf_arrivals {
    lassign [center [[dict get $leaf_drivers $net] getBBox]] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > 40 * [$block getDbUnitsPerMicron]
        || ([dict exists $taken $net] && [dict get $taken $net] >= 4)
        || [clock_domain $net] ne $domain} {
      continue
    }
    if {$best eq "" || abs($leaf_arrival - $mean) < abs([dict get $leaf_arrivals $best] - $mean)} {
      set best $net
    }
  }
  if {$best eq "" || abs([dict get $leaf_arrivals $best] - $mean) >= abs($arrival - $mean)} {
    puts [format "clock: port register %s at %+.1f ps from the mean, no nearer leaf" $name [expr {$arrival - $mean}]]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  dict incr taken $best
  incr moved
  puts [format "clock: port register %s at %+.1f ps from the mean, onto %s at %+.1f ps" $name \
    [expr {$arrival - $mean}] [$best getName] [expr {[dict get $leaf_arrivals $best] - $mean}]]
}
puts [format "clock: %d port registers, mean arrival %.1f ps, %d moved" [llength $port_pins] $mean $moved]

# port delays from the tree's mean arrival, then repair at both corners
estimate_parasitics -placement
read_sdc $::env(CLOCK_TREE_SDC)
repair_timing_helper
detailed_placement
source $::env(FLOW_DIR)/scan_enable_tree.tcl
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
