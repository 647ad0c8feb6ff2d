foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
source $::env(IR_RC)
# The platform leaves M8 and M9 without resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# instance power in W, already scaled; the table's names carry no escapes
set power [dict create]
set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name watts
  dict set power $name $watts
}
close $table

set missing {}
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
    incr found
  } else {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] instances have no power in $::env(IR_POWER), such as [lrange $missing 0 4]"
}
if {$found < [dict size $power]} {
  error "[expr {[dict size $power] - $found}] instances of $::env(IR_POWER) are not in the layout"
}

# sources: the bumps' feed points on M9, else the block's supply pins on its top layer
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set options [list -source_type FULL]
  if {$::env(IR_BUMPS) ne ""} {
    set bumps [open $::env(IR_BUMPS)]
    set sources [open $::env(IR_OUT)/$net.vsrc w]
    gets $bumps
    while {[gets $bumps line] >= 0} {
      lassign [split $line ,] bump_net x y pad straps
      if {$bump_net eq $net} {
        foreach strap_x $straps {
          foreach dy {-7 -5 -3 -1 1 3 5 7} {
            puts $sources "$strap_x, [expr {$y + $dy}], 1.0, $volts"
          }
        }
      }
    }
    close $sources
    close $bumps
    set options [list -vsrc $::env(IR_OUT)/$net.vsrc]
  }
  analyze_power_grid -net $net {*}$options -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
