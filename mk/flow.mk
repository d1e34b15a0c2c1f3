# ============================================================================
# flow.mk : synthesis and placement of each level, stage by stage
# ============================================================================

REVISION     ?= base
FLOW_LEVELS  := rsq_bank rsq_probe rsq_top
# The top is laid out by its own flow once the partitions' views exist.
PLACE_LEVELS := rsq_bank rsq_probe
ROUTE_LEVELS := rsq_bank rsq_probe
CI_THREADS   := 4

# Make includes of the tool folder beside tools.mk
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

level_dir = $(BUILD)/$(1)/$(REVISION)

# Placement and routing repeat exactly only on the same number of threads,
# so each partition runs on a fixed count.
$(BUILD)/rsq_bank/%:  override THREADS = 4
$(BUILD)/rsq_probe/%: override THREADS = 8

.PHONY: FORCE
FORCE:

# ---- content sums ----------------------------------------------------------
# A period other than the 1.0625 GHz grade's enters every sum, so that a
# folder's stages run again when the period changes.
period_sum = $(if $(filter-out 941.176,$(CLK_PERIOD)),echo "clk period $(CLK_PERIOD)";)

# A stage runs again when the content of its inputs changes, not their dates:
# its sum file is rewritten only when the sum differs, and the stage depends on
# that file.
define write_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); $(period_sum) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FLOW_SCRIPTS = flow/platform.tcl flow/load.tcl

# ---- rules of one level ----------------------------------------------------
# $(1) level; synthesis
define level_rules

