# Run with CHECK_LEVEL (plane or slice), CHECK_DESIGN (an .odb, or a .def with CHECK_LEFS),
# CHECK_CONFIG (the level's flow settings) and, on a global placement, CHECK_GLOBAL.

set level $::env(CHECK_LEVEL)
if {[file extension $::env(CHECK_DESIGN)] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DESIGN)
} else {
  read_db $::env(CHECK_DESIGN)
}
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# flow settings, as written in the level's configuration
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# side of its outline that a macro's signal pins lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_center [$iterm getBBox]] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distance [dict create \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -real $distance] 0]
}

# edge of the die that a port's pin lies on
proc port_side {bterm} {
  set die [$::block getDieArea]
  set side none
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      }
    }
  }
  return $side
}

proc port_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# instances that count in the utilization: cells, taps and macros, no fill or decap
proc counted_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}

proc core_area {} {
  set core [$::block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  if {[dict exists $::settings NOTCH]} {
    lassign [dict get $::settings NOTCH] x y x1 y1
    set margin [expr {[$core xMin] / $::dbu}]
    set area [expr {$area - ($x1 - $x + $margin) * ($y1 - $y + $margin) * $::dbu * $::dbu}]
  }
  return $area
}

# loads of a net, followed through buffers, hold buffers and inverters that the flow may add
proc follow_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend loads {*}[follow_loads [$out getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"}]
}

# the flops of one chain, from its input port to its output port
proc trace_chain {first last} {
  set flops {}
  set net [[$::block findBTerm $first] getNet]
  for {set step 0} {$step < 100000} {incr step} {
    set next {}
    set done 0
    foreach load [follow_loads $net] {
      if {[string match *dbBTerm $load]} {
        if {[$load getName] eq $last} {
          set done 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$done} {
      return $flops
    }
    if {[llength $next] != 1} {
      error "[llength $next] scan inputs follow [llength $flops] flops"
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  error "no end"
}

proc check_chains {first_bit last_bit} {
  set sizes {}
  set chained [dict create]
  set bad_end {}
  set excluded {}
  for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
    if {[catch {trace_chain "scan_in\[$bit\]" "scan_out\[$bit\]"} flops]} {
      result "scan chain $bit" 0 $flops
      continue
    }
    lappend sizes [llength $flops]
    foreach flop $flops {
      dict set chained [$flop getName] 1
      if {[matches_any [$flop getName] [dict get $::settings SCAN_EXCLUDE]]} {
        lappend excluded [$flop getName]
      }
    }
    if {[matches_any [[lindex $flops end] getName] [dict get $::settings SCAN_NO_CHAIN_END]]} {
      lappend bad_end "chain $bit ends on [[lindex $flops end] getName]"
    }
  }
  set count [expr {$last_bit - $first_bit + 1}]
  result "scan chain count" [expr {[llength $sizes] == $count}] "[llength $sizes] of $count chains traced"
  if {[llength $sizes] == 0} {
    return
  }
  set longest [tcl::mathfunc::max {*}$sizes]
  set shortest [tcl::mathfunc::min {*}$sizes]
  result "scan chain length" [expr {$longest < [dict get $::settings SCAN_MAX_CHAIN]}] \
    "longest $longest, limit [dict get $::settings SCAN_MAX_CHAIN]"
  result "scan chain balance" [expr {$longest - $shortest <= 1}] "$shortest to $longest flops"
  result "scan chain ends" [expr {[llength $bad_end] == 0}] \
    [expr {[llength $bad_end] ? [join $bad_end {; }] : "no chain ends on a synchronizer's first stage"}]
  result "scan exclusions" [expr {[llength $excluded] == 0}] \
    [expr {[llength $excluded] ? "[llength $excluded] excluded flops in chains" : "no excluded flop in a chain"}]

  # every flop that can be scanned is in a chain, every scan enable comes from the port
  set loose {}
  set scan_count 0
  foreach inst [$::block getInsts] {
    if {[is_scan_flop $inst] && ![matches_any [$inst getName] [dict get $::settings SCAN_EXCLUDE]]} {
      incr scan_count
      if {![dict exists $chained [$inst getName]]} {
        lappend loose [$inst getName]
      }
    }
  }
  result "scan coverage" [expr {[llength $loose] == 0}] \
    "[expr {$scan_count - [llength $loose]}] of $scan_count scan flops in chains"
  set plain {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && ![is_scan_flop $inst] \
        && ![matches_any [$inst getName] [dict get $::settings SCAN_EXCLUDE]]} {
      lappend plain [$inst getName]
    }
  }
  result "scan flops" [expr {[llength $plain] == 0}] \
    [expr {[llength $plain] ? "[llength $plain] flops without scan: [lrange $plain 0 2]" : "every flop outside the exclusions has scan"}]
  set enabled 0
  foreach load [follow_loads [[$::block findBTerm scan_en] getNet]] {
    if {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "SE"} {
      incr enabled
    }
  }
  result "scan enable" [expr {$enabled >= $scan_count}] "$enabled scan enable pins reached from scan_en"
  set widest 0
  foreach net [$::block getNets] {
    if {[string match scan_en_* [$net getName]]} {
      set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    }
  }
  result "scan enable tree" [expr {$widest > 0 && $widest <= 2 * [dict get $::settings SCAN_EN_FANOUT]}] \
    "largest fan-out of a tree buffer $widest"
}

# routing layers, as set and as built
proc check_layers {top_signal top_supply} {
  set max [dict get $::settings MAX_ROUTING_LAYER]
  set supply [dict get $::settings TOP_SUPPLY_LAYER]
  result "routing layers" [expr {$max eq $top_signal}] "signals up to $max, the rule is $top_signal"
  result "supply layer" [expr {$supply eq $top_supply}] "supply up to $supply, the rule is $top_supply"
  set high_signal {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach layer [port_layers $bterm] {
      if {[layer_number $layer] > [layer_number $top_signal]} {
        lappend high_signal "[$bterm getName] on $layer"
      }
    }
  }
  result "signal pins" [expr {[llength $high_signal] == 0}] \
    [expr {[llength $high_signal] ? [lrange $high_signal 0 4] : "none above $top_signal"}]
  set high_supply {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [layer_number [[$box getTechLayer] getName]] > [layer_number $top_supply]} {
          lappend high_supply [[$box getTechLayer] getName]
        }
      }
    }
  }
  result "supply wires" [expr {[llength $high_supply] == 0}] \
    [expr {[llength $high_supply] ? "wires on [lsort -unique $high_supply]" : "none above $top_supply"}]
}

proc check_utilization {target tolerance} {
  set used [counted_area]
  set core [expr {[core_area] / $::dbu / $::dbu}]
  set percent [expr {100.0 * $used / $core}]
  result "utilization" [expr {abs($percent - $target) <= $tolerance}] \
    [format "%.1f%% of %.0f um2, the rule is %s%% within %s points" $percent $core $target $tolerance]
}

# macros lie in the core, on no other, fixed
proc check_macros {macros} {
  set core [$::block getCoreArea]
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
        || [$box yMax] > [$core yMax]} {
      lappend bad "[$inst getName] leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "[$inst getName] is [$inst getPlacementStatus]"
    }
    foreach other $macros {
      set o [$other getBBox]
      if {[$inst getName] < [$other getName] && [$o xMin] < [$box xMax] && [$box xMin] < [$o xMax] \
          && [$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]} {
        lappend bad "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  result "macro placement" [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "[llength $macros] macros fixed in the core, none overlapping"}]
}

# no cell within a macro's keep-out, once the cells are legal
proc check_keepout {macros halo_x halo_y} {
  if {[info exists ::env(CHECK_GLOBAL)]} {
    puts "SKIP macro keep-out: cells are not legal after global placement"
    return
  }
  set bad {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set m [$macro getBBox]
      if {[$box xMin] < [$m xMax] + $halo_x && [$m xMin] - $halo_x < [$box xMax] \
          && [$box yMin] < [$m yMax] + $halo_y && [$m yMin] - $halo_y < [$box yMax]} {
        lappend bad "[$inst getName] by [$macro getName]"
      }
    }
  }
  result "macro keep-out" [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] cells, [lrange $bad 0 2]" : "no cell within [um $halo_x] x [um $halo_y] um of a macro"}]
}

proc check_plane {} {
  check_layers M6 M6
  check_utilization 54 4

  set banks {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks $inst
    }
  }
  check_macros $banks
  check_keepout $banks [expr {round([dict get $::settings MACRO_ROWS_HALO_X] * $::dbu)}] \
    [expr {round([dict get $::settings MACRO_ROWS_HALO_Y] * $::dbu)}]

  # one row of upright facing pairs, each pair's pins toward its channel, the pairs back to back
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  set channel [expr {round([dict get $::settings BANK_CHANNEL] * $::dbu)}]
  set bad {}
  set rows [lsort -unique [lmap bank $row {[$bank getBBox] yMin}]]
  if {[llength $rows] != 1} {
    lappend bad "[llength $rows] rows of banks"
  }
  for {set i 0} {$i < [llength $row]} {incr i} {
    set bank [lindex $row $i]
    set side [expr {$i % 2 ? "west" : "east"}]
    if {[pin_side $bank] ne $side} {
      lappend bad "[$bank getName] ([$bank getOrient]) faces [pin_side $bank]"
    }
    if {$i > 0} {
      set gap [expr {[[$bank getBBox] xMin] - [[[lindex $row $i-1] getBBox] xMax]}]
      set want [expr {$i % 2 ? $channel : 0}]
      if {$gap != $want} {
        lappend bad "[um $gap] um between [[lindex $row $i-1] getName] and [$bank getName], not [um $want]"
      }
    }
  }
  result "bank array" [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "one row of [expr {[llength $banks] / 2}] facing pairs with [um $channel] um channels, back to back"}]

  # every signal pin on the pin edge
  set bad {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[port_side $bterm] ne "north" || [port_layers $bterm] ne [dict get $::settings PIN_LAYER]} {
      lappend bad "[$bterm getName] [port_side $bterm] [port_layers $bterm]"
    }
  }
  result "pin edge" [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] pins elsewhere: [lrange $bad 0 4]" : "every signal pin on the north edge, [dict get $::settings PIN_LAYER]"}]

  check_chains {*}[dict get $::settings SCAN_PORT_BITS]
}

