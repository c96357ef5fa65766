# ==============================================================================
# clock_gate_split.tcl     Clock gates cloned down to leaf clusters
# ==============================================================================
# Yosys gives one gate to each enable, and some drive over 2,000 flops. The
# tree builder then hangs a whole subtree below each gate and balances it
# against the free registers only coarsely (260 ps of skew at SS). Each gate
# is therefore cloned, one copy for every cluster of at most
# CLOCK_GATE_FANOUT sinks, and placed at its cluster's centre, so that gates
# sit at the leaves of one tree.

proc sink_location {iterm} {
  return [[$iterm getInst] getLocation]
}

# Recursive bisection along the wider side of the sinks' bounding box, until
# a cluster has at most limit sinks within a box of diameter (width plus
# height). In r14 a count limit alone left clusters of 24 sinks over 110 um,
# whose unbuffered leaf nets arrived 285 ps late after global routing.
proc split_sinks {sinks limit diameter} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $diameter} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [sink_location $sink] $axis] $sink]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit $diameter] \
                 [split_sinks [lrange $sorted $half end] $limit $diameter]]
}

proc centre_of {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [sink_location $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set block [ord::get_db_block]
set limit $::env(CLOCK_GATE_FANOUT)
set diameter [expr {$::env(CLOCK_GATE_DIAMETER) * [$block getDbUnitsPerMicron]}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gate_name [$gate getName]
  set master    [$gate getMaster]
  set gclk_net  [[$gate findITerm GCLK] getNet]
  set sinks {}
  set drives_macro 0
  foreach iterm [$gclk_net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set drives_macro 1
      }
    }
  }

  # SRAM gates are hung on the tree later, whole
  if {$drives_macro} {
    continue
  }
  set clusters [split_sinks $sinks $limit $diameter]
  if {[llength $clusters] == 1} {
    continue
  }

  $gate setLocation {*}[centre_of [lindex $clusters 0]]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set clone [odb::dbInst_create $block $master "${gate_name}_leaf$index"]
    set net   [odb::dbNet_create $block "[$gclk_net getName]_leaf$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $cluster {
      $sink disconnect
      $sink connect $net
    }
    $clone setLocation {*}[centre_of $cluster]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gates: [llength $gates], clones added: $clones, at most $limit sinks within $::env(CLOCK_GATE_DIAMETER) um each"

# ------------------------------------------------------------------------------
# Late gates one tree level up
# ------------------------------------------------------------------------------
# The tree builder balances each gate's clock pin with the free registers, so
# the registers behind a gate arrive one gate delay late. In r14 the tx_data
# registers behind one enable arrived 30 to 44 ps after the mean at SS, which
# broke the port skew after routing. Every gate whose registers arrive more
# than threshold ps after its clock's mean moves to the input net of the tree
# buffer that drives it, about one buffer delay earlier.
proc gate_sink_arrival {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set arrivals {}
  foreach iterm [lrange [$net getITerms] 0 8] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set value [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc raise_late_gates {corner threshold} {
  set block [ord::get_db_block]
  set means [dict create]
  set moves {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set clocks [get_property [sta::find_pin "[$gate getName]/CLK"] clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock $corner]
    }
    set arrival [gate_sink_arrival $gate]
    if {$arrival ne "" && $arrival - [dict get $means $clock] > $threshold} {
      lappend moves [list $clock_pin [[$driver findITerm A] getNet] $driver]
    }
  }

  set emptied [dict create]
  foreach move $moves {
    lassign $move clock_pin upper driver
    $clock_pin disconnect
    $clock_pin connect $upper
    dict set emptied [$driver getName] $driver
  }
  set removed 0
  dict for {name driver} $emptied {
    set output [$driver getFirstOutput]
    if {[llength [[$output getNet] getITerms]] > 1} {
      continue
    }
    set dangling [$output getNet]
    foreach iterm [$driver getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $dangling
    incr removed
  }
  puts "late gates raised one level: [llength $moves], tree buffers left without load and removed: $removed"
}
