# ==============================================================================
# hold_pass.tcl     One hold repair pass, for the cause in HOLD_CAUSE
# ==============================================================================
# Each pass runs in a session of its own, and its buffers are named
# hold_CAUSE_N.
source flow/setup.tcl
source flow/reports.tcl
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

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
unset_dont_use $::env(HOLD_BUFFER_CELLS)

source flow/hold_causes.tcl
open_hold_cause $cause

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set timing_report $::env(STAGE_DIR)/$::env(HOLD_OUTPUT)_timing.txt
tee -file $timing_report {report_clock_slack fast min}
repair_hold_pass $cause
detailed_placement
check_placement -verbose
write_db $::env(STAGE_DIR)/$::env(HOLD_OUTPUT).odb

estimate_parasitics -placement
tee -file $timing_report -append {report_clock_slack fast min}
tee -file $timing_report -append {report_clock_slack slow}
