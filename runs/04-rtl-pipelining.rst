Pipelining the slice's long paths
=================================

The placed slice was read in functional mode (scan enable, test mode and scan
inputs held at 0) with placement parasitics.

================ ========== ========== ===========
round            WNS (ps)   TNS (ps)   violations
================ ========== ========== ===========
before           -351.7     -106,894   1,290
1                -419.8     -103,142   1,874
2                -403.1     -143,732   2,144
3                -447.2     -57,626    878
4 (02abddc)      -338.1     -59,449    934
================ ========== ========== ===========

The floorplan changed between rounds, so the rounds compare only roughly.

============================================ ============ ============
path                                         before (ps)  after (ps)
============================================ ============ ============
out6_ready to u_egress6 output data          -283 (syn)   +105.1
u_ingress0 dispatch to u_plane0/xin_data     -351.7       -338.1
u_mbist_seq.bist_run to u_plane0/mbist_run   -327.5       +596.1
u_plane2 credit to ingress xp_return_q       -213.2       met
u_ebank_p0_o7 to u_egress7 output data       -159.9       -79.0
rst_n tree to ingress bus_valid_q            -190.5       met
egress cur_valid to cur_resp                 -386.8       met
configuration pick_beat0                     -308.3       met
============================================ ============ ============

The transport registers u_xport<i> split the hub-to-plane route, but placement
put them beside the dispatch registers in the hub, so the long route still
follows them. The ingress buffer rows also sit far from the in<i> pins (-170 ps,
680 endpoints, wire only). Both are placement problems, taken up in the
floorplan. Latency rose from 38 to 40 cycles of 42. All twelve bench runs passed
after every round. The top grew from 65,793 to 72,240 cells.
