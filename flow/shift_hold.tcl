# ==============================================================================
# shift_hold.tcl     Hold repair in scan shift mode
# ==============================================================================
source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_DIR)/4_2_hold.odb $::env(SHIFT_SDC)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
unset_dont_use $::env(HOLD_BUFFER_CELLS)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# In shift mode the three functional trees hang from scan_clk with different
# insertion delays, so chain links and the paths between the trees need hold
# buffers at the fast corner.
set timing_report $::env(STAGE_DIR)/4_3_shift_hold_timing.txt
tee -file $timing_report {report_clock_slack fast min}

repair_hold_pass scan

detailed_placement
check_placement -verbose

estimate_parasitics -placement
tee -file $timing_report -append {report_clock_slack slow}
tee -file $timing_report -append {report_clock_slack slow min}
tee -file $timing_report -append {report_clock_slack fast min}
tee -file $timing_report -append {report_design_area}

write_db $::env(STAGE_DIR)/4_3_shift_hold.odb
