source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/share_ties.tcl
