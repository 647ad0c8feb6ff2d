# clock wires at M5's resistance, not the platform's mean
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

source $::env(FLOW_DIR)/clock_gate_clone.tcl

# egress banks off the clock net, so that the tree is built for the registers and the planes
# The planes' clk pins stay on it, and the tree balances each one, with the plane's own insertion
# delay from its timing view, against the top's registers. Each clock pin of a bank comes from a
# clock gate of its own; the gate's clock pin is held off the tree in the bank pin's place, and
# the gate stays with the bank.
set clock_nets [lmap net [get_nets -of_objects [all_registers -edge_triggered -clock_pins]] {
  get_full_name $net
}]
set ::bank_clock_pins {}
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set held ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match $::env(BANK_CLOCK_GATE) [[[$driver getInst] getMaster] getName]]} {
        set gate_clock [[$driver getInst] findITerm CLK]
        if {[$gate_clock getNet] ne "NULL" && [[$gate_clock getNet] getName] in $clock_nets} {
          set held $gate_clock
          incr gates
        }
      }
    }
    if {$held eq "" && [$net getName] in $clock_nets} {
      set held $iterm
    }
    if {$held ne ""} {
      lappend ::bank_clock_pins $held
      $held disconnect
    }
  }
}
puts "clock: [llength $::bank_clock_pins] bank clock pins held off the tree, $gates of them clock gates'"

# nets named like a port that they no longer reach
# Synthesis names the constant-low net after the first output port that it ties, and once the
# port has its own buffer the tie's net keeps that name. Parasitics written under the name then
# land on the port's own net in a netlist reader.
set renamed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [[ord::get_db_block] findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[string map {[ _ ] _} [$bterm getName]]_inner"
    incr renamed
  }
}
puts "nets: $renamed named like ports that they do not reach, renamed"
