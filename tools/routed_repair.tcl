# Timing repair of the routed slice on extracted parasitics (ORFS POST_DETAIL_ROUTE_TCL): laypnr's
# repair_routed_timing repairs setup, hold and limits, routes and extracts again, and undoes rounds
# that do not gain. The route stage erases the flow's own margins, so the margins come as
# ROUTED_SETUP_MARGIN and ROUTED_HOLD_MARGIN.
#
# The flow's constraints hold test_mode low, and repair then reads no slew on its buffer tree, which
# the sign-off checks in every mode: one wire of it read 323.4 ps at the slow corner against 320.
# The case is lifted for this repair, whose limit repair then keeps the flow's slew margin; test_mode
# has no input delay, so it starts no timed path.
set start [clock seconds]
unset_case_analysis [get_ports test_mode]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN)]
set_case_analysis 0 [get_ports test_mode]
puts "routed repair: [expr {[clock seconds] - $start}] s"
report_worst_slack -max
report_worst_slack -min
report_tns
