# setup repair ahead of the tree
# Logic between a port and its register can be drawn across the spine by the other inputs of a
# gate: out4_ready reached u_egress4's output data through 105 um of wire at placement, 51.7 ps
# short at the slow corner with ideal clocks. Repair sizes and buffers such paths before the tree.
repair_timing_helper -setup
