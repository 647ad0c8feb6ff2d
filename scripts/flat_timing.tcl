foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics of the top, then of each block copy below its instance
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $::env(FLAT_BLOCK_SPEF) {
  read_spef -path $instance $spef
}

# every loaded net must carry parasitics; an input that reaches nothing has none to carry
proc loaded {driver} {
  set port [get_ports -quiet $driver]
  set net [expr {[llength $port] ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects [get_pins $driver]]}]
  if {$net eq ""} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net]]
  if {![llength $port]} {
    incr loads -1
  }
  return [expr {$loads > 0}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
  if {[llength $unannotated] >= 100} {
    break
  }
  if {[regexp {^Found \d+ } $line]} {
    set listing 1
  } elseif {$listing && [string trim $line] ne "" && [loaded [string trim $line]]} {
    lappend unannotated [string trim $line]
  }
}

# the plain SDC of the mode and corner, with numbers for the port delays
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc violators {delay} {
  llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set line [format "%-6s %-5s setup %8.1f ps, tns %9.1f ps, %5d endpoints; hold %8.1f ps, tns %9.1f ps, %5d endpoints" \
  $::env(FLAT_MODE) $::env(FLAT_CORNER) $setup [sta::total_negative_slack -max] [violators max] \
  $hold [sta::total_negative_slack -min] [violators min]]
set faults {}
if {[llength $unannotated]} {
  set count [expr {[llength $unannotated] < 100 ? [llength $unannotated] : "100 or more"}]
  lappend faults "$count loaded drivers without parasitics, such as [lrange $unannotated 0 2]"
}
if {$setup < 0 || $hold < 0} {
  lappend faults "negative slack"
}
puts "[expr {[llength $faults] ? "FAIL" : "pass"}] $line[expr {[llength $faults] ? " ([join $faults {, }])" : ""}]"

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
if {[llength $faults]} {
  exit 1
}
