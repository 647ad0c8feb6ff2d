foreach lib $::env(PLAIN_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PLAIN_NETLIST)
link_design $::env(PLAIN_TOP)
read_spef $::env(PLAIN_SPEF)

# every message of the read is a fault: a name that matches nothing, a command that is not SDC
with_output_to_variable messages {read_sdc $::env(PLAIN_SDC)}
set faults [regexp -all -inline -line {^.*(Warning|Error).*$} $messages]
foreach fault $faults {
  puts "FAIL $fault"
}

# worst path to every endpoint, with its start, in ns
set file [open $::env(PLAIN_OUT) w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [$end pin]
    puts $file [join [list slack $side [$end check_role] [$pin is_top_level_port] \
      [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name $pin] \
      [get_full_name [get_property $end startpoint]]] \t]
  }
}
close $file

if {[llength $faults]} {
  exit 1
}
puts "read [file tail $::env(PLAIN_SDC)]: no warning, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
