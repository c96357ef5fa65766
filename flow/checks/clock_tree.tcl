# ==============================================================================
# clock_tree.tcl     Clock skew and insertion delay at one corner
# ==============================================================================
# One corner per session, because latencies of several loaded corners mix in
# the arrival properties.
set corner    $::env(CHECK_CORNER)
set skew_max  $::env(SKEW_MAX_PS)
set delay_max $::env(INSERTION_MAX_PS)
set misses    {}

proc miss {message} {
  lappend ::misses $message
}

proc verdict {} {
  foreach message $::misses {
    puts "MISS  $message"
  }
  if {[llength $::misses] > 0} {
    puts "CLOCK CORNER $::corner FAIL: [llength $::misses] misses"
    exit 1
  }
  puts "CLOCK CORNER $::corner PASS"
}

# ------------------------------------------------------------------------------
# Libraries, database and constraints
# ------------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set library_list [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach lib $::env($library_list) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Skew and insertion delay are physical figures, so the SDC's OCV derates
# are taken off for this check.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_128x64}]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
read_spef $::env(CHECK_SPEF)
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  miss "parasitic annotation report not understood"
  verdict
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
    dict set unannotated $pin_name 1
  }
}

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [$inst getName] 1
  }
}

proc sinks_of {clock} {
  set flops   {}
  set latches {}
  set macros  {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::macro_names $inst_name]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  foreach pin [all_registers -clock $clock -clock_pins -level_sensitive] {
    lappend latches $pin
  }
  # A macro clock pin without a setup arc is not a register clock to the
  # timer, so macro pins are also taken from the clocks they carry.
  foreach inst_name [dict keys $::macro_names] {
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
      if {$clock in [lmap c [get_property $pin clocks] {get_name $c}] && $pin ni $macros} {
        lappend macros $pin
      }
    }
  }
  return [list $flops $latches $macros]
}

# Rising clock edge at the pin in ps. The clock starts at 0 at the port, and
# the port's driving cell and wire are part of the first arc.
proc latency {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# ------------------------------------------------------------------------------
# Skew and insertion delay
# ------------------------------------------------------------------------------
# Skew is judged over the flip-flop clock pins only. The SRAM clock pins are
# hung on the register tree about 40 ps early on purpose, so they and the
# lockup latches are listed apart. Insertion delay counts for every sink.
puts "corner $corner, parasitics from $::env(CHECK_SPEF), skew judged over flip-flop clock pins"
puts [format "%-9s %-6s %-11s %7s %9s %9s %9s" clock corner sinks count "min ps" "max ps" "skew ps"]
foreach clock $::env(CHECK_CLOCKS) {
  if {![get_property [get_clocks $clock] is_propagated]} {
    miss "$clock is not propagated"
    continue
  }
  lassign [sinks_of $clock] flops latches macros
  if {[llength $flops] == 0} {
    miss "$clock reaches no flip-flop"
    continue
  }

  set leaf_drivers {}
  foreach kind {flip-flops latches macros} pins [list $flops $latches $macros] {
    if {[llength $pins] == 0} {
      continue
    }
    set low  1e30
    set high -1e30
    foreach pin $pins {
      set value [latency $pin]
      if {$value eq ""} {
        miss "$clock $corner no clock arrival at [get_full_name $pin]"
        continue
      }
      if {$value < $low} {
        set low $value
        set low_pin [get_full_name $pin]
      }
      if {$value > $high} {
        set high $value
        set high_pin [get_full_name $pin]
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set leaf_drivers [get_full_name $driver] 1
      }
    }
    if {$high < $low} {
      continue
    }
    set skew [expr {$high - $low}]
    puts [format "%-9s %-6s %-11s %7d %9.1f %9.1f %9.1f" $clock $corner $kind [llength $pins] $low $high $skew]
    if {$kind eq "flip-flops" && $skew > $skew_max} {
      miss [format "%s %s flip-flop skew %.1f ps (%.1f at %s, %.1f at %s), allowed %s" \
        $clock $corner $skew $low $low_pin $high $high_pin $skew_max]
    }
    if {$high > $delay_max} {
      miss [format "%s %s insertion delay %.1f ps at %s, allowed %s" $clock $corner $high $high_pin $delay_max]
    }
  }

  foreach driver [dict keys $leaf_drivers] {
    if {[dict exists $unannotated $driver]} {
      miss "$clock leaf net driven by $driver has no parasitics"
    }
  }
}

verdict
