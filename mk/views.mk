# ============================================================================
# views.mk : hand-off views of a revision for chip integration
# ============================================================================

REVISION        ?= base
VIEWS_DIR       ?= $(BUILD)/views/$(REVISION)
VIEWS_THREADS   := 4
VIEWS_LEVELS    := rsq_bank rsq_probe rsq_top
VIEWS_CORNERS   := SS TT FF
VIEWS_MODES     := func shift
# Each grade's constraints, by mode and corner, under sdc/GRADE/
VIEWS_GRADES    := 1g0625 hs
views_period_1g0625 := 941.176
views_period_hs     := 888.888

# ---- inputs ----------------------------------------------------------------
# Folders that hold each level's final database, layout, netlist, parasitics
# and the log of the run that wrote them (logs/finish.log)
VIEWS_BANK      ?= $(BUILD)/rsq_bank/$(REVISION)
VIEWS_PROBE     ?= $(BUILD)/rsq_probe/$(REVISION)
VIEWS_TOP       ?= $(BUILD)/rsq_top/$(REVISION)/layout
views_source_rsq_bank  = $(VIEWS_BANK)
views_source_rsq_probe = $(VIEWS_PROBE)
views_source_rsq_top   = $(VIEWS_TOP)

# The top's own stream leaves the partitions as empty cells; the merged one
# holds their layouts.
views_gds_rsq_bank     = $(VIEWS_BANK)/final.gds
views_gds_rsq_probe    = $(VIEWS_PROBE)/final.gds
views_gds_rsq_top      = $(VIEWS_TOP)/final_top.gds
VIEWS_MERGED_GDS       ?= $(VIEWS_TOP)/final.gds

VIEWS_MANIFEST  = python3 flow/views/manifest.py

# Cell sizes for the spare map's centres
VIEWS_PLATFORM  ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
VIEWS_CELL_LEFS  = $(foreach vt,R L SL,$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(VIEWS_DIR)/%: override THREADS = $(VIEWS_THREADS)

views_inputs = $(addprefix $(views_source_$(1))/,final.odb final.spef final.v) $(views_gds_$(1)) \
               $(if $(filter rsq_top,$(1)),$(VIEWS_MERGED_GDS))
views_constraints = constraints/rsq_budget.sdc $(sort $(wildcard constraints/$(1).*.sdc))
views_mode   = $(basename $(1))
views_corner = $(subst .,,$(suffix $(1)))
# from a constraint view's stem GRADE/LEVEL.MODE.CORNER
sdc_grade    = $(firstword $(subst /, ,$(1)))
sdc_mode     = $(word 2,$(subst ., ,$(notdir $(1))))
sdc_corner   = $(word 3,$(subst ., ,$(notdir $(1))))

# ---- views and their runs --------------------------------------------------
# Each view with the log of the run that wrote it: the layout's last step for
# what is taken as it stands, this file's own sessions for the rest
views_runs = \
  $(foreach level,$(VIEWS_LEVELS), \
    gds/$(level).gds=$(views_source_$(level))/logs/finish.log \
    verilog/$(level).v=$(views_source_$(level))/logs/finish.log \
    lef/$(level).lef=$(VIEWS_DIR)/logs/abstract_$(level)_SS.log \
    spares/$(level).tsv=$(VIEWS_DIR)/logs/spares_$(level).log \
    $(foreach corner,$(VIEWS_CORNERS), \
      lib/$(level)_$(corner).lib=$(VIEWS_DIR)/logs/abstract_$(level)_$(corner).log \
      spef/$(level)_$(corner).spef=$(views_source_$(level))/logs/finish.log \
      $(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES), \
        sdc/$(grade)/$(level).$(mode).$(corner).sdc=$(VIEWS_DIR)/logs/sdc_$(grade)_$(level).$(mode).$(corner).log)))) \
  gds/rsq_top_merged.gds=$(VIEWS_TOP)/logs/finish.log

VIEWS_FILES = $(foreach run,$(views_runs),$(firstword $(subst =, ,$(run))))

# ---- rules of one level ----------------------------------------------------
# $(1) level, $(2) partitions' timing views that its sessions read, by corner
define views_level

# The layout's files are summed once; the sessions' sums take that sum with
# their own scripts and constraints.
$(VIEWS_DIR)/sums/$(1).layout.sum: FORCE
	$$(call write_sum,$$(call views_inputs,$(1)))

$(VIEWS_DIR)/sums/$(1).abstract.sum: FORCE | $(VIEWS_DIR)/sums/$(1).layout.sum
	$$(call write_sum,$(VIEWS_DIR)/sums/$(1).layout.sum flow/views/abstract.tcl flow/top/abstract.tcl \
	    flow/top/settings.tcl $$(call views_constraints,$(1)))

$(VIEWS_DIR)/sums/$(1).sdc.sum: FORCE | $(VIEWS_DIR)/sums/$(1).layout.sum
	$$(call write_sum,$(VIEWS_DIR)/sums/$(1).layout.sum flow/views/sdc.tcl flow/top/settings.tcl \
	    $$(call views_constraints,$(1)))

# layout and netlist as the layout's last step wrote them
$(VIEWS_DIR)/gds/$(1).gds: $(VIEWS_DIR)/sums/$(1).layout.sum
	@mkdir -p $$(@D)
	@cp $$(views_gds_$(1)) $$@

$(VIEWS_DIR)/verilog/$(1).v: $(VIEWS_DIR)/sums/$(1).layout.sum
	@mkdir -p $$(@D)
	@cp $$(views_source_$(1))/final.v $$@

