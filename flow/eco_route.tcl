# ==============================================================================
# eco_route.tcl     Routing of the nets changed after routing
# ==============================================================================
source flow/setup.tcl
read_db $::env(STAGE_DIR)/$::env(ECO_INPUT).odb
set_thread_count $::env(DETAIL_ROUTE_THREADS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT_UPPER)

# ------------------------------------------------------------------------------
# Nets of the repairs
# ------------------------------------------------------------------------------
# Each net that a repair after routing changed loses its wires, and its pins
# are connected again so that the incremental global route sees it.
set block [ord::get_db_block]
set nets  [dict create]
foreach stage $::env(ECO_STAGES) {
  set file [open $::env(STAGE_DIR)/${stage}_nets.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  close $file
}

# Pins that an earlier try could not reach
if {[file exists $::env(ECO_ROUTE_PINS)]} {
  set file [open $::env(ECO_ROUTE_PINS)]
  foreach name [split [string trim [read $file]] "\n"] {
    set slash [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set net   [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    dict set nets [$net getName] $net
    puts "net [$net getName] of pin $name routed again"
  }
  close $file
}
puts "nets to route again: [dict size $nets]"

global_route -start_incremental
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -allow_congestion

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -output_drc $::env(STAGE_DIR)/5_4_eco_route_drc.rpt \
  -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/5_4_eco_antennas.rpt

write_db $::env(STAGE_DIR)/5_4_eco_route.odb
