add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_x [expr {[[$block getCoreArea] xMin] / $dbu}]

# bumps, each under an M9 strap of its own net
set bumps [open $::env(BUMPS)]
gets $bumps
while {[gets $bumps line] >= 0} {
  lassign [split $line ,] net x y pad strap_x
  if {$net eq "VDD"} {
    set vdd_strap $strap_x
  }
}
close $bumps

# rails, the top's own straps, and meshes up to the bumps
set m9_width 5.25
set m9_pitch 12.5
set m9_offset [expr {fmod($vdd_strap - $m9_width / 2 - $core_x, $m9_pitch)}]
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

# egress banks, upright, their M4 pins crossed by the M5 straps
define_pdn_grid -name banks -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}
