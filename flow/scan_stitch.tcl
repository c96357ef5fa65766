# ==============================================================================
# scan_stitch.tcl     Scan chains by location with lockup latches
# ==============================================================================
set block       [ord::get_db_block]
set db          [ord::get_db]
set chains      $::env(SCAN_CHAINS)
set scan_enable [[$block findBTerm scan_en] getNet]
set primary_vt  [lindex [split $::env(SCAN_FLOP_CELL) _] end]
set and_master  [$db findMaster AND2x2_ASAP7_75t_$primary_vt]
set latch_master [$db findMaster $::env(LOCKUP_LATCH_CELL)]
set dbu         [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock domain of each flop
# ------------------------------------------------------------------------------
# The clock pin is traced back through buffers, gates and the root mux to
# the functional clock port. Register cones are not entered.
proc clock_root {net} {
  set name [$net getName]
  if {[info exists ::root_of($name)]} {
    return $::root_of($name)
  }
  set ::root_of($name) ""
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL|TIE)} $master]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      set candidate [clock_root [$input getNet]]
      if {$candidate in {core_clk ts_clk ring_clk}} {
        set root $candidate
        break
      }
    }
  }
  set ::root_of($name) $root
  return $root
}

# ------------------------------------------------------------------------------
# Synchroniser flops
# ------------------------------------------------------------------------------
set sync_paths {}
set sync_file [open $::env(STAGE_DIR)/synth/synchronizers.txt r]
foreach line [split [read $sync_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sync_paths "[string trim $line]."
  }
}
close $sync_file

proc is_synchronizer {name} {
  foreach prefix $::sync_paths {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Core flops are cut into one vertical strip per chain and walked up and
# down the strips in turn, so each chain covers a compact region. The ts and
# ring flops follow the core flops, so at most two chains change domain.
set by_domain(core_clk) {}
set by_domain(ts_clk)   {}
set by_domain(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "no functional clock found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend by_domain($domain) [list $x $y $inst]
}

set core_flops [lsort -integer -index 0 $by_domain(core_clk)]
set strip_size [expr {int(ceil([llength $core_flops] / double($chains)))}]
set band       [expr {int(5.4 * $dbu)}]
set order      {}
for {set strip 0} {$strip < $chains} {incr strip} {
  set members [lrange $core_flops [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
  set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
  set members [lsort -integer $direction -index 1 $members]
  set rows {}
  foreach member $members {
    dict lappend rows [expr {[lindex $member 1] / $band}] $member
  }
  set row_index 0
  foreach key [dict keys $rows] {
    set sense [expr {$row_index % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach member [lsort -integer $sense -index 0 [dict get $rows $key]] {
      lappend order [lindex $member 2]
    }
    incr row_index
  }
}
# A lockup latch takes the last flop of each domain, and the latch has no
# scan mux, so a synchroniser's first stage there would feed a second load.
# Synchroniser flops therefore lead their domain's run, and the last core
# flop is swapped with the nearest one that is not a synchroniser.
for {set k [expr {[llength $order] - 1}]} {$k > 0 && [is_synchronizer [[lindex $order end] getName]]} {incr k -1} {
  if {![is_synchronizer [[lindex $order $k] getName]]} {
    set held [lindex $order end]
    lset order end [lindex $order $k]
    lset order $k $held
  }
}
foreach domain {ts_clk ring_clk} {
  set leading  {}
  set trailing {}
  foreach member [lsort -integer -index 0 $by_domain($domain)] {
    if {[is_synchronizer [[lindex $member 2] getName]]} {
      lappend leading [lindex $member 2]
    } else {
      lappend trailing [lindex $member 2]
    }
  }
  lappend order {*}$leading {*}$trailing
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc place_near {inst target} {
  lassign [$target getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set total   [llength $order]
set lockups 0
set report  [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $report [format "%-6s %8s %8s  %s" chain flops lockups "last flop"]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first_index [expr {$chain * $total / $chains}]
  set last_index  [expr {($chain + 1) * $total / $chains - 1}]
  set members     [lrange $order $first_index $last_index]

  # No chain may end on a synchroniser flop, since a first stage there
  # would capture scan_out timing in the crossing check.
  set end [expr {[llength $members] - 1}]
  for {set k $end} {$k > 0 && [is_synchronizer [[lindex $members $end] getName]]} {incr k -1} {
    if {![is_synchronizer [[lindex $members $k] getName]]} {
      set held [lindex $members $end]
      lset members $end [lindex $members $k]
      lset members $k $held
    }
  }

  # Scan in, gated by scan_en so that functional mode sees a constant
  set scan_in   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set in_gate   [odb::dbInst_create $block $and_master "scan_in_gate_$chain"]
  set gated_net [new_net "scan_in_gated_$chain"]
  [$in_gate findITerm A] connect $scan_in
  [$in_gate findITerm B] connect $scan_enable
  [$in_gate findITerm Y] connect $gated_net
  place_near $in_gate [lindex $members 0]
  set previous_net   $gated_net
  set previous_clock ""
  set previous_root  ""
  set chain_lockups  0

  foreach flop $members {
    set clock_net [[$flop findITerm CLK] getNet]
    set root      [clock_root $clock_net]
    set shift_in  [$flop findITerm SI]
    $shift_in disconnect
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$chain_lockups"]
      set latch_net [new_net "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm D]   connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q]   connect $latch_net
      place_near $latch $flop
      set previous_net $latch_net
      incr chain_lockups
    }
    $shift_in connect $previous_net
    set previous_net   [[$flop findITerm QN] getNet]
    set previous_clock $clock_net
    set previous_root  $root
  }

  # Scan out, gated by scan_en, in place of the tie that held the port low
  set port    [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  set out_net  [new_net "scan_out_$chain"]
  set out_gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$out_gate findITerm A] connect $previous_net
  [$out_gate findITerm B] connect $scan_enable
  [$out_gate findITerm Y] connect $out_net
  $port connect $out_net
  place_near $out_gate [lindex $members end]

  incr lockups $chain_lockups
  puts $report [format "%-6d %8d %8d  %s" $chain [llength $members] $chain_lockups [[lindex $members end] getName]]
}
close $report
global_connect
puts [exec cat $::env(STAGE_DIR)/scan_chains.txt]
puts "scan stitch: $total flops in $chains chains, $lockups lockup latches"
