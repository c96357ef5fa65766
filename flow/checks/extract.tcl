# ==============================================================================
# extract.tcl     Parasitics of the routed database
# ==============================================================================
read_db $::env(CHECK_ODB)

# An unrouted database extracts to nothing, which would time every net as
# ideal wire.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "MISS  $::env(CHECK_ODB) has no routed wires"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
puts "$routed routed nets extracted to $::env(CHECK_SPEF)"
