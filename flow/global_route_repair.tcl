# ==============================================================================
# global_route_repair.tcl     Setup repair on the parasitics of the global route
# ==============================================================================
# The route's guides are read from its database, and parasitics are
# estimated from them as in the session that routed.
source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_DIR)/5_1_grt_route.odb
source flow/route_layers.tcl

estimate_parasitics -global_routing
set timing_report $::env(STAGE_DIR)/5_1_grt_timing.txt
tee -file $timing_report {report_clock_slack slow}
tee -file $timing_report -append {report_clock_slack fast min}
tee -file $timing_report -append {report_worst_paths core_clk slow 10}
tee -file $timing_report -append {report_failing_units core_clk slow}

# ------------------------------------------------------------------------------
# Setup repair on routed parasitics
# ------------------------------------------------------------------------------
# Hold buffers of the earlier passes are kept, since their removal would
# undo the repair by cause.
if {$::env(GRT_SETUP_REPAIR)} {
  # Long nets that leave the placement estimate first get their slew and
  # load repaired, which alone took the first routed pass from -400 ps to
  # -245 ps. The test inputs' case analysis is lifted as in the earlier
  # repairs.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -max_utilization $::env(MAX_UTILIZATION)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(STAGE_DIR)/5_1_congestion_design.rpt

  # r33's repair reached the utilization limit (RSZ-0025), an error that
  # ended the stage and lost its global route. The repair keeps what it did
  # up to the limit, and the repairs after routing have 4 points more.
  estimate_parasitics -global_routing
  if {[catch {repair_timing -verbose -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
        -max_utilization $::env(MAX_UTILIZATION) -skip_buffer_removal} message]} {
    if {![string match *RSZ-0025* $message]} {
      error $message
    }
    puts "global_route: setup repair stopped at the utilization limit"
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(STAGE_DIR)/5_1_congestion_repair.rpt
  check_placement -verbose
}
write_db $::env(STAGE_DIR)/5_1_grt.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
tee -file $timing_report -append {report_clock_slack slow}
tee -file $timing_report -append {report_clock_slack slow min}
tee -file $timing_report -append {report_clock_slack fast min}
tee -file $timing_report -append {report_worst_paths core_clk slow 10}
tee -file $timing_report -append {report_failing_units core_clk slow}
tee -file $timing_report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $timing_report -append {report_design_area}
