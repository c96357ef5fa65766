# ==============================================================================
# hold_buffers.tcl     Hold buffers by cause and their area
# ==============================================================================
read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set limit  $::env(HOLD_MAX_PCT)
set causes $::env(HOLD_CAUSES)
set misses 0

foreach cause $causes {
  foreach stage {placed routed} {
    set count($cause,$stage) 0
    set area($cause,$stage)  0.0
  }
}

# ------------------------------------------------------------------------------
# Sort by name prefix
# ------------------------------------------------------------------------------
# The resizer names its hold buffers hold<N>, and the flow renames them to
# hold_<cause>_<N> after each repair pass. A bare hold<N> left behind means a
# pass whose cause was not recorded.
set cell_area 0.0
set unnamed   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $size}]

  set inst_name [$inst getName]
  if {![string match hold* $inst_name]} {
    continue
  }
  if {[regexp {^hold_([a-z]+)_(route_)?[0-9]+$} $inst_name -> cause routed] && $cause in $causes} {
    set stage [expr {$routed eq "" ? "placed" : "routed"}]
    incr count($cause,$stage)
    set area($cause,$stage) [expr {$area($cause,$stage) + $size}]
  } else {
    lappend unnamed "$inst_name ($name)"
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
if {$cell_area <= 0} {
  puts "MISS  no standard cells in $::env(CHECK_ODB)"
  puts "HOLD BUFFER CHECK FAIL"
  exit 1
}

set lines [list [format "%-8s %8s %8s %8s %12s %10s" cause placed routed count "area um2" "% area"]]
set total_count 0
set total_area  0.0
foreach cause $causes {
  set count($cause) [expr {$count($cause,placed) + $count($cause,routed)}]
  set area($cause)  [expr {$area($cause,placed) + $area($cause,routed)}]
  lappend lines [format "%-8s %8d %8d %8d %12.2f %10.2f" $cause $count($cause,placed) $count($cause,routed) \
    $count($cause) $area($cause) [expr {100.0 * $area($cause) / $cell_area}]]
  incr total_count $count($cause)
  set total_area [expr {$total_area + $area($cause)}]
}
set total_share [expr {100.0 * $total_area / $cell_area}]
lappend lines [format "%-8s %8s %8s %8d %12.2f %10.2f" total "" "" $total_count $total_area $total_share]
lappend lines [format "standard-cell area %.2f um2 without filler, tap and decap cells" $cell_area]

set table [open $::env(HOLD_TABLE) w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]

# ------------------------------------------------------------------------------
# Document table
# ------------------------------------------------------------------------------
if {[info exists ::env(HOLD_TABLE_RST)] && $::env(HOLD_TABLE_RST) ne ""} {
  source flow/checks/hold_table_rst.tcl
  write_hold_table_rst $::env(HOLD_TABLE_RST) $causes count area $cell_area $total_count $total_area $limit
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach entry $unnamed {
  puts "MISS  $entry has no cause prefix of $causes"
  incr misses
}
if {$total_share > $limit} {
  puts [format "MISS  hold buffers take %.2f%% of the standard-cell area, allowed %s%%" $total_share $limit]
  incr misses
}
if {$misses > 0} {
  puts "HOLD BUFFER CHECK FAIL: $misses misses"
  exit 1
}
puts [format "HOLD BUFFER CHECK PASS: %d buffers, %.2f%% of the standard-cell area, allowed %s%%" \
  $total_count $total_share $limit]
