# mode: signoff names it, the flow file sets flow, a plain read gives func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set ::sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists ::sdc_mode]} {
  set ::sdc_mode func
}
if {$::sdc_mode ni {func shift mbist flow}} {
  error "plane.sdc: unknown mode $::sdc_mode"
}

# clk
set clk_period [expr {$::sdc_mode eq "shift" ? 10000.0 : 941.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the banks have a typical view only, so they take 10%
set banks [get_lib_cells -quiet */fakeregfile_*]
if {![llength $banks]} {
  error "plane.sdc: no fakeregfile Liberty is loaded"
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
}

# mbist: the engine's registered active flag selects the test side of every bank mux
if {$::sdc_mode eq "mbist"} {
  set active [get_pins -quiet u_mbist?active*/Q*]
  if {![llength $active]} {
    error "plane.sdc: no output pin of the u_mbist active register"
  }
  foreach pin $active {
    set level [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}]
    # the register holds the flag, so QN carries its complement
    set_case_analysis $level $pin
  }
}

# loads
set_load 5 [get_ports {xout_* xcredit_* mbist_done mbist_fail*}]
set_load 10 [get_ports scan_out*]

# every port leaves 45% of the period inside the plane and 55% to the top, counted
# from the mean clock arrival; the scan ports keep it in every mode, because the
# timing views are written in func and the top's shift mode needs their arcs
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.55 * $clk_period}]

# ingress buses, reset tree and MBIST run from the top
set plane_inputs [get_ports {xin_* rst_n mbist_run scan_in*}]
set_input_delay {*}$outside -max $port_budget $plane_inputs
set_input_delay {*}$outside -min 0 $plane_inputs

# egress buses, credits and MBIST results to the top
set plane_outputs [get_ports {xout_* xcredit_* mbist_done mbist_fail* scan_out*}]
set_output_delay {*}$outside -max $port_budget $plane_outputs
set_output_delay {*}$outside -min 0 $plane_outputs

# the flow leaves scan enable free, so that shift paths get hold repair
if {$::sdc_mode eq "flow"} {
  set_input_delay {*}$outside -max $port_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]

  # scan enable and the scan ports change only with the 10 ns shift clock, which
  # sign-off times in its shift mode; the one-clock flow takes their setup over ten
  # 941 ps cycles so that the enable tree is sized for shift and not for 941 ps
  set shift_inputs [get_ports {scan_en scan_in*}]
  set_multicycle_path -setup 10 -from $shift_inputs
  set_multicycle_path -hold 9 -from $shift_inputs
  set_multicycle_path -setup 10 -to [get_ports scan_out*]
  set_multicycle_path -hold 9 -to [get_ports scan_out*]
}
