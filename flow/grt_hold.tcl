# ==============================================================================
# grt_hold.tcl     Hold repair by cause on the global route
# ==============================================================================
# One pass a cause, each in a session of its own, on the parasitics of the
# global route. The detailed route then takes every net, so the routed
# database needs no second route.
source flow/setup.tcl
source flow/reports.tcl
source flow/eco_cells.tcl
source flow/hold_causes.tcl
set ::clock_tree_built 1
set cause $::env(HOLD_CAUSE)
if {$cause eq "scan"} {
  load_stage $::env(STAGE_DIR)/$::env(HOLD_INPUT).odb $::env(SHIFT_SDC)
  # With SE held at 1 a clock gate passes no edge in OpenSTA, which leaves
  # every gated register of shift mode untimed. scan_en is left free here,
  # so that both the scan and the data inputs of the flops are repaired.
  unset_case_analysis [get_ports scan_en]
} else {
  load_stage $::env(STAGE_DIR)/$::env(HOLD_INPUT).odb
}
source flow/route_layers.tcl
unset_dont_use $::env(HOLD_BUFFER_CELLS)
open_hold_cause $cause

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
set timing_report $::env(STAGE_DIR)/$::env(HOLD_OUTPUT)_timing.txt
tee -file $timing_report {report_clock_slack fast min}
tee -file $timing_report -append {report_clock_slack slow min}

set masters [cell_masters]
set pins    [net_pins]
if {[catch {repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -max_utilization $::env(ECO_MAX_UTILIZATION) \
      -max_buffer_percent $::env(HOLD_BUFFER_PCT)} message]} {
  if {![string match *RSZ-0025* $message]} {
    error $message
  }
  puts "grt_hold: $cause pass stopped at the utilization limit"
}

# Buffers of this pass are named hold_CAUSE_route_N, after those of the
# passes before routing. Only new and resized cells move.
global_route -start_incremental
legalize_repair $masters $pins "hold_${cause}_route" $::env(STAGE_DIR)/$::env(HOLD_OUTPUT)_nets.txt
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(STAGE_DIR)/$::env(HOLD_OUTPUT)_congestion.rpt
write_db $::env(STAGE_DIR)/$::env(HOLD_OUTPUT).odb

estimate_parasitics -global_routing
tee -file $timing_report -append {report_clock_slack fast min}
tee -file $timing_report -append {report_clock_slack slow min}
tee -file $timing_report -append {report_clock_slack slow}
