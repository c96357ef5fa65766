# ==============================================================================
# eco_route.tcl     Routing of the nets changed after routing
# ==============================================================================
source flow/setup.tcl
read_db $::env(STAGE_DIR)/$::env(ECO_INPUT).odb
set_thread_count $::env(ECO_ROUTE_THREADS)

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

# ------------------------------------------------------------------------------
# Pins without access in earlier tries
# ------------------------------------------------------------------------------
# The router can stop on a pin that it finds no access to (DRT-1231) on a
# net that no repair changed, whose old wire a new cell beside it now
# blocks (r24, r32). Each later try also routes every net on the cells
# named in the earlier tries' stops.
set stopped_cells {}
for {set try 0} {$try < $::env(ECO_ROUTE_TRY)} {incr try} {
  set file [open $::env(STAGE_DIR)/logs/5_4_eco_route_$try.log]
  set log [read $file]
  close $file
  foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $log] {
    lappend stopped_cells $name
  }
}
foreach name [lsort -unique $stopped_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error DRT 901 "no cell $name for the pin of an earlier stop"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  puts "routed again for the stop at $name: every net of the cell"
}

# Every stop seen lay on the scan enable pin of a flip-flop. The scan enable
# nets of the cells beside each new cell are routed again from the start.
set row_height 270
set bin_width  2000
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins "[$box yMin] [expr {[$box xMin] / $bin_width}]" $inst
}
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match hold_*_route_* [$inst getName]] && ![string match repair_route_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    for {set x [expr {[$box xMin] / $bin_width - 1}]} {$x <= [$box xMax] / $bin_width + 1} {incr x} {
      if {![dict exists $bins "$y $x"]} {
        continue
      }
      foreach neighbour [dict get $bins "$y $x"] {
        set iterm [$neighbour findITerm SE]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        dict set enable_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}
puts "scan enable nets beside new cells: [dict size $enable_nets]"
set nets [dict merge $nets $enable_nets]

# In r24 the route of 27,116 changed nets stopped three times on DRT-1231,
# each time at the scan enable pin of a net that no repair had changed and
# whose wires were kept, and routing those nets again only moved the stop
# to another pin. When the repairs changed more than ECO_FULL_ROUTE_PCT of
# the signal nets, or after such a stop, every signal net is routed again
# from the new global route, as in the first detailed route.
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
    lappend signal_nets $net
  }
}
set changed_pct [expr {100.0 * [dict size $nets] / [llength $signal_nets]}]
if {$::env(ECO_ROUTE_ALL) || $changed_pct > $::env(ECO_FULL_ROUTE_PCT)} {
  foreach net $signal_nets {
    dict set nets [$net getName] $net
  }
}
puts [format "nets to route again: %d (%.1f%% of the signal nets changed)" [dict size $nets] $changed_pct]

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
