# ============================================================================
# tools.mk : the team's tools and how each step calls them
# ============================================================================

# ---- programs ---------------------------------------------------------------
SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr
SIM_TOOL     ?= poppy
EQUIV_TOOL   ?= eqcheck
STA_TOOL     ?= sta
IMAGE_TOOL   ?= openroad

# ---- step commands ----------------------------------------------------------
# Synthesis runs the Tcl script beside this file
SYNTH        = $(SYNTH_TOOL)
# Layout stages run OpenROAD Tcl scripts: $(PNR) script.tcl
PNR          = $(PNR_TOOL) -exit -no_init -threads $(THREADS)
# Procedures for the steps that use the router's own commands
export PNR_HOOKS := tools/pnr_hooks.tcl
# Four-state simulation of a file list: $(SIM_RUN) -f LIST --top TOP --seed N
SIM_RUN      = $(SIM_TOOL) sim
# The same on a fixed thread count: $(call SIM_FOUR_STATE,list,top,threads)
SIM_FOUR_STATE   = $(SIM_RUN) -f $(1) --top $(2) --seed 1 --threads $(3) --timescale 1ns/1ps
# Two-state from start values drawn from seed $(4) in module $(5), with the
# design's assertions on: $(call SIM_RANDOM_START,list,top,threads,seed,module)
SIM_RANDOM_START = $(call SIM_FOUR_STATE,$(1),$(2),$(3)) --two-state=random:$(4) --two-state-module $(5)
# Two-state compiled simulation with Verilator options
SIM_VERILATE = $(SIM_TOOL) verilate
EQUIV        = $(EQUIV_TOOL)

THREADS      ?= 8
