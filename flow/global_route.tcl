# ==============================================================================
# global_route.tcl     Global routing
# ==============================================================================
# The route is a stage of its own (5_1_grt_route), so that its repair,
# which loads the route's guides from this database, can run again alone.
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_DIR)/$::env(GRT_INPUT).odb
source flow/route_layers.tcl

pin_access
global_route -congestion_iterations $::env(ROUTING_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(STAGE_DIR)/5_1_congestion.rpt
write_db $::env(STAGE_DIR)/5_1_grt_route.odb
