# ==============================================================================
# Makefile     Build targets for cowra_llr
# ==============================================================================
.DEFAULT_GOAL := place

include flow/flow.mk

include tests/tests.mk
include flow/checks/checks.mk
