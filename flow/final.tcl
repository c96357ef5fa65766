# ==============================================================================
# final.tcl     Fill, final database, netlist and routed timing
# ==============================================================================
source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_DIR)/$::env(FINAL_INPUT).odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------
# Both are written before extraction, which drops the router's patches.
write_db  $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(STAGE_DIR)/final.v

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef

# The extraction in this session left the ring bank write data of r13 at
# +110 ps where the written SPEF gives -478 ps, so the report reads the SPEF
# back for each corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/final.spef
}

set timing_report $::env(STAGE_DIR)/6_final_timing.txt
tee -file $timing_report {report_clock_slack slow}
tee -file $timing_report -append {report_clock_slack fast}
tee -file $timing_report -append {report_clock_slack slow min}
tee -file $timing_report -append {report_clock_slack fast min}
tee -file $timing_report -append {report_worst_paths core_clk slow 10}
tee -file $timing_report -append {report_failing_units core_clk slow}
tee -file $timing_report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $timing_report -append {report_design_area}
