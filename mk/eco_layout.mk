# ============================================================================
# eco_layout.mk : eco revision of the probe, patched into the routed base
# ============================================================================

PROBE_ECO_BASE_DIR    ?= $(BUILD)/rsq_probe/base
PROBE_ECO_DIR         := $(BUILD)/rsq_probe/eco
PROBE_ECO_LEF         ?= $(BUILD)/rsq_top/base/views/rsq_probe.lef
PROBE_ECO_FLOPS       ?= 0
PROBE_ECO_MOVED_LIMIT ?= 400
PROBE_ECO_GATES       ?= 60 120

PROBE_ECO_STAGE = LEVEL=rsq_probe REVISION=eco BUILD=$(BUILD) ECO_BASE_DIR=$(PROBE_ECO_BASE_DIR)

# ---- synthesis ---------------------------------------------------------------
# The base's flow synthesizes the RTL with the late change whole (its folder
# late/), and that netlist is the eco revision's.
$(PROBE_ECO_DIR)/eco_synth.done: $(PROBE_ECO_BASE_DIR)/synth.done
	@mkdir -p $(PROBE_ECO_DIR)/logs
	@echo "synthesis   rsq_probe eco (from the base's flow)"
	@cp $(PROBE_ECO_BASE_DIR)/late/synth.v $(PROBE_ECO_DIR)/synth.v
	@rm -rf $(PROBE_ECO_DIR)/synth && cp -r $(PROBE_ECO_BASE_DIR)/late/synth $(PROBE_ECO_DIR)/synth
	@cp $(PROBE_ECO_BASE_DIR)/logs/synth_late.log $(PROBE_ECO_DIR)/logs/synth.log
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

# ---- metal-only change on spares ---------------------------------------------
# The same patch, built at the outputs of the hit select, mapped onto the base's
# spares with no cell added, removed, moved or resized (make eco-probe-spares).
PROBE_SPARES_DIR   := $(BUILD)/rsq_probe/spares
PROBE_SPARES_STAGE  = LEVEL=rsq_probe REVISION=spares BUILD=$(BUILD) ECO_BASE_DIR=$(PROBE_ECO_BASE_DIR)
PROBE_SPARES_MAP   ?= $(PROBE_SPARES_DIR)/base_spares.tsv
PROBE_SPARES_CHECK  = python3 scripts/check_eco.py --metal-only --spare-map $(PROBE_SPARES_MAP) \
                      --new-registers 0 --gates $(PROBE_ECO_GATES) --chain-limit $(PROBE_ECO_CHAIN_LIMIT)

$(PROBE_SPARES_DIR)/eco_patch.done: $(PROBE_ECO_PATCH_INPUTS)
	@mkdir -p $(PROBE_SPARES_DIR)/logs
	@cp $(PROBE_ECO_DIR)/synth.v $(PROBE_SPARES_DIR)/synth.v
	@echo "eco_patch rsq_probe (spares)"
	@$(PROBE_SPARES_STAGE) ECO_PATCH_OPTIONS="--keep-base --changed-instance $$(sed -n 's/^set late_change_instance *//p' flow/rsq_probe.tcl)" \
	    $(PNR) flow/eco/patch.tcl > $(PROBE_SPARES_DIR)/logs/eco_patch.log 2>&1 \
	    || { tail -n 30 $(PROBE_SPARES_DIR)/logs/eco_patch.log; exit 1; }
	@touch $@

$(PROBE_SPARES_DIR)/eco_route.done: $(PROBE_SPARES_DIR)/eco_patch.done flow/eco/spare_route.tcl flow/eco/edits.tcl \
                                    constraints/rsq_probe.eco.sdc
	@echo "eco_route rsq_probe (spares)"
	@$(PROBE_SPARES_STAGE) $(PNR) flow/eco/spare_route.tcl > $(PROBE_SPARES_DIR)/logs/eco_route.log 2>&1 \
	    || { tail -n 30 $(PROBE_SPARES_DIR)/logs/eco_route.log; exit 1; }
	@touch $@

$(PROBE_SPARES_DIR)/eco_finish.done: $(PROBE_SPARES_DIR)/eco_route.done flow/finish.tcl flow/stream_gds.py
	@echo "finish rsq_probe (spares)"
	@$(PROBE_SPARES_STAGE) $(PNR) flow/finish.tcl > $(PROBE_SPARES_DIR)/logs/finish.log 2>&1 \
	    || { tail -n 30 $(PROBE_SPARES_DIR)/logs/finish.log; exit 1; }
	@touch $@

$(PROBE_SPARES_MAP): $(PROBE_ECO_BASE_DIR)/finish.done scripts/spare_map.py
	@mkdir -p $(@D)
	@python3 scripts/spare_map.py --def $(PROBE_ECO_BASE_DIR)/final.def --out $@ > $(PROBE_SPARES_DIR)/logs/spare_map.log 2>&1 \
	    || { tail -n 20 $(PROBE_SPARES_DIR)/logs/spare_map.log; exit 1; }

.PHONY: eco-probe-spares eco-check-spares eco-check-spares-selftest
eco-probe-spares: $(PROBE_SPARES_DIR)/eco_finish.done

eco-check-spares: $(PROBE_SPARES_MAP)
	@$(PROBE_SPARES_CHECK) --base-def $(PROBE_ECO_BASE_DIR)/final.def --def $(PROBE_SPARES_DIR)/final.def \
	    --netlist $(PROBE_SPARES_DIR)/final.v --lef $(PROBE_ECO_LEF)

eco-check-spares-selftest: $(PROBE_SPARES_MAP)
	@python3 scripts/check_eco_selftest.py --out $(PROBE_SPARES_DIR)/check_selftest \
	    --base-def $(PROBE_ECO_BASE_DIR)/final.def \
	    --def $(PROBE_SPARES_DIR)/final.def --netlist $(PROBE_SPARES_DIR)/final.v --lef $(PROBE_ECO_LEF) \
	    -- $(PROBE_SPARES_CHECK)
