# ==============================================================================
# hold.tcl     Setup repair, then hold repair in passes by cause
# ==============================================================================
source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_DIR)/4_1_cts.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
estimate_parasitics -placement

# Each pass leaves only the paths of its cause open to hold repair, by
# temporary hold exceptions on the others.
set registers [all_registers -cells]
set flops  {}
set macros {}
foreach cell $registers {
  if {[get_property $cell ref_name] in $::env(MACRO_MASTERS)} {
    lappend macros $cell
  } else {
    lappend flops $cell
  }
}
set data_inputs [lsearch -all -inline -not -regexp [all_inputs] {core_clk|ts_clk|ring_clk|scan_clk}]

set timing_report $::env(STAGE_DIR)/4_2_hold_timing.txt
tee -file $timing_report {report_worst_slack -max -digits 1}
tee -file $timing_report -append {report_tns -digits 1}

# ------------------------------------------------------------------------------
# Setup repair on the built trees
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
  -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
estimate_parasitics -placement
tee -file $timing_report -append {report_clock_slack slow}
tee -file $timing_report -append {report_clock_slack fast min}
unset_dont_use $::env(HOLD_BUFFER_CELLS)

# ------------------------------------------------------------------------------
# Pass 1: ports
# ------------------------------------------------------------------------------
# West inputs have 40 ps of minimum input delay, and the east neighbour
# needs 30 ps of hold.
set_false_path -hold -from $registers -to $registers
repair_hold_pass io
unset_path_exceptions -hold -from $registers -to $registers

# ------------------------------------------------------------------------------
# Pass 2: macro pins
# ------------------------------------------------------------------------------
# SRAM inputs need 50 ps of hold, and the regfiles' write ports are on
# ring_clk.
set_false_path -hold -to $flops
set_false_path -hold -to [all_outputs]
repair_hold_pass macro
unset_path_exceptions -hold -to $flops
unset_path_exceptions -hold -to [all_outputs]

# ------------------------------------------------------------------------------
# Pass 3: core and ts crossing
# ------------------------------------------------------------------------------
foreach clock {core_clk ts_clk ring_clk} {
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
}
set_false_path -hold -from $data_inputs
set_false_path -hold -to [all_outputs]
set_false_path -hold -to $macros
repair_hold_pass cross
foreach clock {core_clk ts_clk ring_clk} {
  unset_path_exceptions -hold -from [get_clocks $clock] -to [get_clocks $clock]
}
unset_path_exceptions -hold -from $data_inputs
unset_path_exceptions -hold -to [all_outputs]
unset_path_exceptions -hold -to $macros

# ------------------------------------------------------------------------------
# Pass 4: within one clock
# ------------------------------------------------------------------------------
# What is left comes from skew inside one tree.
repair_hold_pass local

# ------------------------------------------------------------------------------
# Legal placement and reports
# ------------------------------------------------------------------------------
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tee -file $timing_report -append {report_clock_slack slow}
tee -file $timing_report -append {report_clock_slack slow min}
tee -file $timing_report -append {report_clock_slack fast min}
tee -file $timing_report -append {report_worst_paths core_clk slow 5}
tee -file $timing_report -append {report_check_types -min_delay -violators}
tee -file $timing_report -append {report_design_area}

write_db $::env(STAGE_DIR)/4_2_hold.odb
