# ==============================================================================
# write_netlist.tcl     Final netlist for the gate-level benches
# ==============================================================================
read_db $::env(CHECK_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
