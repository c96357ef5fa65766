# ==============================================================================
# global_place.tcl     Global placement and first timing
# ==============================================================================
source flow/setup.tcl
source flow/reports.tcl
load_stage $::env(STAGE_DIR)/2_floorplan.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ------------------------------------------------------------------------------
# Density limits beside the ring row
# ------------------------------------------------------------------------------
# Over the ring banks M6 is the only horizontal layer. The read window and its
# select logic were placed in the last channel and beside bank 7, so that the
# bank data of the whole row crossed banks 6 and 7 on M6 and the first global
# route overflowed there (755 of 928 on M6). The channels keep room for the
# bank registers and their hold buffers only, and the field east of bank 7 is
# thinned, so that the window moves above the row, where M2, M4 and M6 run.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set core     [[ord::get_db_block] getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
foreach {even odd} $banks {
  set channel_box [list [expr {[[$even getBBox] xMax] / double($dbu)}] [lindex $core_box 1] \
                        [expr {[[$odd getBBox] xMin] / double($dbu)}] [expr {[[$odd getBBox] yMax] / double($dbu)}]]
  create_blockage -region $channel_box -max_density $::env(RING_CHANNEL_DENSITY)
}
set last_bank [lindex $banks end]
set east_box  [list [expr {[[$last_bank getBBox] xMax] / double($dbu)}] [lindex $core_box 1] \
                    [lindex $core_box 2] [expr {[[$last_bank getBBox] yMax] / double($dbu)}]]
create_blockage -region $east_box -max_density $::env(RING_EAST_DENSITY)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Repairs during timing-driven placement stay virtual, and the real repair
# runs once after placement.
set placement_args [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(TIMING_DRIVEN)} {
  lappend placement_args -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$placement_args

# The detailed placer takes a partial blockage for a full one and would move
# every cell out of the channels, so the limits end with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
write_db $::env(STAGE_DIR)/3_1_gpl.odb

estimate_parasitics -placement
tee -file $::env(STAGE_DIR)/3_1_gpl_timing.txt {report_clock_slack slow}
