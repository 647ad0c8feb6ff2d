add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, the M6 straps are the supply pins
# The M5 straps stand at half the platform's pitch: the rails between them set most of the drop.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The core grid is built first. A bank grid built with it would cut the M5 straps over the banks,
# which join the rails on either side of them. The banks are left unconnected until the second
# pass, which the connectivity check would report.
suppress_message PSM 9098
pdngen
unsuppress_message PSM 9098
pdngen -reset

# banks
# Upright, the banks' M4 supply pins run east-west under the M5 straps, which reach them by vias.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $bank_masters [$master getName]] < 0} {
    lappend bank_masters [$master getName]
  }
}
define_pdn_grid -name banks -macro -cells $bank_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}
