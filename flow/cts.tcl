# ==============================================================================
# cts.tcl     Clock trees, port budgets and setup repair
# ==============================================================================
source flow/setup.tcl
source flow/reports.tcl
load_stage $::env(STAGE_DIR)/3_place.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# An ICGx1 in RVT costs about 55 ps of insertion at SS, so every gate is
# moved to the stronger SLVT cell before the tree is built.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_TREE_CELL)]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "clock gates moved to $::env(CLOCK_GATE_TREE_CELL): $swapped"

source flow/clock_gate_split.tcl
detailed_placement

# The clones' SE pins join the scan_en tree, which is built again.
source flow/scan_enable_tree.tcl

# The enables now reach every clone. The test inputs are under case
# analysis, which the repair skips, so it is lifted for the repair only.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The core tree's root, trunk and leaf drivers are placed by script, and the
# tree builder fills in below each trunk tap. The ts and ring trees are
# built from their root muxes. A gate drives its cluster directly, so no
# subtree hangs below it.
source flow/macro_clocks.tcl
set detached [detach_macro_clocks]
source flow/clock_trunk.tcl

set root_nets {}
foreach mux {u_ts_clock_mux u_ring_clock_mux} {
  lappend root_nets [get_full_name [get_nets -of_objects [get_pins $mux.u_cell/Y]]]
}
lappend root_nets scan_clk

repair_clock_inverters
clock_tree_synthesis -clk_nets $root_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
balance_taps $::env(CLOCK_TAP_BALANCE_PS)

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------
estimate_parasitics -placement
hang_macro_clocks $detached $::env(MACRO_CLOCK_EARLY_PS)

# The SRAM clocks load the trunk nodes that they hang on, so the taps are
# balanced again.
fix_trunk PLACED
balance_taps $::env(CLOCK_TAP_BALANCE_PS)

# ------------------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------------------
# The SDC is read again with the tree in place, so that port delays count
# from the registers' mean clock arrival at each corner.
read_sdc $::env(FUNC_SDC)
write_db $::env(STAGE_DIR)/4_1_cts.odb

estimate_parasitics -placement
set timing_report $::env(STAGE_DIR)/4_cts_timing.txt
tee -file $timing_report {report_worst_slack -max -digits 1}
tee -file $timing_report -append {report_tns -digits 1}
tee -file $timing_report -append {report_clock_skew -setup -digits 1}
tee -file $timing_report -append {report_clock_skew -hold -digits 1}
foreach corner {slow fast} {
  foreach clock {core_clk ts_clk ring_clk} {
    set line [format "mean arrival %-8s %-5s %6.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    tee -file $timing_report -append [list puts $line]
  }
}
set core_mean [mean_clock_arrival core_clk slow]
foreach pattern {rx_* tx_*} {
  set arrivals {}
  foreach register [port_registers $pattern] {
    set arrival [late_arrival "[$register getName]/CLK"]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set line [format "port registers %-5s slow  %4d, %6.1f to %6.1f ps against the mean %6.1f ps" $pattern \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $core_mean]
  tee -file $timing_report -append [list puts $line]
}
