foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CLOCK_TOP)
read_spef $::env(CLOCK_SPEF)

set ::env(SIGNOFF_MODE) $::env(CLOCK_MODE)
set ::sdc_mode $::env(CLOCK_MODE)
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# internal latency of a hardened block: the rise tables of its min and max clock tree arcs, by input
# transition, from its timing view
proc clock_tree_arcs {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
    error "$lib_file gives no time unit"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set arcs [dict create]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"}]
    set found [regexp -all -inline $pattern $text]
    if {[llength $found] != 3} {
      error "$lib_file has [expr {[llength $found] / 3}] ${kind}_clock_tree_path arcs, not one"
    }
    lassign $found -> template values
    set values [lmap value [split $values ,] {expr {$value * $scale}}]
    set slews {0}
    if {$template ne "scalar"} {
      set pattern [string map [list NAME $template] \
        {lu_table_template\s*\(\s*NAME\s*\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\s*\(\s*"([^"]+)"}]
      if {![regexp $pattern $text -> index]} {
        error "$lib_file: template $template is not indexed by input transition alone"
      }
      set slews [lmap slew [split $index ,] {expr {$slew * $scale}}]
    }
    dict set arcs $kind [list $slews $values]
  }
  return $arcs
}

# linear in the transition, and beyond the table's ends too
proc table_value {table slew} {
  lassign $table slews values
  if {[llength $slews] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews $i+1]} {incr i} {}
  lassign [lrange $slews $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set block_latency [dict create]
foreach {master lib_file} $::env(CLOCK_BLOCKS) {
  dict set block_latency $master [clock_tree_arcs $lib_file]
}

# sinks: the registers of each clock, memory banks and hardened blocks, each by its clock pins
# Registers on a clock's falling edge form a group of their own, timed from that edge.
set groups [dict create]
set edge_time [dict create]
foreach clock [all_clocks] {
  set group "registers [get_name $clock]"
  dict set groups $group {}
  dict set edge_time $group 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $block_latency $cell] && ![string match $::env(CLOCK_BANKS) $cell]} {
      dict lappend groups $group $pin
    }
  }
  set falling {}
  foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $block_latency $cell] && ![string match $::env(CLOCK_BANKS) $cell]} {
      lappend falling $pin
    }
  }
  if {[llength $falling]} {
    dict set groups "$group fall" $falling
    # the waveform comes in seconds, the period in the constraints' unit
    set scale [expr {[get_property $clock period] / [$clock period]}]
    dict set edge_time "$group fall" [expr {[lindex [$clock waveform] 1] * $scale}]
  }
}
set clocked [dict create]
dict for {group pins} $groups {
  foreach pin $pins {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![dict exists $block_latency $cell] && ![string match $::env(CLOCK_BANKS) $cell] \
      && ![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
dict set groups banks {}
dict set groups blocks {}
foreach inst [get_cells -quiet -filter "ref_name =~ $::env(CLOCK_BANKS)"] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      dict lappend groups banks $pin
    }
  }
}
foreach master [dict keys $block_latency] {
  foreach inst [get_cells -quiet -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock]} {
        dict lappend groups blocks $pin
      }
    }
  }
}

set faults {}
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] registers have no clock, such as [lrange $unclocked 0 2]"
}

# A clock port that reaches a sink on its own net has no tree in front of that sink. A port's net
# carries the port's name in a netlist.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if {$net eq ""} {
      lappend faults "no net at clock source [get_full_name $source]"
      continue
    }
    set direct 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
        incr direct
      }
    }
    if {$direct} {
      lappend faults "[get_full_name $source] drives $direct clock pins without a tree"
    }
  }
}

puts [format "%-10s %-6s %-15s %6s %10s %10s %10s %9s" level corner sinks count "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
dict for {group pins} $groups {
  if {![llength $pins]} {
    if {$group ne "blocks" || [dict size $block_latency]} {
      lappend faults "no $group found"
    }
    continue
  }
  set times {}
  set unclocked {}
  foreach pin $pins {
    # the late rise, with the constraints' derates and the clock port's driving cell
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[dict exists $edge_time $group] && [dict get $edge_time $group] > 0} {
      # the falling edge reaches the pin as a fall, or behind an inverter as a rise
      set fall [get_property $pin arrival_max_fall]
      if {$fall ne "" && [string is double $fall]} {
        set arrival [expr {max($arrival, $fall)}]
      }
      set arrival [expr {$arrival - [dict get $edge_time $group]}]
    }
    if {$group eq "blocks"} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set internal [table_value [dict get $block_latency $master max] [get_property $pin slew_max_rise]]
      set arrival [expr {$arrival + $internal}]
      puts [format "%s internal latency %.1f ps at %.1f ps transition" [get_full_name $pin] $internal \
        [get_property $pin slew_max_rise]]
    }
    lappend times $arrival
  }
  if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] $group pins have no clock arrival, such as [lrange $unclocked 0 2]"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-10s %-6s %-15s %6d %10.1f %10.1f %10.1f %9.1f" $::env(CLOCK_LEVEL) $::env(CLOCK_CORNER) \
    $group [llength $times] $low $mean $high [expr {$high - $low}]]
}

# worst skew between launch and capture of a timed path
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  exit 1
}
