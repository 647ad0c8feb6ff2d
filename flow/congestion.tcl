read_db $::env(ROUTE_DB)
source $::env(ROUTE_RC)
source $::env(GLOBAL_ROUTE_TCL)

# A placed database without a clock tree: the overflow shows where the floorplan runs short of tracks.
global_route -allow_congestion -verbose -congestion_report_file $::env(ROUTE_OUT)/congestion.rpt
