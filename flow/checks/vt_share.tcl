# ==============================================================================
# vt_share.tcl     SLVT share of the standard cells
# ==============================================================================
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit $::env(SLVT_MAX_PCT)

# ------------------------------------------------------------------------------
# Count by threshold voltage
# ------------------------------------------------------------------------------
# Filler, tap and decap cells are left out. Clock tree cells count.
foreach vt {L R SL other} {
  set count($vt) 0
  set area($vt)  0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    set vt other
  }
  incr count($vt)
  set area($vt) [expr {$area($vt) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set cells 0
set total_area 0.0
foreach vt {L R SL other} {
  incr cells $count($vt)
  set total_area [expr {$total_area + $area($vt)}]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
puts [format "%-6s %8s %8s %12s %8s" vt cells "%" "area um2" "%"]
foreach vt {L R SL other} {
  if {$cells > 0} {
    puts [format "%-6s %8d %8.1f %12.1f %8.1f" $vt $count($vt) [expr {100.0 * $count($vt) / $cells}] \
      $area($vt) [expr {100.0 * $area($vt) / $total_area}]]
  }
}
puts [format "%-6s %8d %8s %12.1f" all $cells "" $total_area]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$cells == 0} {
  puts "MISS  no standard cells in $::env(CHECK_ODB)"
  puts "SLVT CHECK FAIL"
  exit 1
}
set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit} {
  puts [format "MISS  SLVT share %.1f%% (%d of %d cells), allowed %s%%" $share $count(SL) $cells $limit]
  puts "SLVT CHECK FAIL"
  exit 1
}
puts [format "SLVT CHECK PASS: %.1f%% of %d cells, allowed %s%%" $share $cells $limit]
