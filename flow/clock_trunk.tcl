# ==============================================================================
# clock_trunk.tcl     Root, trunk and leaf drivers of the core tree
# ==============================================================================
source flow/tree_procs.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Root muxes at their clock pins
# ------------------------------------------------------------------------------
# Each mux is placed two rows inside the core below its pin on the north
# edge, so that the port wire adds little delay ahead of the mux.
set core_top [[$block getCoreArea] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {port mux} {core_clk u_core_clock_mux ts_clk u_ts_clock_mux ring_clk u_ring_clock_mux} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set cell [$block findInst $mux.u_cell]
  $cell setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {$core_top - 2 * $row_height}]
  $cell setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Leaf buffers of ungated flip-flops
# ------------------------------------------------------------------------------
# Every flip-flop is one leaf stage (its gate or a leaf buffer) below the
# built tree, so that the gate's delay does not show up as skew.
set mux_cell [$block findInst u_core_clock_mux.u_cell]
set root_net [[$mux_cell findITerm Y] getNet]
set gates {}
set ungated {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend ungated $iterm
  }
}

set leaf_inputs {}
set diameter [expr {$::env(CLOCK_GATE_DIAMETER) * $dbu}]
foreach cluster [split_sinks $ungated $::env(CLOCK_GATE_FANOUT) $diameter] {
  set name "clock_leaf_[llength $leaf_inputs]"
  set leaf [tree_buffer $name $::env(CLOCK_LEAF_BUFFER) [centre_of $cluster] $cluster CLOCK]
  lappend leaf_inputs [$leaf findITerm A]
}
puts "core tree: [llength $gates] clock gates, [llength $ungated] ungated sinks in [llength $leaf_inputs] leaf buffers"

