# ============================================================================
# eco_layout.mk : eco revision of the probe, made on the routed base
# ============================================================================

PROBE_ECO_BASE_DIR    ?= $(BUILD)/rsq_probe/base
PROBE_ECO_DIR         := $(BUILD)/rsq_probe/eco
PROBE_CELLS_DIR       := $(BUILD)/rsq_probe/eco_cells
PROBE_ECO_LEF         ?= $(BUILD)/rsq_top/base/views/rsq_probe.lef
PROBE_ECO_MAP         ?= $(PROBE_ECO_DIR)/base_spares.tsv
PROBE_ECO_REGISTERS   ?= 0
PROBE_ECO_FLOPS       ?= 0
PROBE_ECO_MOVED_LIMIT ?= 400
PROBE_ECO_GATES       ?= 60 120
PROBE_LATE_INSTANCE    = $(shell sed -n 's/^set late_change_instance *//p' flow/rsq_probe.tcl)

PROBE_ECO_STAGE   = LEVEL=rsq_probe REVISION=eco BUILD=$(BUILD) ECO_BASE_DIR=$(PROBE_ECO_BASE_DIR)
PROBE_CELLS_STAGE = LEVEL=rsq_probe REVISION=eco_cells BUILD=$(BUILD) ECO_BASE_DIR=$(PROBE_ECO_BASE_DIR)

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

# ---- metal-only change on the base's spares --------------------------------------
# The base's flow folded the late change into spares and recorded their
# connections. The change is made again by wiring alone, proved equal to the
# eco netlist before any wire is drawn, and the changed nets are routed again.
# No cell is added, removed, moved or resized, and the fill stays.
$(PROBE_ECO_DIR)/eco_route.done: $(PROBE_ECO_BASE_DIR)/final.odb $(PROBE_ECO_DIR)/eco_synth.done \
                                  flow/eco/spare_route.tcl flow/eco/edits.tcl flow/eco/eco_patch.py \
                                  flow/eco/netlist.py flow/rsq_probe.tcl $(FLOW_SCRIPTS)
	@echo "eco_route rsq_probe (spares)"
	@mkdir -p $(PROBE_ECO_DIR)/eco
	@$(PROBE_ECO_STAGE) $(PNR) flow/eco/spare_route.tcl > $(PROBE_ECO_DIR)/logs/eco_route.log 2>&1 \
	    || { tail -n 30 $(PROBE_ECO_DIR)/logs/eco_route.log; exit 1; }
	@touch $@

# The base flow's finish writes the same files from the eco route.
$(PROBE_ECO_DIR)/eco_finish.done: $(PROBE_ECO_DIR)/eco_route.done flow/finish.tcl flow/stream_gds.py
	@echo "finish rsq_probe eco"
	@$(PROBE_ECO_STAGE) $(PNR) flow/finish.tcl > $(PROBE_ECO_DIR)/logs/finish.log 2>&1 \
	    || { tail -n 30 $(PROBE_ECO_DIR)/logs/finish.log; exit 1; }
	@touch $@

.PHONY: eco-probe
eco-probe: $(PROBE_ECO_DIR)/eco_finish.done

# ---- patch, for comparison ------------------------------------------------------
# The same change computed from the netlists on the routed base, at the
# outputs of the hit select, and mapped onto the nearest free spares of each
# function (ECO_SPARE_MAPPING=nearest).
.PHONY: eco-probe-nearest
eco-probe-nearest: $(PROBE_ECO_DIR)/eco_synth.done
	@mkdir -p $(PROBE_ECO_DIR)/eco
	@$(PROBE_ECO_STAGE) ECO_PATCH_OPTIONS="--keep-base --changed-instance $(PROBE_LATE_INSTANCE)" \
	    $(PNR) flow/eco/patch.tcl > $(PROBE_ECO_DIR)/logs/eco_patch.log 2>&1 \
	    || { tail -n 30 $(PROBE_ECO_DIR)/logs/eco_patch.log; exit 1; }
	@$(PROBE_ECO_STAGE) ECO_SPARE_MAPPING=nearest $(PNR) flow/eco/spare_route.tcl \
	    > $(PROBE_ECO_DIR)/logs/eco_route_nearest.log 2>&1 \
	    || { tail -n 30 $(PROBE_ECO_DIR)/logs/eco_route_nearest.log; exit 1; }
	@rm -f $(PROBE_ECO_DIR)/eco_route.done $(PROBE_ECO_DIR)/eco_finish.done
	@cat $(PROBE_ECO_DIR)/reports/spare_route.rpt

