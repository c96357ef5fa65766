# ==============================================================================
# own_checks.toml     Faults planted for the final-database checks
# ==============================================================================
# Each build damages the final database in the copy, and the check that
# guards against that damage must fail with the text given.

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
[[fault]]
name    = "late_clock_pin"
build   = "openroad -exit -no_init -threads 4 flow/checks/faults/late_clock_pin.tcl"
command = "make check-clock-tree"
says    = "flip-flop skew"
needs   = ["build/cowra_llr/final.odb"]

# ------------------------------------------------------------------------------
# Threshold voltage and hold buffers
# ------------------------------------------------------------------------------
[[fault]]
name    = "all_slvt"
build   = "openroad -exit -no_init -threads 4 flow/checks/faults/slvt_swap.tcl"
command = "make check-slvt"
says    = "MISS  SLVT share"
needs   = ["build/cowra_llr/final.odb"]

[[fault]]
name    = "hold_buffer_without_cause"
build   = "openroad -exit -no_init -threads 4 flow/checks/faults/hold_unnamed.tcl"
command = "make check-hold-buffers"
says    = "has no cause prefix"
needs   = ["build/cowra_llr/final.odb"]

# ------------------------------------------------------------------------------
# Scan and reset simulation
# ------------------------------------------------------------------------------
[[fault]]
name    = "scan_flop_bypassed"
build   = "openroad -exit -no_init -threads 4 flow/checks/faults/scan_bypass.tcl"
command = "make check-scan-shift"
says    = "SCAN SHIFT CHECK FAIL"
needs   = ["build/cowra_llr/final.odb", "build/cowra_llr/scan_chains.txt"]

[[fault]]
name    = "tx_valid_flop_floating"
build   = "openroad -exit -no_init -threads 4 flow/checks/faults/reset_floating.tcl"
command = "make check-reset-x"
says    = "MISS  tx_valid unknown"
needs   = ["build/cowra_llr/final.odb"]

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------
[[fault]]
name    = "chain_cut_short"
build   = "openroad -exit -no_init -threads 4 flow/checks/faults/chain_skip.tcl"
command = "make check-final-layout"
says    = "CHAIN BALANCE CHECK FAIL"
needs   = ["build/cowra_llr/final.odb", "build/cowra_llr/scan_chains.txt"]
