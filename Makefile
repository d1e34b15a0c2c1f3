# ============================================================================
# Makefile : Tazawa-RSQ build, test, layout and sign-off
# ============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := help
BUILD        ?= build
# The clk period (ps) of the layouts that the flow builds. One set of layouts,
# built at the high-speed grade's 888.888 ps, carries both grades; 941.176
# builds them with release 1.3's settings at 1.0625 GHz. The constraints read
# it from the environment.
CLK_PERIOD   ?= 888.888
export CLK_PERIOD

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: bench model synth floorplan place signoff ci"
