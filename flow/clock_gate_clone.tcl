# clock gates cloned by load
# A gate drives at most CLOCK_GATE_LOAD registers within CLOCK_GATE_SPAN um (width and height of
# their box added), so that its branch meets the clock slew with no buffer below it and its
# enable is sampled close to its registers. The registers of a gate are halved along their longer
# spread until each share fits, each share gets a copy of the gate on the same enable, test
# enable and clock, and every copy stands at the centre of its share. Gates that drive a macro's
# clock pin are left alone. With the load limit alone, the ten dispatch registers of an ingress
# port kept one gate across 80 um, and the branch below it read 69.5 ps of slew at TT.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
if {$gate_master eq "NULL"} {
  error "clock_gate_clone: no master $::env(CLOCK_GATE_MASTER)"
}
set load_limit $::env(CLOCK_GATE_LOAD)
set span_limit [expr {round($::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# shares of at most limit pins within span, each a list of {iterm x y}
proc split_pins {pins limit span} {
  set count [llength $pins]
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $limit && $x_spread + $y_spread <= $span)} {
    return [list $pins]
  }
  set axis [expr {$x_spread >= $y_spread ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set shares [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {($count * ($shares / 2) + $shares - 1) / $shares}]
  concat [split_pins [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
    [split_pins [lrange $sorted $first end] $limit $span]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set cloned 0
set copies 0
set kept 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set pins {}
  set drives_macro 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
    lappend pins [list $iterm {*}[pin_center $iterm]]
  }
  if {$drives_macro || [llength $pins] == 0} {
    incr kept
    continue
  }

  set shares [split_pins $pins $load_limit $span_limit]
  set index 0
  foreach share $shares {
    if {$index == 0} {
      set copy $gate
      set net $output
      $copy swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      $net setSigType CLOCK
      foreach name {CLK ENA SE} {
        [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach pin $share {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $share {lindex $pin 1}]] / double([llength $share]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $share {lindex $pin 2}]] / double([llength $share]))}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  if {$index > 1} {
    incr cloned
  }
}
puts "clock gates: [llength $gates] in all, $kept at macros kept, $cloned cloned into $copies more, at most $load_limit registers within $::env(CLOCK_GATE_SPAN) um each"