# ------------------------------------------------------------------------------
# Trunk and root driver
# ------------------------------------------------------------------------------
# H-tree over the core area. Each node sits at the centre of its box and
# each child at the centre of one quarter, so that every branch of a level
# has the same length whatever the sinks' spread. The trunk of r24 cut the
# loads into quarters of equal count instead, and its branches differed by
# up to 76 um. At each node every branch has a driver of its own, so that
# each trunk wire joins two points.
set ::node_keepouts {}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::node_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc blocked {x y} {
  foreach box $::node_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Nearest point along x or y that no macro covers
proc free_point {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  for {set step 0} {$step < 400} {incr step} {
    foreach {dx dy} {-1 0 1 0 0 1 0 -1} {
      set px [expr {$x + $dx * $step * $dbu}]
      set py [expr {$y + $dy * $step * $dbu}]
      set inside [expr {$px >= [$core xMin] && $px <= [$core xMax] && $py >= [$core yMin] && $py <= [$core yMax]}]
      if {$inside && ![blocked $px $py]} {
        return [list $px $py]
      }
    }
  }
  return [list $x $y]
}

# A tile's leaf drivers are shared among taps of at most CLOCK_TAP_FANOUT
# within CLOCK_TAP_DIAMETER, so that a dense tile does not make its taps
# late. Returns the input pins of the node or of the tile's taps.
proc htree {loads levels name box node_cell tap_cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$levels == 0} {
    set inputs {}
    set index 0
    foreach cluster [split_sinks $loads $::env(CLOCK_TAP_FANOUT) [expr {$::env(CLOCK_TAP_DIAMETER) * $dbu}]] {
      set tap_name "${name}_t$index"
      set tap [tree_buffer $tap_name $tap_cell [centre_of $cluster] $cluster CLOCK]
      lappend ::clock_trunk_names $tap_name
      lappend ::clock_tap_nets $tap_name
      lappend inputs [$tap findITerm A]
      incr index
    }
    return $inputs
  }

  lassign $box x0 y0 x1 y1
  set x_mid [expr {($x0 + $x1) / 2}]
  set y_mid [expr {($y0 + $y1) / 2}]
  set parts [dict create]
  foreach load $loads {
    lassign [sink_location $load] x y
    dict lappend parts [expr {($x >= $x_mid) * 2 + ($y >= $y_mid)}] $load
  }
  set boxes [list [list $x0 $y0 $x_mid $y_mid] [list $x0 $y_mid $x_mid $y1] \
                  [list $x_mid $y0 $x1 $y_mid] [list $x_mid $y_mid $x1 $y1]]
  set location [free_point $x_mid $y_mid]
  puts [format "trunk node %-18s centre (%6.1f, %6.1f) placed at (%6.1f, %6.1f)" $name \
    [expr {$x_mid / double($dbu)}] [expr {$y_mid / double($dbu)}] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  set feeds {}
  foreach index {0 1 2 3} {
    if {![dict exists $parts $index]} {
      continue
    }
    set child_name "${name}_$index"
    set inputs [htree [dict get $parts $index] [expr {$levels - 1}] $child_name [lindex $boxes $index] \
      $node_cell $tap_cell]
    set feed [tree_buffer "${child_name}_feed" $node_cell $location $inputs CLOCK]
    lappend ::clock_trunk_names "${child_name}_feed"
    lappend feeds [$feed findITerm A]
  }
  return $feeds
}

set ::clock_trunk_names {}
set ::clock_tap_nets {}
set core [$block getCoreArea]
set trunk_inputs [htree [concat $gates $leaf_inputs] $::env(CLOCK_TRUNK_LEVELS) clock_trunk \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
  $::env(CLOCK_TRUNK_BUFFER) [lindex $::env(CLOCK_TAP_BUFFERS) end-1]]

set root_driver [tree_buffer clock_root $::env(CLOCK_ROOT_BUFFER) [$mux_cell getLocation] $trunk_inputs CLOCK]
[$root_driver findITerm A] connect $root_net
lappend ::clock_trunk_names clock_root
puts [format "core tree: %d taps, %d trunk buffers" [llength $::clock_tap_nets] [llength $::clock_trunk_names]]

# The trunk is fixed in place once its taps have their final size.
proc fix_trunk {status} {
  set block [ord::get_db_block]
  foreach name [concat $::clock_trunk_names {u_core_clock_mux.u_cell u_ts_clock_mux.u_cell u_ring_clock_mux.u_cell}] {
    [$block findInst $name] setPlacementStatus $status
  }
}

detailed_placement

# ------------------------------------------------------------------------------
# Trunk wires
# ------------------------------------------------------------------------------
# Twice the spacing on the clock layers, so that the trunk's delay depends
# little on its neighbours, and twice the width on M6 and M7 for its long
# runs. M5 keeps its own width: at twice the width, the router left about
# 800 Rect Only violations on M5 at the trunk's via stacks after ten
# iterations (r20) and cleared few of them in later ones. M5 stays first in
# the rule, since the placement estimate scales the clock wire resistance
# by the first layer's width. The tap nets are short and keep the default
# rule, because every wide net through a congested gcell costs the global
# router a further round, in which it drops one net's rule.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set scale [expr {$layer_name eq "M5" ? 1.0 : 2.0}]
  lappend widths   $layer_name [expr {$scale * [$layer getWidth] / $dbu}]
  lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net_name $::clock_trunk_names {
  if {$net_name ni $::clock_tap_nets} {
    assign_ndr -ndr clock_trunk -net $net_name
  }
}

# ------------------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------------------
# Taps differ in load and in the spread of their leaf drivers. Once the
# clocks are propagated, each tap is sized up or down one step of
# CLOCK_TAP_BUFFERS at a time until its mean flip-flop arrival at SS is
# within limit of the mean over all taps.
proc tap_arrival {tap_name} {
  set arrivals {}
  set frontier [list [[ord::get_db_block] findNet $tap_name]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name] || [string match ICG* $master_name]} {
        lappend frontier [[$inst getFirstOutput] getNet]
      } elseif {[$inst findITerm CLK] eq $iterm} {
        set arrival [late_arrival "[$inst getName]/CLK"]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc balance_taps {limit} {
  set sizes $::env(CLOCK_TAP_BUFFERS)
  for {set round 0} {$round < $::env(CLOCK_TAP_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    foreach tap $::clock_tap_nets {
      set mean [tap_arrival $tap]
      if {$mean ne ""} {
        dict set means $tap $mean
      }
    }
    set values [dict values $means]
    set target [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "tap balance round %d: tap means %.1f to %.1f ps, target %.1f ps" $round \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
    set changed 0
    dict for {tap mean} $means {
      set cell [get_cells $tap]
      set index [lsearch $sizes [get_property [get_lib_cells -of_objects $cell] name]]
      if {$mean < $target - $limit && $index > 0} {
        incr index -1
      } elseif {$mean > $target + $limit && $index < [llength $sizes] - 1} {
        incr index
      } else {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */[lindex $sizes $index]] 0]
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  detailed_placement
  fix_trunk FIRM
  dict for {tap mean} $means {
    lassign [[[ord::get_db_block] findInst $tap] getLocation] x y
    puts [format "tap %-20s %-22s at (%6.1f, %6.1f) input %6.1f ps, mean flip-flop arrival %6.1f ps" $tap \
      [get_property [get_lib_cells -of_objects [get_cells $tap]] name] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [late_arrival "$tap/A"] $mean]
  }
}
