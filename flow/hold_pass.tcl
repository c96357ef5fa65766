# ==============================================================================
# hold_pass.tcl     One hold repair pass, for the cause in HOLD_CAUSE
# ==============================================================================
# Each pass runs in a session of its own. It leaves only the paths of its
# cause open to hold repair, by hold exceptions on the others, and its
# buffers are named hold_CAUSE_N. Shift mode is repaired last, in its own SDC.
source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
set cause $::env(HOLD_CAUSE)
if {$cause eq "scan"} {
  load_stage $::env(STAGE_DIR)/$::env(HOLD_INPUT).odb $::env(SHIFT_SDC)
} else {
  load_stage $::env(STAGE_DIR)/$::env(HOLD_INPUT).odb
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
unset_dont_use $::env(HOLD_BUFFER_CELLS)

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

# ------------------------------------------------------------------------------
# Paths of this cause
# ------------------------------------------------------------------------------
switch $cause {
  io {
    # West inputs have 40 ps of minimum input delay, and the east neighbour
    # needs 30 ps of hold.
    set_false_path -hold -from $registers -to $registers
  }
  macro {
    # SRAM inputs need 50 ps of hold, and the regfiles' write ports are on
    # ring_clk.
    set_false_path -hold -to $flops
    set_false_path -hold -to [all_outputs]
  }
  cross {
    # core_clk and ts_clk are timed together across trees of their own.
    foreach clock {core_clk ts_clk ring_clk} {
      set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
    }
    set_false_path -hold -from $data_inputs
    set_false_path -hold -to [all_outputs]
    set_false_path -hold -to $macros
  }
  local {
    # What is left comes from skew inside one tree.
  }
  scan {
    # In shift mode the three trees hang from scan_clk, so chain links and
    # the paths between the trees need hold buffers at the fast corner.
  }
  default {
    error "unknown hold cause $cause"
  }
}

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
