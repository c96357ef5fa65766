# ==============================================================================
# chain_skip.tcl     Fault: 200 flops cut out of one scan chain
# ==============================================================================
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/cowra_llr/final.odb"}]
read_db $odb_file

# The next scan flop along a chain, through any hold buffers
proc next_flop {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set found [next_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set gate  [[ord::get_db_block] findInst scan_in_gate_0]
set first [[next_flop [[$gate findITerm Y] getNet] 4] getInst]
set flop $first
for {set step 0} {$step < 200} {incr step} {
  set shift_in [next_flop [[$flop findITerm QN] getNet] 4]
  if {$shift_in eq ""} {
    error "chain ends after $step flops from [$first getName]"
  }
  set flop [$shift_in getInst]
}
set source [[$first findITerm SI] getNet]
$shift_in disconnect
$shift_in connect $source
puts "200 flops from [$first getName] cut out, [$flop getName] now shifts from [$source getName]"
write_db $odb_file
