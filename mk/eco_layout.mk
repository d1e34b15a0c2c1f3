# ============================================================================
# eco_layout.mk : eco revision of the probe, patched into the routed base
# ============================================================================

PROBE_ECO_BASE_DIR    ?= $(BUILD)/rsq_probe/base
PROBE_ECO_DIR         := $(BUILD)/rsq_probe/eco
PROBE_ECO_SOURCES     := $(PROBE_ECO_DIR)/sources
PROBE_ECO_SYNTH_ROOT  := $(PROBE_ECO_DIR)/synth_root
PROBE_ECO_LEF         ?= $(BUILD)/rsq_top/base/views/rsq_probe.lef
PROBE_ECO_FLOPS       ?= 0
PROBE_ECO_MOVED_LIMIT ?= 400
PROBE_ECO_GATES       ?= 60 120

PROBE_ECO_STAGE = LEVEL=rsq_probe REVISION=eco BUILD=$(BUILD) ECO_BASE_DIR=$(PROBE_ECO_BASE_DIR)

# ---- synthesis ---------------------------------------------------------------
# The patched RTL is synthesized by the flow's own script, run from a folder
# whose rtl/ holds the patched copy and whose other folders are the
# repository's.
$(PROBE_ECO_DIR)/eco_synth.sum: FORCE
	$(call write_sum,eco/rtl.patch $(sort $(wildcard rtl/*.sv)) tools/synth.tcl flow/platform.tcl \
	    flow/rsq_probe.tcl constraints/rsq_budget.sdc constraints/rsq_probe.func.sdc)

$(PROBE_ECO_DIR)/eco_synth.done: $(PROBE_ECO_DIR)/eco_synth.sum
	@mkdir -p $(PROBE_ECO_DIR)/logs
	@$(MAKE) --no-print-directory eco-src ECO_DIR=$(PROBE_ECO_SOURCES) > $(PROBE_ECO_DIR)/logs/sources.log
	@rm -rf $(PROBE_ECO_SYNTH_ROOT) && mkdir -p $(PROBE_ECO_SYNTH_ROOT)
	@for folder in flow constraints tools; do ln -s $(CURDIR)/$$folder $(PROBE_ECO_SYNTH_ROOT)/$$folder; done
	@ln -s $(abspath $(PROBE_ECO_SOURCES))/src/rtl $(PROBE_ECO_SYNTH_ROOT)/rtl
	@echo "synthesis   rsq_probe eco"
	@cd $(PROBE_ECO_SYNTH_ROOT) && THREADS=$(THREADS) $(SYNTH) tools/synth.tcl rsq_probe $(abspath $(PROBE_ECO_DIR)) \
	    > $(abspath $(PROBE_ECO_DIR))/logs/synth.log 2>&1 \
	    || { tail -n 30 $(abspath $(PROBE_ECO_DIR))/logs/synth.log; exit 1; }
	@touch $@

# ---- patch, route and finish ---------------------------------------------------
PROBE_ECO_PATCH_INPUTS = $(PROBE_ECO_BASE_DIR)/final.odb $(PROBE_ECO_BASE_DIR)/synth.v \
                         $(PROBE_ECO_DIR)/eco_synth.done flow/eco/patch.tcl flow/eco/eco_patch.py \
                         flow/eco/netlist.py flow/rsq_probe.tcl $(FLOW_SCRIPTS)

$(PROBE_ECO_DIR)/eco_patch.done: $(PROBE_ECO_PATCH_INPUTS)
	@echo "eco_patch rsq_probe"
	@$(PROBE_ECO_STAGE) $(PNR) flow/eco/patch.tcl > $(PROBE_ECO_DIR)/logs/eco_patch.log 2>&1 \
	    || { tail -n 30 $(PROBE_ECO_DIR)/logs/eco_patch.log; exit 1; }
	@touch $@

$(PROBE_ECO_DIR)/eco_route.done: $(PROBE_ECO_DIR)/eco_patch.done flow/eco/route.tcl tools/pnr_hooks.tcl \
                                  constraints/rsq_probe.eco.sdc
	@echo "eco_route rsq_probe"
	@$(PROBE_ECO_STAGE) $(PNR) flow/eco/route.tcl > $(PROBE_ECO_DIR)/logs/eco_route.log 2>&1 \
	    || { tail -n 30 $(PROBE_ECO_DIR)/logs/eco_route.log; exit 1; }
	@touch $@

# The base flow's finish writes the same files from the eco route.
$(PROBE_ECO_DIR)/eco_finish.done: $(PROBE_ECO_DIR)/eco_route.done flow/finish.tcl flow/stream_gds.py
	@echo "finish rsq_probe eco"
	@$(PROBE_ECO_STAGE) $(PNR) flow/finish.tcl > $(PROBE_ECO_DIR)/logs/finish.log 2>&1 \
	    || { tail -n 30 $(PROBE_ECO_DIR)/logs/finish.log; exit 1; }
	@touch $@

# The base cells that the patch removed, for the sign-off's [frozen] table.
# The committed copy in signoff/ is what sign-off reads, so that the
# configuration can be read before any layout; it must equal this one.
PROBE_ECO_FROZEN := signoff/rsq_probe_eco.frozen.toml

$(PROBE_ECO_DIR)/frozen.toml: $(PROBE_ECO_DIR)/eco_finish.done flow/eco/frozen_except.py
	@python3 flow/eco/frozen_except.py $(PROBE_ECO_BASE_DIR)/final.def $(PROBE_ECO_DIR)/final.def $@
	@cmp -s $@ $(PROBE_ECO_FROZEN) || { \
	    echo "eco-probe: $(PROBE_ECO_FROZEN) differs from the list this layout needs, $@"; exit 1; }

.PHONY: eco-probe
eco-probe: $(PROBE_ECO_DIR)/frozen.toml

# ---- checks --------------------------------------------------------------------
PROBE_ECO_CHAIN_LIMIT = $(shell sed -n 's/^set scan_max_length *//p' flow/rsq_probe.tcl)
PROBE_ECO_CHECK       = python3 scripts/check_eco.py --flops $(PROBE_ECO_FLOPS) \
                        --moved-limit $(PROBE_ECO_MOVED_LIMIT) --gates $(PROBE_ECO_GATES) \
                        --chain-limit $(PROBE_ECO_CHAIN_LIMIT)

.PHONY: eco-check
eco-check:
	@$(PROBE_ECO_CHECK) --base-def $(PROBE_ECO_BASE_DIR)/final.def \
	    --def $(PROBE_ECO_DIR)/final.def --netlist $(PROBE_ECO_DIR)/final.v --lef $(PROBE_ECO_LEF)

# Four bad inputs, each of which must fail its own check: 401 base cells
# moved, one flip-flop more than the patch adds, a pin 48 nm off and two scan
# chains joined into one.
.PHONY: eco-check-selftest
eco-check-selftest:
	@python3 scripts/check_eco_selftest.py --out $(PROBE_ECO_DIR)/check_selftest \
	    --base-def $(PROBE_ECO_BASE_DIR)/final.def \
	    --def $(PROBE_ECO_DIR)/final.def --netlist $(PROBE_ECO_DIR)/final.v --lef $(PROBE_ECO_LEF) \
	    -- $(PROBE_ECO_CHECK)
