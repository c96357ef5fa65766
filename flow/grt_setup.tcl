# ==============================================================================
# grt_setup.tcl     Setup repair after the hold passes on the global route
# ==============================================================================
# The scan pass times shift mode only, on scan_clk, so its buffers can land
# on functional paths that it does not see. In r37 they left -101.1 ps at SS
# after a repair that had met setup. Setup is repaired once more here, with
# every hold buffer kept.
source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_DIR)/$::env(ROUTE_HOLD_LAST).odb
source flow/route_layers.tcl

estimate_parasitics -global_routing
set timing_report $::env(STAGE_DIR)/5_1_setup_timing.txt
tee -file $timing_report {report_clock_slack slow}
tee -file $timing_report -append {report_clock_slack fast min}
tee -file $timing_report -append {report_worst_paths core_clk slow 20}
tee -file $timing_report -append {report_failing_units core_clk slow}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
if {[catch {repair_timing -verbose -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
      -max_utilization $::env(ECO_MAX_UTILIZATION) -skip_buffer_removal} message]} {
  if {![string match *RSZ-0025* $message]} {
    error $message
  }
  puts "grt_setup: setup repair stopped at the utilization limit"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(STAGE_DIR)/5_1_congestion_setup.rpt
check_placement -verbose
write_db $::env(STAGE_DIR)/5_1_setup.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
tee -file $timing_report -append {report_clock_slack slow}
tee -file $timing_report -append {report_clock_slack slow min}
tee -file $timing_report -append {report_clock_slack fast min}
tee -file $timing_report -append {report_worst_paths core_clk slow 10}
tee -file $timing_report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $timing_report -append {report_design_area}