$(call level_dir,$(1))/synth.sum: FORCE
	$$(call write_sum,$$(sort $$(wildcard rtl/*.sv)) tools/synth.tcl flow/platform.tcl flow/$(1).tcl \
	    constraints/rsq_budget.sdc constraints/$(1).func.sdc)

$(call level_dir,$(1))/synth.done: $(call level_dir,$(1))/synth.sum
	@mkdir -p $(call level_dir,$(1))/logs
	@echo "synthesis   $(1)"
	@THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(call level_dir,$(1)) \
	    > $(call level_dir,$(1))/logs/synth.log 2>&1 \
	    || { tail -n 30 $(call level_dir,$(1))/logs/synth.log; exit 1; }
	@touch $$@

.PHONY: synth-$(1)
synth-$(1): $(call level_dir,$(1))/synth.done

endef

# $(1) level; each placement stage from the one before it
define place_rules

$(call stage_rules,$(1),floorplan,synth.v,synth)
$(call stage_rules,$(1),macro_place,floorplan.odb,floorplan)
$(call stage_rules,$(1),pin_place,macro_place.odb,macro_place)
$(call stage_rules,$(1),pdn,pin_place.odb,pin_place)
$(call stage_rules,$(1),scan_swap,pdn.odb,pdn)
$(if $(filter rsq_probe,$(1)),
$(call stage_rules,$(1),late_change,scan_swap.odb,scan_swap,flow/eco/edits.tcl flow/eco/eco_patch.py \
    flow/eco/netlist.py $(call level_dir,$(1))/synth.v $(call level_dir,$(1))/late/synth.v)
$(call stage_rules,$(1),global_place,late_change.odb,late_change,flow/spares.tcl),
$(call stage_rules,$(1),global_place,scan_swap.odb,scan_swap,flow/spares.tcl))
$(call stage_rules,$(1),scan_stitch,global_place.odb,global_place)
$(call stage_rules,$(1),detail_place,scan_stitch.odb,scan_stitch,flow/spares.tcl)

.PHONY: place-$(1)
place-$(1): detail_place-$(1)

.PHONY: picture-$(1)
picture-$(1): $(call level_dir,$(1))/detail_place.png

$(call level_dir,$(1))/detail_place.png: $(call level_dir,$(1))/detail_place.done flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen LEVEL=$(1) REVISION=$(REVISION) BUILD=$(BUILD) \
	    $(IMAGE_TOOL) -exit -no_init flow/picture.tcl > $(call level_dir,$(1))/logs/picture.log 2>&1 \
	    || { tail -n 20 $(call level_dir,$(1))/logs/picture.log; exit 1; }
	@echo "picture     $$@"

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(call level_dir,$(1))/$$(CHECK_STAGE).done
	@LEVEL=$(1) REVISION=$(REVISION) BUILD=$(BUILD) STAGE=$$(CHECK_STAGE) \
	    $(IMAGE_TOOL) -exit -no_init scripts/check_floorplan.tcl

# The probe's stitched netlist carries the late change (late_change stage), so
# its equivalence with rtl/ is judged by sign-off on the final netlist.
.PHONY: equiv-$(1)
equiv-$(1): $(call level_dir,$(1))/scan_stitch.done
	@echo "equivalence $(1)"
	@$$(EQUIV_CHECK) $(1) $(call level_dir,$(1)) $(call level_dir,$(1))/scan_stitch.v \
	    > $(call level_dir,$(1))/logs/equiv.log 2>&1 \
	    || { tail -n 30 $(call level_dir,$(1))/logs/equiv.log; exit 1; }
	@tail -n 3 $(call level_dir,$(1))/logs/equiv.log

endef

# $(1) level; clock tree, routing, fill and the GDS
define route_rules

$(call stage_rules,$(1),cts,detail_place.odb,detail_place,flow/scan_order.tcl flow/eco/edits.tcl)
$(call stage_rules,$(1),route,cts.odb,cts,flow/spares.tcl flow/hold_trim.tcl flow/port_buffers.tcl)
$(call stage_rules,$(1),finish,route.odb,route,flow/stream_gds.py)

.PHONY: route-$(1)
route-$(1): finish-$(1)

.PHONY: picture-final-$(1)
picture-final-$(1): $(call level_dir,$(1))/final.png

$(call level_dir,$(1))/final.png: $(call level_dir,$(1))/finish.done flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen LEVEL=$(1) REVISION=$(REVISION) BUILD=$(BUILD) STAGE=final \
	    $(IMAGE_TOOL) -exit -no_init flow/picture.tcl > $(call level_dir,$(1))/logs/picture_final.log 2>&1 \
	    || { tail -n 20 $(call level_dir,$(1))/logs/picture_final.log; exit 1; }
	@echo "picture     $$@"

endef

# $(1) level, $(2) stage, $(3) input file, $(4) stage before, $(5) other scripts
define stage_rules

$(call level_dir,$(1))/$(2).sum: FORCE | $(call level_dir,$(1))/$(4).done
	$$(call write_sum,flow/$(2).tcl $$(FLOW_SCRIPTS) flow/$(1).tcl constraints/rsq_budget.sdc \
	    constraints/$(1).func.sdc $(call level_dir,$(1))/$(3) $(5))

$(call level_dir,$(1))/$(2).done: $(call level_dir,$(1))/$(2).sum
	@echo "$(2) $(1)"
	@LEVEL=$(1) REVISION=$(REVISION) BUILD=$(BUILD) $(PNR) flow/$(2).tcl \
	    > $(call level_dir,$(1))/logs/$(2).log 2>&1 \
	    || { tail -n 30 $(call level_dir,$(1))/logs/$(2).log; exit 1; }
	@touch $$@

.PHONY: $(2)-$(1)
$(2)-$(1): $(call level_dir,$(1))/$(2).done

endef

CHECK_STAGE ?= scan_stitch

$(foreach level,$(filter-out rsq_probe,$(FLOW_LEVELS)),$(eval $(call level_rules,$(level))))

# ---- the probe's netlist ---------------------------------------------------
# The probe's netlist is built for the late change. The RTL with the late
# change (eco/rtl.patch) is synthesized whole, so that the logic around the
# hit select, alloc_ack_outstanding and its compares among it, is kept and
# timed as the change needs it. This revision's own hit select, synthesized
# from rtl/, then replaces that module, whose ports are those of the text in
# both. The late change is then the hit select alone.
PROBE_DIR         := $(BUILD)/rsq_probe/base
PROBE_LATE_DIR    := $(PROBE_DIR)/late
PROBE_OWN_DIR     := $(PROBE_DIR)/own
PROBE_SPLICE      := rsq_probe_hit_select

$(PROBE_DIR)/synth.sum: FORCE
	$(call write_sum,$(sort $(wildcard rtl/*.sv)) eco/rtl.patch tools/synth.tcl flow/platform.tcl \
	    flow/rsq_probe.tcl constraints/rsq_budget.sdc constraints/rsq_probe.func.sdc flow/eco/splice.py)

$(PROBE_DIR)/synth.done: $(PROBE_DIR)/synth.sum
	@mkdir -p $(PROBE_DIR)/logs $(PROBE_OWN_DIR)
	@$(MAKE) --no-print-directory eco-src ECO_DIR=$(PROBE_LATE_DIR)/sources > $(PROBE_DIR)/logs/late_sources.log
	@rm -rf $(PROBE_LATE_DIR)/root && mkdir -p $(PROBE_LATE_DIR)/root
	@for folder in flow constraints tools; do ln -s $(CURDIR)/$$folder $(PROBE_LATE_DIR)/root/$$folder; done
	@ln -s $(abspath $(PROBE_LATE_DIR))/sources/src/rtl $(PROBE_LATE_DIR)/root/rtl
	@echo "synthesis   rsq_probe (late change)"
	@cd $(PROBE_LATE_DIR)/root && THREADS=$(THREADS) $(SYNTH) tools/synth.tcl rsq_probe $(abspath $(PROBE_LATE_DIR)) \
	    > $(abspath $(PROBE_DIR))/logs/synth_late.log 2>&1 \
	    || { tail -n 30 $(abspath $(PROBE_DIR))/logs/synth_late.log; exit 1; }
	@echo "synthesis   rsq_probe"
	@THREADS=$(THREADS) $(SYNTH) tools/synth.tcl rsq_probe $(PROBE_OWN_DIR) > $(PROBE_DIR)/logs/synth.log 2>&1 \
	    || { tail -n 30 $(PROBE_DIR)/logs/synth.log; exit 1; }
	@python3 flow/eco/splice.py --base $(PROBE_LATE_DIR)/synth.v --eco $(PROBE_OWN_DIR)/synth.v \
	    --module $(PROBE_SPLICE) --output $(PROBE_DIR)/synth.v > $(PROBE_DIR)/logs/splice.log
	@rm -rf $(PROBE_DIR)/synth && cp -r $(PROBE_LATE_DIR)/synth $(PROBE_DIR)/synth
	@touch $@

.PHONY: synth-rsq_probe
synth-rsq_probe: $(PROBE_DIR)/synth.done
$(foreach level,$(PLACE_LEVELS),$(eval $(call place_rules,$(level))))
$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_rules,$(level))))

# ---- continuous integration ------------------------------------------------
# The bank's flow through global placement and stitching on four threads, then
# the equivalence of that netlist with the RTL.
.PHONY: ci-flow
ci-flow:
	@$(MAKE) --no-print-directory THREADS=$(CI_THREADS) scan_stitch-rsq_bank
	@$(MAKE) --no-print-directory THREADS=$(CI_THREADS) equiv-rsq_bank

# ---- all levels ------------------------------------------------------------
.PHONY: synth floorplan place route
synth: $(addprefix synth-,$(FLOW_LEVELS))
floorplan: $(addprefix floorplan-,$(PLACE_LEVELS))
place: $(addprefix place-,$(PLACE_LEVELS))
route: $(addprefix route-,$(ROUTE_LEVELS))
