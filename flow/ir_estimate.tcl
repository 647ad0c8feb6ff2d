foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
source $::env(IR_RC)
# The platform leaves M8 and M9 without resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# memories and blocks at the power that the specification counts for them
set block [ord::get_db_block]
foreach {master milliwatts} $::env(IR_MACRO_POWER) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
    }
  }
}

report_power > $::env(IR_OUT)/power.txt

# sources: the bumps' feed points on M9, else the supply pins of the block
set options {}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $::env(IR_VOLTAGE) : 0.0}]
  if {$::env(IR_BUMPS) ne ""} {
    set bumps [open $::env(IR_BUMPS)]
    set sources [open $::env(IR_OUT)/$net.vsrc w]
    gets $bumps
    while {[gets $bumps line] >= 0} {
      lassign [split $line ,] bump_net x y pad straps
      if {$bump_net eq $net} {
        foreach strap_x $straps {
          foreach dy {-6 0 6} {
            puts $sources "$strap_x, [expr {$y + $dy}], 1.0, $volts"
          }
        }
      }
    }
    close $sources
    close $bumps
    set options [list -vsrc $::env(IR_OUT)/$net.vsrc]
  } else {
    set options [list -source_type FULL]
  }
  analyze_power_grid -net $net {*}$options -voltage_file $::env(IR_OUT)/$net.voltage.csv \
    -error_file $::env(IR_OUT)/$net.errors.txt
}
