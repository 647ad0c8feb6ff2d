suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# the constraints of one mode as sign-off reads them on the routed layout
set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# An arrival asked for inside the SDC leaves each net's reduced model behind a later set_load, so the
# parasitics are read again before the arrivals are taken, as sign-off does.
read_spef $::env(HANDOFF_SPEF)

set output $::env(HANDOFF_OUT)
write_sdc -no_timestamp -digits 3 $output.raw
set file [open $output.raw]
set raw [split [read $file] \n]
close $file
file delete $output.raw

# A port delay against a reference pin counts from that pin's clock arrival on its own side: the late
# one for -max, the early one for -min, at inputs and outputs alike.
set arrivals [dict create]
proc arrival {pin side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  if {![string is double -strict $value]} {
    error "handoff_sdc: no clock arrival at $pin"
  }
  dict set ::arrivals $pin $side $value
  return $value
}

proc plain_delay {command value clock side pin ports} {
  if {$command eq "set_input_delay"} {
    set number [expr {$value + [arrival $pin $side]}]
  } else {
    set number [expr {$value - [arrival $pin $side]}]
  }
  return [format {%s %.3f -clock [get_clocks {%s}] -%s [get_ports {%s}]} $command $number $clock $side $ports]
}

# bus ports by their width, so that a whole bus can be named by one pattern
set widths [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr widths $bus
  }
}

proc port_patterns {names} {
  set buses [dict create]
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    } else {
      dict set buses $name {}
    }
  }
  set patterns {}
  dict for {bus bits} $buses {
    if {![llength $bits]} {
      lappend patterns $bus
    } elseif {[llength $bits] == [dict get $::widths $bus]} {
      lappend patterns "$bus\[*\]"
    } else {
      lappend patterns {*}$bits
    }
  }
  return $patterns
}

# a list of single objects of one kind becomes one object query
proc merge_lists {line} {
  set object {\[get_(ports|pins|clocks) \{[^\}]*\}\]}
  while {[regexp -indices "\\\[list ((?:$object\\s*)+)\\\]" $line whole]} {
    set kinds {}
    set names {}
    foreach {- kind name} [regexp -all -inline {\[get_(ports|pins|clocks) \{([^\}]*)\}\]} [string range $line {*}$whole]] {
      lappend kinds $kind
      lappend names $name
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] != 1} {
      break
    }
    if {$kinds eq "ports"} {
      set names [port_patterns $names]
    }
    set line [string replace $line {*}$whole "\[get_$kinds {[join $names]}\]"]
  }
  return $line
}

# one line for each command
set commands {}
set command ""
foreach line $raw {
  if {[regexp {^(.*)\\$} $line -> head]} {
    append command "[string trim $head] "
    continue
  }
  lappend commands [merge_lists "$command[string trim $line]"]
  set command ""
}

# A bound with -ignore_clock_latency counts a port's delay without the reference pin's arrival, which
# the plain delays hold as a number. A bound from input ports to everything is therefore given again,
# shorter by the late arrival, to the outputs with such delays; other shapes are refused.
proc latency_bound {line} {
  if {![regexp {^set_(max|min)_delay .*-ignore_clock_latency} $line]} {
    return {}
  }
  if {[regexp {^set_max_delay -ignore_clock_latency -from \[get_ports \{([^\}]*)\}\] (\S+)$} $line -> from bound]} {
    foreach port $from {
      if {$port in $::reference_inputs} {
        error "handoff_sdc: $port has a delay against the reference pin under: $line"
      }
    }
    if {![llength $::reference_outputs]} {
      return {}
    }
    set late [dict get $::arrivals [lindex $::references 0] max]
    set outputs [join [port_patterns $::reference_outputs]]
    return [list \
      "# the bound above to the outputs, less the late clock arrival that their delays hold" \
      [format {set_max_delay -ignore_clock_latency -from [get_ports {%s}] -to [get_ports {%s}] %.3f} \
        $from $outputs [expr {$bound - $late}]]]
  }
  if {[regexp {^set_min_delay} $line] || [regexp {(-from|-to|-through) \[get_(ports|clocks)} $line] \
      && ![regexp {^set_max_delay -ignore_clock_latency -from \[get_clocks \{\S+\}\] -to \[get_pins} $line]} {
    error "handoff_sdc: cannot make a plain bound of: $line"
  }
  return {}
}

# commands that differ only in their ports or pins become one command on all of them
set grouped {set_load set_driving_cell set_input_delay set_output_delay set_case_analysis set_input_transition}
set lines {}
set groups [dict create]
set references {}
set reference_inputs {}
set reference_outputs {}
foreach line $commands {
  if {$line eq "" || [string match #* $line] || [string match current_design* $line]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
         $line -> command value clock side pin ports]} {
    set line [plain_delay $command $value $clock $side $pin $ports]
    lappend references $pin
    if {$command eq "set_input_delay"} {
      lappend reference_inputs $ports
    } elseif {$side eq "max"} {
      lappend reference_outputs $ports
    }
  } elseif {[string match *-reference_pin* $line]} {
    error "handoff_sdc: cannot make a plain delay of: $line"
  }
  if {[lindex [split $line] 0] in $grouped && [regexp {^(.*) \[get_(ports|pins) \{(\S+)\}\]$} $line -> head kind name]} {
    set key [list $head $kind]
    if {![dict exists $groups $key]} {
      lappend lines [list group $key]
    }
    dict lappend groups $key $name
  } else {
    lappend lines [list line $line]
    foreach extra [latency_bound $line] {
      lappend lines [list line $extra]
    }
  }
}

set references [lsort -unique $references]
if {[llength $references] > 1} {
  error "handoff_sdc: port delays against [llength $references] reference pins, $references"
}

set file [open $output.part w]
puts $file "# generated by scripts/handoff_sdc.tcl from [join $::env(HANDOFF_SDC_NAMES) { and }], mode $mode, corner $::env(HANDOFF_CORNER)"
puts $file "# times in ps and loads in fF, as in the kit's Liberty"
if {[llength $references]} {
  set pin [lindex $references 0]
  puts $file [format "# port delays count from the clock at %s, the register nearest the mean arrival: %.3f ps early, %.3f ps late" \
    $pin [dict get $arrivals $pin min] [dict get $arrivals $pin max]]
}
foreach entry $lines {
  lassign $entry kind value
  if {$kind eq "line"} {
    puts $file $value
    continue
  }
  lassign $value head object
  set names [dict get $groups $value]
  if {$object eq "ports"} {
    set names [port_patterns $names]
  }
  puts $file "$head \[get_$object {[join $names]}\]"
}
close $file
file rename -force $output.part $output
puts "handoff_sdc: wrote $output"
