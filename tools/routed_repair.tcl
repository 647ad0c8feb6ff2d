# Timing repair of the routed slice on extracted parasitics (ORFS POST_DETAIL_ROUTE_TCL): laypnr's
# repair_routed_timing repairs setup, hold and limits, routes and extracts again, and undoes rounds
# that do not gain. The route stage erases the flow's own margins, so the hold margin comes as
# ROUTED_HOLD_MARGIN.
set start [clock seconds]
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
puts "routed repair: [expr {[clock seconds] - $start}] s"
report_worst_slack -max
report_worst_slack -min
report_tns
