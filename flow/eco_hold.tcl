# ==============================================================================
# eco_hold.tcl     Hold repair by cause on the routed database
# ==============================================================================
# One pass a cause, each in a session of its own, on the parasitics extracted
# from the routed database. Nets that an earlier pass split are read without
# their wires, which makes their hold slack look worse, never better.
source flow/setup.tcl
source flow/reports.tcl
source flow/eco_cells.tcl
source flow/hold_causes.tcl
set ::clock_tree_built 1
set cause $::env(HOLD_CAUSE)
if {$cause eq "scan"} {
  load_stage $::env(STAGE_DIR)/$::env(ECO_INPUT).odb $::env(SHIFT_SDC)
  # With SE held at 1 a clock gate passes no edge in OpenSTA, which leaves
  # every gated register of shift mode untimed. scan_en is left free here,
  # so that both the scan and the data inputs of the flops are repaired.
  unset_case_analysis [get_ports scan_en]
} else {
  load_stage $::env(STAGE_DIR)/$::env(ECO_INPUT).odb
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
unset_dont_use $::env(HOLD_BUFFER_CELLS)
# Nets that a repair makes or changes are estimated from placement, and the
# others keep the routed parasitics. Without the estimate the new nets read
# as bare pins.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/5_3_route.spef
}
open_hold_cause $cause

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set timing_report $::env(STAGE_DIR)/$::env(ECO_OUTPUT)_timing.txt
tee -file $timing_report {report_clock_slack fast min}
tee -file $timing_report -append {report_clock_slack slow min}

set masters [cell_masters]
set pins    [net_pins]

if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_utilization $::env(ECO_MAX_UTILIZATION) \
      -max_buffer_percent $::env(HOLD_BUFFER_PCT)} message]} {
  if {![string match *RSZ-0025* $message]} {
    error $message
  }
  puts "eco_hold: $cause pass stopped at the utilization limit"
}

# Buffers of this pass are named hold_CAUSE_route_N, after those of the
# passes before routing.
legalize_repair $masters $pins "hold_${cause}_route" $::env(STAGE_DIR)/$::env(ECO_OUTPUT)_nets.txt
write_db $::env(STAGE_DIR)/$::env(ECO_OUTPUT).odb

tee -file $timing_report -append {report_clock_slack fast min}
tee -file $timing_report -append {report_clock_slack slow min}
tee -file $timing_report -append {report_clock_slack slow}