# Spare cells with their nearest units and tie nets, from the layout's DEF
$(VIEWS_DIR)/sums/$(1).spares.sum: FORCE
	$$(call write_sum,$$(views_source_$(1))/final.def scripts/spare_map.py $$(VIEWS_CELL_LEFS))

$(VIEWS_DIR)/spares/$(1).tsv: $(VIEWS_DIR)/sums/$(1).spares.sum
	@mkdir -p $$(@D) $(VIEWS_DIR)/logs
	@echo "views spares $(1)"
	@python3 scripts/spare_map.py --def $$(views_source_$(1))/final.def $$(addprefix --lef ,$$(VIEWS_CELL_LEFS)) \
	    --out $$@ > $(VIEWS_DIR)/logs/spares_$(1).log 2>&1 \
	    || { rm -f $$@; tail -n 30 $(VIEWS_DIR)/logs/spares_$(1).log; exit 1; }

# ASAP7 has one set of extraction rules, so the level's one extraction holds
# for every corner; it is written once under each corner's name.
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/$(1)_$(corner).spef): \
$(VIEWS_DIR)/spef/$(1)_%.spef: $(VIEWS_DIR)/sums/$(1).layout.sum
	@mkdir -p $$(@D)
	@cp $$(views_source_$(1))/final.spef $$@

# Abstract and timing view, one session a corner as for the partitions'
# views at the top; each session writes into a folder of its own.
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/$(1)_$(corner).lib): \
$(VIEWS_DIR)/lib/$(1)_%.lib: $(VIEWS_DIR)/sums/$(1).abstract.sum $(2)
	@mkdir -p $$(@D) $(VIEWS_DIR)/logs
	@echo "views abstract $(1) $$*"
	@PARTITION=$(1) PARTITION_DB=$$(views_source_$(1))/final.odb PARTITION_SPEF=$$(views_source_$(1))/final.spef \
	    VIEWS_DIR=$(VIEWS_DIR)/abstract/$(1)_$$* CORNER=$$* BLOCK_LIBS="$$(filter $(VIEWS_DIR)/lib/%,$$^)" \
	    $$(PNR) flow/views/abstract.tcl > $(VIEWS_DIR)/logs/abstract_$(1)_$$*.log 2>&1 \
	    || { tail -n 30 $(VIEWS_DIR)/logs/abstract_$(1)_$$*.log; exit 1; }
	@cp $(VIEWS_DIR)/abstract/$(1)_$$*/$(1)_$$*.lib $$@

$(VIEWS_DIR)/lef/$(1).lef: $(VIEWS_DIR)/lib/$(1)_SS.lib
	@mkdir -p $$(@D)
	@cp $(VIEWS_DIR)/abstract/$(1)_SS/$(1).lef $$@

# Constraints of each grade, mode and corner, from a session with that corner
# alone and the grade's clk period
$(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
    $(VIEWS_DIR)/sdc/$(grade)/$(1).$(mode).$(corner).sdc))): \
$(VIEWS_DIR)/sdc/%.sdc: $(VIEWS_DIR)/sums/$(1).sdc.sum $(foreach corner,$(VIEWS_CORNERS),$(subst %,$(corner),$(2)))
	@mkdir -p $$(@D) $(VIEWS_DIR)/logs
	@echo "views sdc $(1) $$(call sdc_grade,$$*) $$(call sdc_mode,$$*) $$(call sdc_corner,$$*)"
	@LEVEL=$(1) MODE=$$(call sdc_mode,$$*) CORNER=$$(call sdc_corner,$$*) SDC_OUT=$$@ \
	    CLK_PERIOD=$$(views_period_$$(call sdc_grade,$$*)) \
	    LEVEL_DB=$$(views_source_$(1))/final.odb LEVEL_SPEF=$$(views_source_$(1))/final.spef \
	    BLOCK_LIBS="$$(filter %_$$(call sdc_corner,$$*).lib,$$(filter $(VIEWS_DIR)/lib/%,$$^))" \
	    $$(PNR) flow/views/sdc.tcl > $(VIEWS_DIR)/logs/sdc_$$(subst /,_,$$*).log 2>&1 \
	    || { rm -f $$@; tail -n 30 $(VIEWS_DIR)/logs/sdc_$$(subst /,_,$$*).log; exit 1; }

endef

$(eval $(call views_level,rsq_bank))
$(eval $(call views_level,rsq_probe))
$(eval $(call views_level,rsq_top,$(VIEWS_DIR)/lib/rsq_bank_%.lib $(VIEWS_DIR)/lib/rsq_probe_%.lib))

$(VIEWS_DIR)/gds/rsq_top_merged.gds: $(VIEWS_DIR)/sums/rsq_top.layout.sum
	@mkdir -p $(@D)
	@cp $(VIEWS_MERGED_GDS) $@

# ---- manifest and check ----------------------------------------------------
$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	@$(VIEWS_MANIFEST) write --views $(VIEWS_DIR) --revision $(REVISION) $(strip $(views_runs)) > $@.new
	@mv $@.new $@
	@echo "views $(VIEWS_DIR), $(words $(VIEWS_FILES)) files, listed in $@"

.PHONY: views views-check
views: $(VIEWS_DIR)/manifest.txt

views-check:
	@$(VIEWS_MANIFEST) check --views $(VIEWS_DIR) --merged gds/rsq_top_merged.gds \
	    --partition rsq_bank=gds/rsq_bank.gds --partition rsq_probe=gds/rsq_probe.gds $(VIEWS_FILES)
