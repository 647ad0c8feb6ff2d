add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_x [expr {[[$block getCoreArea] xMin] / $dbu}]

# bumps, each over M9 straps of both nets, and fed to those of its own
set bumps [open $::env(BUMPS)]
gets $bumps
while {[gets $bumps line] >= 0} {
  lassign [split $line ,] net x y pad straps
  if {$net eq "VDD"} {
    set vdd_bump $x
  }
}
close $bumps

# rails, the top's own straps, and meshes up to the bumps
# M8 and M9 straps are 2 um wide, the deck's greatest width for both. VDD and VSS straps alternate
# 3.125 um apart, and each bump stands midway between a VDD and a VSS strap, so that two straps of
# its own net lie under its 16 um pad. pdngen places a strap's centre at the offset.
set m9_width 2.0
set m9_pitch 6.25
set m9_offset [expr {fmod($vdd_bump - $m9_pitch / 4 - $core_x + 100 * $m9_pitch, $m9_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias of the default arrays stand too close for the deck between M6 and M7 and between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# planes, fed on their M6 pins from the M7 straps over them
define_pdn_grid -name planes -macro -cells xbar_plane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid planes -layers {M6 M7} -cut_pitch 0.078

# The core grid is built first. A bank grid built with it would cut the M5 straps over the banks,
# which join the rails on either side of them. The banks are left unconnected until the second
# pass, which the connectivity check would report.
suppress_message PSM 9098
pdngen
unsuppress_message PSM 9098
pdngen -reset

# egress banks
# The banks' M4 supply pins run east-west under the M5 straps, which reach them by vias. With the
# core grid's straps alone, one pair over each bank, the sign-off read 20 to 24 mV at the banks
# against 9 to 10 mV at the cells between the bank rows (3.4% of VDD at worst). As in the plane,
# each bank therefore gets straps of its own, pairs at 2.7 um that stand 1.35 um off the core
# grid's pairs (5.4 um), with vias down to its pins and up to M6.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
set pitch 2.7
set pair_width [expr {2 * 0.12 + 0.072}]
set first [expr {$core_x + 0.3 - 0.06 + $pitch / 2}]
# A pair within 0.3 um of a bank's edge is left out, because beside the signal pins pdngen cuts
# it to a stub.
set margin 0.3
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set x_min [expr {[[$inst getBBox] xMin] / $dbu}]
  set x_max [expr {[[$inst getBBox] xMax] / $dbu}]
  set start [expr {$first + ceil(($x_min + $margin - $first) / $pitch) * $pitch}]
  set pairs [expr {int(floor(($x_max - $margin - $pair_width - $start) / $pitch)) + 1}]
  set name [$inst getName]
  define_pdn_grid -name $name -macro -instances "^[string map {. \\.} $name]\$" -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
    -offset [expr {$start + 0.06 - $x_min}] -number_of_straps $pairs
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}
