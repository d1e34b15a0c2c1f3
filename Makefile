# ============================================================================
# Makefile : Tazawa-RSQ build, test, layout and sign-off
# ============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := help
BUILD        ?= build
# The clk period (ps) of the layouts that the flow builds: 941.176 for the
# 1.0625 GHz grade, 888.888 for the high-speed grade. The constraints read it
# from the environment.
CLK_PERIOD   ?= 941.176
export CLK_PERIOD

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: bench model synth floorplan place signoff ci"
