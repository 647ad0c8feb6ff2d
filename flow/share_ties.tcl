# constant pins of macros: a tie cell of each macro's own, kept as it is
# Repair would give each of a bank's 64 mask pins a tie cell of its own, 2,048 cells in the way of
# the input registers along the banks' pin edges, for pins that one short wire joins.
set block [ord::get_db_block]
set made 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set ties [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![dict exists $ties [$master getName]]} {
      set name "[$inst getName]_[string tolower [string range [$master getName] 0 4]]"
      set tie [odb::dbInst_create $block $master $name]
      # the net takes a name of its own: a netlist reader refuses a wire named like a cell
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
      dict set ties [$master getName] $tie_net
      incr made
    }
    $iterm disconnect
    $iterm connect [dict get $ties [$master getName]]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  dict for {master tie_net} $ties {
    $tie_net setDoNotTouch 1
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
puts "ties: $made tie cells for the constant pins of macros"
