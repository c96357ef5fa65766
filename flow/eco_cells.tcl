# ==============================================================================
# eco_cells.tcl     Changed cells and nets of a repair on the routed database
# ==============================================================================
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# New cells are named PREFIX_N, numbered on from any cell of that name. Every
# other routed cell that kept its master is locked around the legalization,
# so that only new and resized cells move. The nets to route again are
# written to nets_file: those whose pins changed and those on a new or
# resized cell.
proc legalize_repair {masters_before pins_before prefix nets_file} {
  set block [ord::get_db_block]
  set count 0
  set moved {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters_before [$inst getName]]} {
      while {[$block findInst "${prefix}_[incr count]"] ne "NULL"} {}
      $inst rename "${prefix}_$count"
      lappend moved $inst
    }
  }

  set locked {}
  set resized 0
  dict for {name master} $masters_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend moved $inst
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets [dict create]
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set nets $name 1
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  set file [open $nets_file w]
  puts $file [join [dict keys $nets] "\n"]
  close $file
  puts "$prefix: $count new cells, $resized resized, [dict size $nets] nets to route again"
}
