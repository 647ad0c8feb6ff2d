# clock wires at M5's resistance, not the platform's mean
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# banks off the clock net, so that the tree is built for the registers alone
set clock_nets [lmap net [get_nets -of_objects [all_registers -edge_triggered -clock_pins]] {
  get_full_name $net
}]
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in $clock_nets} {
      lappend ::bank_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "clock: [llength $::bank_clock_pins] bank clock pins held off the tree"
