# ==============================================================================
# detail_route.tcl     Detailed routing
# ==============================================================================
source flow/setup.tcl
read_db $::env(STAGE_DIR)/$::env(DRT_INPUT).odb
set_thread_count $::env(DETAIL_ROUTE_THREADS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -output_drc $::env(STAGE_DIR)/5_2_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $::env(STAGE_DIR)/5_2_antennas.rpt
report_design_area

write_db $::env(STAGE_DIR)/5_2_route.odb
