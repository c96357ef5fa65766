# ==============================================================================
# eco_extract.tcl     Parasitics of the routed database for hold repair
# ==============================================================================
source flow/setup.tcl
read_db $::env(STAGE_DIR)/5_2_route.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nets named like an instance
# ------------------------------------------------------------------------------
# The tree scripts name each buffer's output net like the buffer. OpenSTA
# reads an internal node of such a net in a SPEF (name:N) as a pin of the
# instance, does not find it (STA-1652) and drops the net's parasitics, so
# the clock and scan enable trees of r24 read as bare pins. Those nets are
# renamed before extraction.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"
write_db $::env(STAGE_DIR)/5_3_extract.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/5_3_route.spef
