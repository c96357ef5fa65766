# ==============================================================================
# slvt_swap.tcl     Fault: every standard cell swapped to SLVT
# ==============================================================================
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/cowra_llr/final.odb"}]
read_db $odb_file
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"
write_db $odb_file
