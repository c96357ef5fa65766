# ==============================================================================
# late_clock_pin.tcl     Fault: six delay cells ahead of one clock pin
# ==============================================================================
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/cowra_llr/final.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# A core_clk flop of the frame generator
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_frame_generator.* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no frame generator flop found"
}

set clock_pin [$flop findITerm CLK]
set net       [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set stage 1} {$stage <= 6} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master "fault_clock_delay_$stage"]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block "fault_clock_delay_$stage"]
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
puts "six delay cells ahead of [$flop getName]/CLK"
write_db $odb_file
