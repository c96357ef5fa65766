# ==============================================================================
# scan_bypass.tcl     Fault: one scan flop bypassed in its chain
# ==============================================================================
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/cowra_llr/final.odb"}]
read_db $odb_file

# A flop whose QN feeds the SI of the next flop directly. The next flop then
# takes what the first one took, and the chain is one stage short.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach sink [[[$inst findITerm QN] getNet] getITerms] {
    set next [$sink getInst]
    if {[string match SDFH* [[$next getMaster] getName]] && [[$sink getMTerm] getName] eq "SI" && $next ne $inst} {
      set shift_in [[$inst findITerm SI] getNet]
      $sink disconnect
      $sink connect $shift_in
      puts "[$inst getName] bypassed, [$next getName] now shifts from [$shift_in getName]"
      write_db $odb_file
      exit 0
    }
  }
}
error "no direct chain link found"
