# ============================================================================
# eco_top.mk : frozen top with the eco probe's views and layout
# ============================================================================

ECO_TOP_DIR     := $(BUILD)/rsq_top/eco
ECO_TOP_VIEWS   := $(ECO_TOP_DIR)/views
BASE_TOP_DIR    := $(BUILD)/rsq_top/base
BASE_TOP_VIEWS  := $(BASE_TOP_DIR)/views
ECO_PROBE_DIR   := $(BUILD)/rsq_probe/eco
BASE_BANK_DIR   := $(BUILD)/rsq_bank/base

ECO_KIT_GDS     := $(foreach vt,R L SL,$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(ECO_TOP_VIEWS)/%: override THREADS = $(TOP_THREADS)

# ---- frozen top -------------------------------------------------------------
# The top's netlist and routed database are the base revision's, unchanged.
$(ECO_TOP_DIR)/synth.v: $(BASE_TOP_DIR)/synth.v
	@mkdir -p $(@D)
	@cp $< $@

$(ECO_TOP_DIR)/final.def: $(BASE_TOP_DIR)/final.def
	@mkdir -p $(@D)
	@cp $< $@

# ---- partition views --------------------------------------------------------
# The bank's are the base revision's. The probe's are written from the eco
# probe's routed database, one corner a session, as in the base flow.
ECO_BANK_VIEWS := $(addprefix $(ECO_TOP_VIEWS)/,rsq_bank.lef rsq_bank_SS.lib rsq_bank_TT.lib rsq_bank_FF.lib)

$(ECO_BANK_VIEWS): $(ECO_TOP_VIEWS)/%: $(BASE_TOP_VIEWS)/rsq_bank.done
	@mkdir -p $(@D)
	@cp $(BASE_TOP_VIEWS)/$* $@

$(ECO_TOP_VIEWS)/rsq_probe.done: $(ECO_PROBE_DIR)/final.odb $(ECO_PROBE_DIR)/final.spef \
                                 flow/top/abstract.tcl $(TOP_SCRIPTS)
	@mkdir -p $(ECO_TOP_VIEWS)/logs
	@for corner in SS TT FF; do \
	    echo "abstract rsq_probe eco $$corner"; \
	    PARTITION=rsq_probe PARTITION_DB=$(ECO_PROBE_DIR)/final.odb PARTITION_SPEF=$(ECO_PROBE_DIR)/final.spef \
	        VIEWS_DIR=$(ECO_TOP_VIEWS) CORNER=$$corner \
	        $(PNR) flow/top/abstract.tcl > $(ECO_TOP_VIEWS)/logs/rsq_probe_$$corner.log 2>&1 \
	        || { tail -n 30 $(ECO_TOP_VIEWS)/logs/rsq_probe_$$corner.log; exit 1; }; \
	done
	@touch $@

# ---- layout -----------------------------------------------------------------
# The base top's own stream, with the base banks and the eco probe merged in
$(ECO_TOP_DIR)/final.gds: $(BASE_TOP_DIR)/layout/final_top.gds $(BASE_BANK_DIR)/final.gds \
                          $(ECO_PROBE_DIR)/final.gds flow/top/merge_gds.py
	@mkdir -p $(@D)/logs
	@python3 flow/top/merge_gds.py $(BASE_TOP_DIR)/layout/final_top.gds $@ --top rsq_top \
	    --partition rsq_bank $(BASE_BANK_DIR)/final.gds --partition rsq_probe $(ECO_PROBE_DIR)/final.gds \
	    --kit-gds $(ECO_KIT_GDS) > $(@D)/logs/merge.log 2>&1 || { tail -n 20 $(@D)/logs/merge.log; exit 1; }
	@echo "layout $@"

.PHONY: eco-top
eco-top: $(ECO_TOP_DIR)/synth.v $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.gds \
         $(ECO_BANK_VIEWS) $(ECO_TOP_VIEWS)/rsq_probe.done eco-links

# ---- own checks of the eco hierarchy ----------------------------------------
# The bank's folder and the top's layout folder of the eco revision stand for
# the base ones, so that the checks of a revision find every level.
.PHONY: eco-links
eco-links:
	@mkdir -p $(ECO_TOP_DIR)
	@ln -sfn base $(BUILD)/rsq_bank/eco
	@ln -sfn ../base/layout $(ECO_TOP_DIR)/layout

ECO_CHECK = REVISION=eco CHECK_SIGNOFF_BANK=$(BUILD)/signoff/rsq_bank-base

.PHONY: scan-shift-eco flat-clock-eco flat-timing-final-eco checks-eco views-eco views-check-eco
.PHONY: flat-timing-final-1g0625-eco flat-timing-final-hs-eco check-ir-split-hs-eco
scan-shift-eco flat-clock-eco flat-timing-final-eco checks-eco views-eco views-check-eco \
flat-timing-final-1g0625-eco flat-timing-final-hs-eco check-ir-split-hs-eco: eco-top
	@$(MAKE) --no-print-directory $(subst -eco,,$@) $(ECO_CHECK) \
	    VIEWS_MERGED_GDS=$(ECO_TOP_DIR)/final.gds
