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
# Each net that a repair after routing changed loses its wires.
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

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# A net made by a repair after routing has no guide, and global_route
# -start_incremental in a session that has not routed globally routes
# nothing. Routed on their own, the 2,453 new nets of r17 got guides blind
# to the other nets, and detailed routing was still at 1,610 violations in
# its eighth iteration. The whole design is routed globally again instead,
# which gives every net a guide that counts the others.
pin_access
global_route -congestion_iterations $::env(ROUTING_ITERATIONS) -allow_congestion \
  -congestion_report_file $::env(STAGE_DIR)/5_4_eco_congestion.rpt

set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0 && [$net getWire] eq "NULL"} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error GRT 900 "$unguided nets have no guide"
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -output_drc $::env(STAGE_DIR)/5_4_eco_route_drc.rpt \
  -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/5_4_eco_antennas.rpt

write_db $::env(STAGE_DIR)/5_4_eco_route.odb
