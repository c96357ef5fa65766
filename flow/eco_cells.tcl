# ==============================================================================
# eco_cells.tcl     New and resized cells of a repair on the routed database
# ==============================================================================
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# New cells are named PREFIX_N. Cells that the repair resized keep their
# names and are listed in resized_file for the route of the repaired nets.
# Every other routed cell is locked around the legalization, so that only new
# and resized cells move.
proc legalize_repair {before prefix resized_file} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst rename "${prefix}_[incr count]"
    }
  }

  set resized [open $resized_file w]
  set locked {}
  set changed 0
  dict for {name master} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      puts $resized $name
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  close $resized

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "$prefix: $count new cells, $changed resized"
}
