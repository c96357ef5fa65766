# ==============================================================================
# eco_design.tcl     Slew and load repair on the routed database
# ==============================================================================
source flow/setup.tcl
source flow/reports.tcl
source flow/eco_cells.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_DIR)/5_3_extract.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/5_3_route.spef
}

set timing_report $::env(STAGE_DIR)/5_3_eco_design_timing.txt
tee -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The test inputs are under case analysis, which the repair skips, so it is
# lifted for the repair only. test_mode reached the root muxes with 1,064 ps
# of slew after global routing in r16.
set before [cell_masters]

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_utilization $::env(MAX_UTILIZATION)
set_case_analysis 0 [get_ports {scan_en test_mode}]

legalize_repair $before repair_route $::env(STAGE_DIR)/5_3_eco_design_resized.txt
write_db $::env(STAGE_DIR)/5_3_eco_design.odb

tee -file $timing_report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $timing_report -append {report_clock_slack slow}
