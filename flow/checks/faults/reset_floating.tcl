# ==============================================================================
# reset_floating.tcl     Fault: the tx_valid flop loses its data input
# ==============================================================================
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/cowra_llr/final.odb"}]
read_db $odb_file
set block [ord::get_db_block]

# Back from the port through single-input cells to the flop
set net [[$block findBTerm tx_valid] getNet]
set flop ""
for {set depth 0} {$depth < 10 && $flop eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    break
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    set flop $driver
    break
  }
  set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1} {
    break
  }
  set net [[lindex $inputs 0] getNet]
}
if {$flop eq ""} {
  error "no flop found behind tx_valid"
}

# An undriven D is Z in the four-state simulation, so the flop holds X.
set data [$flop findITerm D]
$data disconnect
$data connect [odb::dbNet_create $block fault_floating_data]
puts "D of [$flop getName] left undriven"
write_db $odb_file
