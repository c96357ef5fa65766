# ==============================================================================
# reports.tcl     Timing summaries by clock and by unit
# ==============================================================================

# Worst slack and total negative slack of each clock at one corner, for
# setup (max) or hold (min). Only failing endpoints are listed, which keeps
# the report short on a propagated tree.
proc report_clock_slack {corner {check max}} {
  puts [format "%-10s %-6s %-5s %10s %12s %10s" clock corner check "WNS (ps)" "TNS (ps)" failing]
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set worst [find_timing_paths -path_group $clock -sort_by_slack -scenes $corner \
      -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst] == 0} {
      puts [format "%-10s %-6s %-5s %10s %12s %10s" $clock $corner $check "no path" "" ""]
      continue
    }
    # The next search frees these path objects, so the slack is read first.
    set worst_slack [sta::time_sta_ui [[lindex $worst 0] slack]]
    set failing [find_timing_paths -path_group $clock -sort_by_slack -scenes $corner \
      -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    puts [format "%-10s %-6s %-5s %10.1f %12.1f %10d" $clock $corner $check \
      $worst_slack $total [llength $failing]]
  }
}

# Worst paths of a clock with their start and end units
proc report_worst_paths {clock corner count} {
  puts [format "%10s  %-22s %-22s %s" "slack (ps)" "start unit" "end unit" "start -> end"]
  set paths [find_timing_paths -path_group $clock -sort_by_slack -scenes $corner \
    -group_path_count $count -endpoint_path_count 1]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts [format "%10.1f  %-22s %-22s %s -> %s" [sta::time_sta_ui [$path slack]] \
      [unit_of $start] [unit_of $end] $start $end]
  }
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return "top level"
}

# Failing endpoints of a clock by start and end unit
proc report_failing_units {clock corner} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set count [dict create]
  set worst [dict create]
  foreach path $paths {
    set key [list [unit_of [get_full_name [get_property $path startpoint]]] \
                  [unit_of [get_full_name [get_property $path endpoint]]]]
    set slack [sta::time_sta_ui [$path slack]]
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  set rows {}
  dict for {key slack} $worst {
    lappend rows [list {*}$key [dict get $count $key] $slack]
  }
  puts [format "%-22s %-22s %10s %10s" "start unit" "end unit" endpoints "WNS (ps)"]
  foreach row [lsort -real -index 3 $rows] {
    puts [format "%-22s %-22s %10d %10.1f" {*}$row]
  }
}

