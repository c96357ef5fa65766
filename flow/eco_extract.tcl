# ==============================================================================
# eco_extract.tcl     Parasitics of the routed database for hold repair
# ==============================================================================
source flow/setup.tcl
read_db $::env(STAGE_DIR)/5_2_route.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/5_3_route.spef
