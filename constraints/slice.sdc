# mode: signoff names it, the flow file sets flow, a plain read gives func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set ::sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists ::sdc_mode]} {
  set ::sdc_mode func
}
if {$::sdc_mode ni {func shift mbist flow}} {
  error "slice.sdc: unknown mode $::sdc_mode"
}

# register pins by pattern, with ? for the hierarchy divider; a pattern that
# matches nothing stops the read, because an exception with an empty list
# would cover every path
proc slice_pins {args} {
  set pins {}
  foreach pattern $args {
    set found [get_pins -quiet $pattern]
    if {![llength $found]} {
      error "slice.sdc: no pin matches $pattern"
    }
    set pins [concat $pins $found]
  }
  return $pins
}

# clocks
set clk_period [expr {$::sdc_mode eq "shift" ? 10000.0 : 941.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set tck_period 20000.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 28 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the banks have a typical view only, so they take 10%
set banks [get_lib_cells -quiet */fakeregfile_*]
if {![llength $banks]} {
  error "slice.sdc: no fakeregfile Liberty is loaded"
}
set_timing_derate -early -cell_delay 0.90 $banks
set_timing_derate -late -cell_delay 1.10 $banks

# test controls
if {$::sdc_mode eq "shift"} {
  # shift: the tester holds scan enable and test mode high
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$::sdc_mode ne "flow"} {
  # functional clocking: the tester holds scan enable and test mode low
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # the chains carry no function outside shift, so their inputs are held low
  set_case_analysis 0 [get_ports scan_in*]
}

# mbist: the egress engine's registered active flag selects the test side of every egress bank mux
if {$::sdc_mode eq "mbist"} {
  foreach pin [slice_pins u_mbist_egress?active*/Q*] {
    set level [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}]
    # the register holds the flag, so QN carries its complement
    set_case_analysis $level $pin
  }
}

# loads
set_load 5 [get_ports {in*_ready out*_valid out*_sop out*_data*}]
set_load 10 [get_ports {tdo scan_out*}]

# clk ports, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress and egress buses of the lane PCS
set pcs_inputs [get_ports {in*_valid in*_sop in*_data* out*_ready}]
set_input_delay {*}$outside -max 425 $pcs_inputs
set_input_delay {*}$outside -min 0 $pcs_inputs
set pcs_outputs [get_ports {in*_ready out*_valid out*_sop out*_data*}]
set_output_delay {*}$outside -max 425 $pcs_outputs
set_output_delay {*}$outside -min 0 $pcs_outputs

# the scan pins sit beside the TAP pins and take the same 40% of the period outside,
# which leaves 6 ns of the shift clock for the route to the chains in the planes
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# the flow leaves scan enable free, so that shift paths get hold repair
if {$::sdc_mode eq "flow"} {
  set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]

  # test mode only bypasses the reset synchronizer for the tester, and sign-off times
  # that bypass in shift mode; holding it low keeps the flow from buffering the reset
  # tree and the in*_ready gating for a 941 ps path that never runs at speed
  set_case_analysis 0 [get_ports test_mode]

  # scan enable and the scan ports change only with the 10 ns shift clock, which
  # sign-off times in its shift mode; the one-clock flow takes their setup over ten
  # 941 ps cycles so that the enable tree is sized for shift and not for 941 ps
  set shift_inputs [get_ports {scan_en scan_in*}]
  set_multicycle_path -setup 10 -from $shift_inputs
  set_multicycle_path -hold 9 -from $shift_inputs
  set_multicycle_path -setup 10 -to [get_ports scan_out*]
  set_multicycle_path -hold 9 -to [get_ports scan_out*]
}

# a chain's last register drives scan_out, which the tester reads in shift alone
if {$::sdc_mode in {func mbist}} {
  set_false_path -to [get_ports scan_out*]
}

# TAP pins, against the tck pin edge: tdi and tms are taken on the rising edge,
# tdo leaves on the falling edge for the next device's rising edge
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay -clock tck -max $tap_budget [get_ports {tdi tms}]
set_input_delay -clock tck -min 0 [get_ports {tdi tms}]
set_output_delay -clock tck -max $tap_budget [get_ports tdo]
set_output_delay -clock tck -min 0 [get_ports tdo]

# resets and crossings are bounded to one clk period of wire and logic, so every
# synchronizer input and held result settles well inside the two synchronizer
# stages; hold is not checked across them
set crossing_bound 941.0

# rst_n is asserted asynchronously and released through u_reset_sync (bypassed in test mode)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP asynchronously, and tms is held high while it is released
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# MBIST start: a level held in tck, taken into clk by the sequencer's sync_cell
set start_to [slice_pins u_mbist_seq?u_sync_start?stage1*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to $start_to
set_false_path -hold -from [get_clocks tck] -to $start_to

# MBIST running and done: levels in clk, taken into tck by the TAP's sync_cells
set status_to [slice_pins u_tap?u_sync_running?stage1*/D u_tap?u_sync_done?stage1*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $status_to
set_false_path -hold -from [get_clocks clk] -to $status_to

# MBIST results: held in clk while done is high, sampled in tck on the synchronized rise of done
set result_to [slice_pins u_tap?held_*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $result_to
set_false_path -hold -from [get_clocks clk] -to $result_to