# ---- trial mapping -------------------------------------------------------------
# The base probe placed without the late change's flow (LATE_CHANGE=0), the
# patch placed on it, each gate at the mean of its pins, and timed at SS
PROBE_TRIAL_DIR    := $(BUILD)/rsq_probe/trial
PROBE_TRIAL_STAGES := floorplan macro_place pin_place pdn scan_swap global_place scan_stitch detail_place

.PHONY: eco-trial
eco-trial: $(PROBE_ECO_DIR)/eco_synth.done
	@rm -rf $(PROBE_TRIAL_DIR) && mkdir -p $(PROBE_TRIAL_DIR)/logs $(PROBE_TRIAL_DIR)/eco
	@cp $(PROBE_ECO_BASE_DIR)/synth.v $(PROBE_TRIAL_DIR)/base.v
	@cp $(PROBE_ECO_BASE_DIR)/synth.v $(PROBE_TRIAL_DIR)/synth.v
	@for stage in $(PROBE_TRIAL_STAGES); do \
	    echo "$$stage rsq_probe (trial)"; \
	    LEVEL=rsq_probe REVISION=trial BUILD=$(BUILD) LATE_CHANGE=0 $(PNR) flow/$$stage.tcl \
	        > $(PROBE_TRIAL_DIR)/logs/$$stage.log 2>&1 || { tail -n 30 $(PROBE_TRIAL_DIR)/logs/$$stage.log; exit 1; }; \
	done
	@cp $(PROBE_ECO_DIR)/synth.v $(PROBE_TRIAL_DIR)/synth.v
	@LEVEL=rsq_probe REVISION=trial BUILD=$(BUILD) ECO_BASE_DIR=$(PROBE_TRIAL_DIR) ECO_BASE_STAGE=detail_place \
	    ECO_BASE_NETLIST=$(PROBE_TRIAL_DIR)/base.v ECO_PATCH_OPTIONS="--keep-base --changed-instance $(PROBE_LATE_INSTANCE)" \
	    $(PNR) flow/eco/patch.tcl > $(PROBE_TRIAL_DIR)/logs/patch.log 2>&1 \
	    || { tail -n 30 $(PROBE_TRIAL_DIR)/logs/patch.log; exit 1; }
	@LEVEL=rsq_probe REVISION=trial BUILD=$(BUILD) ECO_BASE_DIR=$(PROBE_TRIAL_DIR) ECO_BASE_STAGE=detail_place \
	    $(PNR) flow/eco/trial.tcl > $(PROBE_TRIAL_DIR)/logs/trial.log 2>&1 \
	    || { tail -n 30 $(PROBE_TRIAL_DIR)/logs/trial.log; exit 1; }
	@head -n 3 $(PROBE_TRIAL_DIR)/reports/trial.rpt

# ---- full-layer change -----------------------------------------------------------
# The change of release 1.1: the changed registers' cones as new cells on free
# sites, with repair free to size base cells (make eco-probe-cells).
$(PROBE_CELLS_DIR)/eco_patch.done: $(PROBE_ECO_BASE_DIR)/final.odb $(PROBE_ECO_DIR)/eco_synth.done \
                                   flow/eco/patch.tcl flow/eco/eco_patch.py flow/eco/netlist.py flow/eco/edits.tcl
	@mkdir -p $(PROBE_CELLS_DIR)/logs $(PROBE_CELLS_DIR)/eco
	@cp $(PROBE_ECO_DIR)/synth.v $(PROBE_CELLS_DIR)/synth.v
	@echo "eco_patch rsq_probe (full layers)"
	@$(PROBE_CELLS_STAGE) $(PNR) flow/eco/patch.tcl > $(PROBE_CELLS_DIR)/logs/eco_patch.log 2>&1 \
	    || { tail -n 30 $(PROBE_CELLS_DIR)/logs/eco_patch.log; exit 1; }
	@touch $@

