# ==============================================================================
# hold_unnamed.tcl     Fault: one hold buffer loses its cause prefix
# ==============================================================================
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/cowra_llr/final.odb"}]
read_db $odb_file

set renamed ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold_*_* [$inst getName]]} {
    set renamed [$inst getName]
    $inst rename hold900001
    break
  }
}
if {$renamed eq ""} {
  error "no hold buffer found"
}
puts "$renamed renamed to hold900001"
write_db $odb_file
