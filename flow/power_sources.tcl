# ==============================================================================
# power_sources.tcl     Bump feed points for the sign-off drop analysis
# ==============================================================================
# Writes signoff/power_sources.toml. Each rail has bumps on a square pitch,
# one on every second M9 strap of its own net, with the two rails staggered
# by half a pitch in y, as in the drop estimate at placement. A bump feeds
# the grid at points on every strap of its net under its pad.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {$::env(BUMP_PITCH) * $dbu}]
set half_pad [expr {$::env(BUMP_PAD) * $dbu / 2}]
set core  [$block getCoreArea]

proc strap_centres {net_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}

set output [open $::env(SOURCES_FILE) w]
puts $output "# =============================================================================="
puts $output "# power_sources.toml     Bump feed points, written by flow/power_sources.tcl"
puts $output "# =============================================================================="
puts $output "\[power\]"
foreach net_name {VDD VSS} y_offset {0.25 0.75} {
  set straps [strap_centres $net_name]
  set points {}
  set bumps 0
  set last_x -1e12
  foreach x $straps {
    if {$x - $last_x < $pitch - 1} {
      continue
    }
    set last_x $x
    for {set y [expr {[$core yMin] + $y_offset * $pitch}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
      incr bumps
      foreach strap $straps {
        if {abs($strap - $x) > $half_pad} {
          continue
        }
        foreach step {-0.375 -0.125 0.125 0.375} {
          set point_y [expr {$y + $step * 2 * $half_pad}]
          lappend points [format {["M9", %.3f, %.3f]} [expr {$strap / double($dbu)}] [expr {$point_y / double($dbu)}]]
        }
      }
    }
  }
  if {$bumps == 0} {
    puts "no bump found for $net_name"
    exit 1
  }
  puts $output "sources.$net_name = \["
  puts $output "  [join $points ",\n  "]"
  puts $output "\]"
  puts "$net_name: $bumps bumps, [llength $points] feed points"
}
close $output