proc check_slice {} {
  check_layers M7 M9
  lassign [dict get $::settings NOTCH] notch_x notch_y notch_x1 notch_y1
  foreach name {notch_x notch_y notch_x1 notch_y1} {
    set $name [expr {round([set $name] * $::dbu)}]
  }
  set die [$::block getDieArea]

  # outline: an L with the notch at the north-east corner, a third wide and half high
  set width [$die dx]
  set height [$die dy]
  set ok [expr {$notch_x1 == [$die xMax] && $notch_y1 == [$die yMax] \
    && abs(3 * ($notch_x1 - $notch_x) - $width) <= 3 && abs(2 * ($notch_y1 - $notch_y) - $height) <= 2}]
  result "notch" $ok "[um [expr {$notch_x1 - $notch_x}]] x [um [expr {$notch_y1 - $notch_y}]] um of [um $width] x [um $height] um"

  # keep-out: nothing placed in the notch, and the rows keep out of it too
  set inside {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend inside [$inst getName]
    }
  }
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend inside [$row getName]
    }
  }
  result "notch keep-out" [expr {[llength $inside] == 0}] \
    [expr {[llength $inside] ? "[llength $inside] in the notch: [lrange $inside 0 2]" : "no row or instance in the notch"}]

  # planes: 0 and 1 north of the spine and mirrored, all pin edges facing the spine
  set planes {}
  set banks {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {[[$inst getMaster] getName] eq "xbar_plane"} {
        lappend planes $inst
      } else {
        lappend banks $inst
      }
    }
  }
  check_macros [concat $planes $banks]
  set bad {}
  set spine_low 0
  set spine_high [$die yMax]
  foreach plane $planes {
    regexp {([0-9]+)$} [$plane getName] -> number
    set box [$plane getBBox]
    if {$number < 2} {
      set want_orient MX
      set want_side south
      set spine_high [expr {min($spine_high, [$box yMin])}]
    } else {
      set want_orient R0
      set want_side north
      set spine_low [expr {max($spine_low, [$box yMax])}]
    }
    if {[$plane getOrient] ne $want_orient || [pin_side $plane] ne $want_side} {
      lappend bad "[$plane getName] is [$plane getOrient] facing [pin_side $plane]"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y - 1} {
      lappend bad "[$plane getName] under the notch"
    }
  }
  result "plane orientation" [expr {[llength $planes] == 4 && [llength $bad] == 0}] \
    [expr {[llength $bad] ? [join $bad {; }] : "[llength $planes] planes, the northern pair mirrored, pins facing the spine"}]

  # channels between planes at most 12 um
  set bad {}
  foreach a $planes {
    foreach b $planes {
      set p [$a getBBox]
      set q [$b getBBox]
      if {[$a getName] >= [$b getName]} {
        continue
      }
      if {[$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        set gap [expr {max([$q xMin] - [$p xMax], [$p xMin] - [$q xMax])}]
        if {$gap > 12 * $::dbu} {
          lappend bad "[um $gap] um between [$a getName] and [$b getName]"
        } else {
          lappend gaps [um $gap]
        }
      }
    }
  }
  result "plane channels" [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join $bad {; }] : "channels of [lsort -unique $gaps] um, the limit is 12"}]

  # egress banks in the spine, in rows beside their plane
  set bad {}
  foreach bank $banks {
    set box [$bank getBBox]
    if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
      lappend bad "[$bank getName] outside the spine"
    }
  }
  result "egress banks" [expr {[llength $banks] == 32 && [llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 3] {; }] : "[llength $banks] banks in the spine between [um $spine_low] and [um $spine_high] um"}]

  # ports: ingress on the notch's west-facing edge, egress on its south-facing edge, lane 0 at the
  # inner corner; test pins on the south edge; clock and reset at the inner corner
  # a pin may stand up to 0.1 um inside the notch's edge, clear of the routing keep-out there
  set edge_gap [expr {round(0.1 * $::dbu)}]
  set bad {}
  foreach {prefix edge} {in west out south} {
    set previous -1
    for {set lane 0} {[$::block findBTerm "${prefix}${lane}_valid"] ne "NULL"} {incr lane} {
      set positions {}
      foreach bterm [$::block getBTerms] {
        if {![string match "${prefix}${lane}_*" [$bterm getName]]} {
          continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {$edge eq "west"} {
          if {[$box xMax] > $notch_x || [$box xMax] < $notch_x - $edge_gap || [$box yMin] < $notch_y} {
            lappend bad "[$bterm getName] off the notch's west-facing edge"
          }
          lappend positions [expr {[$box yMin] - $notch_y}]
        } else {
          if {[$box yMax] > $notch_y || [$box yMax] < $notch_y - $edge_gap || [$box xMin] < $notch_x} {
            lappend bad "[$bterm getName] off the notch's south-facing edge"
          }
          lappend positions [expr {[$box xMin] - $notch_x}]
        }
      }
      set nearest [tcl::mathfunc::min {*}$positions]
      if {$nearest < $previous} {
        lappend bad "lane $lane of $prefix before lane [expr {$lane - 1}]"
      }
      set previous [tcl::mathfunc::max {*}$positions]
    }
  }
  foreach name {tck tms tdi trst_n tdo scan_en test_mode} {
    if {[port_side [$::block findBTerm $name]] ne "south"} {
      lappend bad "$name not on the south edge"
    }
  }
  foreach bterm [$::block getBTerms] {
    if {[string match scan_* [$bterm getName]] && [port_side $bterm] ne "south"} {
      lappend bad "[$bterm getName] not on the south edge"
    }
  }
  foreach name {clk rst_n} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    set distance [expr {abs([$box xMin] - $notch_x) + abs([$box yMin] - $notch_y)}]
    if {$distance > 5 * $::dbu} {
      lappend bad "$name [um $distance] um from the inner corner"
    }
  }
  result "pin sides" [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] faults: [join [lrange $bad 0 3] {; }]" : "ingress and egress on the notch in lane order, test pins south, clock and reset at the inner corner"}]

  # rst_n meets one held buffer of its own beside its pin, which drives the reset loads
  proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set port [$::block findBTerm rst_n]
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    set ok 0
    set detail "rst_n meets [llength $loads] pins: [join [lmap iterm [lrange $loads 0 3] {pin_name $iterm}] {, }]"
  } else {
    lassign [box_center [[lindex [$port getBPins] 0] getBBox]] pin_x pin_y
    lassign [box_center [$buffer getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set driven {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven [$iterm getNet]
      }
    }
    set direct [lmap iterm [$driven getITerms] {expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]}}]
    set behind [lmap iterm [follow_loads $driven] {pin_name $iterm}]
    set held [expr {[$buffer isDoNotTouch] ? "held" : "not held"}]
    set ok [expr {[$buffer isDoNotTouch] && $distance <= 5 * $::dbu && [llength $behind] > 0}]
    set detail [format "rst_n meets only %s (%s, %s), %s um from its pin, which drives %s and so reaches %s" \
      [$buffer getName] [[$buffer getMaster] getName] $held [um $distance] [join $direct {, }] [join $behind {, }]]
  }
  result "reset port buffer" $ok $detail

  check_chains {*}[dict get $::settings SCAN_PORT_BITS]

  # the planes' own chains come through the slice's ports
  set bad {}
  foreach plane $planes {
    regexp {([0-9]+)$} [$plane getName] -> number
    for {set bit 0} {$bit < 8} {incr bit} {
      set port "scan_in\[[expr {8 * $number + $bit}]\]"
      set reached 0
      foreach load [follow_loads [[$::block findBTerm $port] getNet]] {
        if {[string match *dbITerm $load] && [$load getInst] eq $plane \
            && [[$load getMTerm] getName] eq "scan_in\[$bit\]"} {
          set reached 1
        }
      }
      if {!$reached} {
        lappend bad "$port does not reach [$plane getName]"
      }
    }
  }
  result "plane chains" [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 3] {; }] : "scan_in\[31:0\] reach the planes' chains"}]

  # supply: M8 and M9 carry nothing but the grid
  set signal {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      lappend signal [$net getName]
    }
  }
  result "power layers" [expr {[llength $signal] == 0}] \
    [expr {[llength $signal] ? "special wires on signal nets: [lrange $signal 0 3]" : "M8 and M9 hold supply wires only"}]
}

check_$level
puts "$failures failed"
if {$failures > 0} {
  exit 1
}
