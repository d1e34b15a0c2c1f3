# ============================================================================
# Makefile : Tazawa-RSQ build, test, layout and sign-off
# ============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := help
BUILD        ?= build

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: bench model synth floorplan place signoff ci"