$(PROBE_CELLS_DIR)/eco_route.done: $(PROBE_CELLS_DIR)/eco_patch.done flow/eco/route.tcl tools/pnr_hooks.tcl \
                                   constraints/rsq_probe.eco.sdc
	@echo "eco_route rsq_probe (full layers)"
	@$(PROBE_CELLS_STAGE) $(PNR) flow/eco/route.tcl > $(PROBE_CELLS_DIR)/logs/eco_route.log 2>&1 \
	    || { tail -n 30 $(PROBE_CELLS_DIR)/logs/eco_route.log; exit 1; }
	@touch $@

$(PROBE_CELLS_DIR)/eco_finish.done: $(PROBE_CELLS_DIR)/eco_route.done flow/finish.tcl flow/stream_gds.py
	@echo "finish rsq_probe (full layers)"
	@$(PROBE_CELLS_STAGE) $(PNR) flow/finish.tcl > $(PROBE_CELLS_DIR)/logs/finish.log 2>&1 \
	    || { tail -n 30 $(PROBE_CELLS_DIR)/logs/finish.log; exit 1; }
	@python3 flow/eco/frozen_except.py $(PROBE_ECO_BASE_DIR)/final.def $(PROBE_CELLS_DIR)/final.def \
	    $(PROBE_CELLS_DIR)/frozen.toml
	@touch $@

.PHONY: eco-probe-cells
eco-probe-cells: $(PROBE_CELLS_DIR)/eco_finish.done

# ---- checks --------------------------------------------------------------------
PROBE_ECO_CHAIN_LIMIT = $(shell sed -n 's/^set scan_max_length *//p' flow/rsq_probe.tcl)
PROBE_ECO_CHECK       = python3 scripts/check_eco.py --metal-only --spare-map $(PROBE_ECO_MAP) \
                        --new-registers $(PROBE_ECO_REGISTERS) --gates $(PROBE_ECO_GATES) \
                        --chain-limit $(PROBE_ECO_CHAIN_LIMIT)
PROBE_CELLS_CHECK     = python3 scripts/check_eco.py --flops $(PROBE_ECO_FLOPS) \
                        --moved-limit $(PROBE_ECO_MOVED_LIMIT) --gates $(PROBE_ECO_GATES) \
                        --chain-limit $(PROBE_ECO_CHAIN_LIMIT)

# The base's spare map, as make views writes it
$(PROBE_ECO_MAP): $(PROBE_ECO_BASE_DIR)/final.def scripts/spare_map.py
	@mkdir -p $(@D)
	@python3 scripts/spare_map.py --def $(PROBE_ECO_BASE_DIR)/final.def --out $@ > $(@D)/logs/spare_map.log 2>&1 \
	    || { tail -n 20 $(@D)/logs/spare_map.log; exit 1; }

.PHONY: eco-check eco-check-selftest eco-check-cells
eco-check: $(PROBE_ECO_MAP)
	@$(PROBE_ECO_CHECK) --base-def $(PROBE_ECO_BASE_DIR)/final.def \
	    --def $(PROBE_ECO_DIR)/final.def --netlist $(PROBE_ECO_DIR)/final.v --lef $(PROBE_ECO_LEF)

eco-check-cells:
	@$(PROBE_CELLS_CHECK) --base-def $(PROBE_ECO_BASE_DIR)/final.def \
	    --def $(PROBE_CELLS_DIR)/final.def --netlist $(PROBE_CELLS_DIR)/final.v --lef $(PROBE_ECO_LEF)

# Ten bad inputs, each of which must fail its own check: a base cell moved by
# a site, a fill cell removed, a spare wired in (the count must rise), a
# spare flip-flop's data input off its tie, a used spare flip-flop on another
# clock net, a spare that drives with tied inputs, one whose inputs left their
# ties with its output open, a map with a wrong tie net, a pin 48 nm off and
# two scan chains joined into one.
eco-check-selftest: $(PROBE_ECO_MAP)
	@python3 scripts/check_eco_selftest.py --out $(PROBE_ECO_DIR)/check_selftest \
	    --base-def $(PROBE_ECO_BASE_DIR)/final.def \
	    --def $(PROBE_ECO_DIR)/final.def --netlist $(PROBE_ECO_DIR)/final.v --lef $(PROBE_ECO_LEF) \
	    -- $(PROBE_ECO_CHECK)
