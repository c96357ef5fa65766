# ==============================================================================
# eco_design.tcl     Slew, load and setup repair on the routed database
# ==============================================================================
source flow/setup.tcl
source flow/reports.tcl
source flow/eco_cells.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_DIR)/5_3_extract.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
set masters [cell_masters]
set pins    [net_pins]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every data port must meet a buffer or inverter and nothing else, so that the
# neighbour sees one small known load or driver. The repairs before routing
# left single-bit controls and the scan outputs bare. Those get a buffer next
# to the pin here, and the port keeps its net name.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_is_buffered {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    return 0
  }
  foreach iterm $iterms {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set block       [ord::get_db_block]
set core        [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[port_is_buffered $net]} {
    continue
  }

  set inst [odb::dbInst_create $block $port_buffer "port_buffer_[incr count]"]
  set side [odb::dbNet_create $block "port_net_$count"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $side
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $side
  } else {
    [$inst findITerm A] connect $side
    [$inst findITerm Y] connect $net
  }

  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "port [$bterm getName]: buffer [$inst getName]"
}
puts "port buffers: $count"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Nets that a repair makes or changes are estimated from placement, and the
# others keep the routed parasitics. Without the estimate the new nets read
# as bare pins. The estimate follows the port buffers, since the repair
# stops on a database edited after it (EST-0104).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/5_3_route.spef
}

set timing_report $::env(STAGE_DIR)/5_3_eco_design_timing.txt
tee -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $timing_report -append {report_clock_slack slow}
tee -file $timing_report -append {report_worst_paths core_clk slow 10}

# ------------------------------------------------------------------------------
# Slew and load
# ------------------------------------------------------------------------------
# The test inputs are under case analysis, which the repair skips, so it is
# lifted for the repair only.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_utilization $::env(ECO_MAX_UTILIZATION)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------
# Nets that the repair creates have no extracted wires, so their delay reads
# short. Buffers are not removed, since hold buffers are among them. The
# repair after global routing of r17 took 4,287 iterations in about an hour,
# held near -96 ps from the 800th while the endpoints' total went from
# -33.1 ns to -5.7 ns. This one is cut at 1,500 to bound the stage's time.
# A repair that reaches the utilization limit stops with RSZ-0025 and keeps
# what it did, so that error alone lets the stage go on.
if {[catch {repair_timing -verbose -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
      -max_utilization $::env(ECO_MAX_UTILIZATION) -skip_buffer_removal -max_iterations 1500} message]} {
  if {![string match *RSZ-0025* $message]} {
    error $message
  }
  puts "eco_design: setup repair stopped at the utilization limit"
}

legalize_repair $masters $pins repair_route $::env(STAGE_DIR)/5_3_eco_design_nets.txt
write_db $::env(STAGE_DIR)/5_3_eco_design.odb

tee -file $timing_report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $timing_report -append {report_clock_slack slow}
tee -file $timing_report -append {report_clock_slack fast min}
tee -file $timing_report -append {report_worst_paths core_clk slow 10}
