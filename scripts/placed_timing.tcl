# setup slack of a placed level in one mode, with placement parasitics
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_def $::env(TIMING_DEF)

set ::sdc_mode $::env(TIMING_MODE)
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
source $::env(TIMING_RC)
estimate_parasitics -placement

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set ends [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts [format "mode %s: wns %.1f ps, tns %.1f ps, %d violating endpoints" $::sdc_mode $wns $tns $ends]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
