# ==============================================================================
# hold_causes.tcl     Hold exceptions that leave one cause open
# ==============================================================================
# Every hold pass leaves only the paths of its cause open to repair, by hold
# exceptions on the others. Shift mode is repaired in its own SDC ahead of the
# local pass, which comes last and takes what is left.
proc open_hold_cause {cause} {
  set registers [all_registers -cells]
  set flops  {}
  set macros {}
  foreach cell $registers {
    if {[get_property $cell ref_name] in $::env(MACRO_MASTERS)} {
      lappend macros $cell
    } else {
      lappend flops $cell
    }
  }
  set data_inputs [lsearch -all -inline -not -regexp [all_inputs] {core_clk|ts_clk|ring_clk|scan_clk}]

  switch $cause {
    io {
      # West inputs have 40 ps of minimum input delay, and the east neighbour
      # needs 30 ps of hold.
      set_false_path -hold -from $registers -to $registers
    }
    macro {
      # SRAM inputs need 50 ps of hold, and the regfiles' write ports are on
      # ring_clk.
      set_false_path -hold -to $flops
      set_false_path -hold -to [all_outputs]
    }
    cross {
      # core_clk and ts_clk are timed together across trees of their own.
      foreach clock {core_clk ts_clk ring_clk} {
        set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
      }
      set_false_path -hold -from $data_inputs
      set_false_path -hold -to [all_outputs]
      set_false_path -hold -to $macros
    }
    local {
      # What is left comes from skew inside one tree.
    }
    scan {
      # In shift mode the three trees hang from scan_clk, so chain links and
      # the paths between the trees need hold buffers at the fast corner.
    }
    default {
      error "unknown hold cause $cause"
    }
  }
}
