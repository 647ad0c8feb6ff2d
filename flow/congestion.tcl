read_db $::env(ROUTE_DB)
source $::env(ROUTE_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# A placed database without a clock tree: the overflow shows where the floorplan runs short of tracks.
global_route -allow_congestion -verbose -congestion_report_file $::env(ROUTE_OUT)/congestion.rpt
