# ============================================================================
# top.mk : hierarchical layout of rsq_top on the partitions' abstracts
# ============================================================================

REVISION        ?= base
TOP_DIR         := $(BUILD)/rsq_top/$(REVISION)
TOP_LAYOUT      ?= $(TOP_DIR)/layout
TOP_VIEWS       ?= $(TOP_DIR)/views
TOP_NETLIST     ?= $(TOP_DIR)/synth.v
PARTITION_STAGE ?= final
# Folder that holds the partitions' level folders; a frozen copy keeps the
# top still while the partitions are laid out again
PARTITION_BUILD ?= $(BUILD)
BANK_LEF        ?= $(TOP_VIEWS)/rsq_bank.lef
PROBE_LEF       ?= $(TOP_VIEWS)/rsq_probe.lef
TOP_SDC         ?= constraints/rsq_top.func.sdc
TOP_SCRIPTS     := flow/top/settings.tcl
TOP_THREADS     := 4
FLAT_CORNERS    ?= SS FF
FLAT_MODES      ?= func shift
# Top parasitics for flat timing: place (estimated on M6), groute or final
# (extracted); the first two time the placed netlist
FLAT_STAGE      ?= place
FLAT_NETLIST    ?= $(TOP_LAYOUT)/$(if $(filter final,$(FLAT_STAGE)),final,place).v
IMAGE_SCALE     ?= convert

# Placement and global routing give the same result only on the same number
# of threads, so every step of the top runs on a fixed count.
$(TOP_LAYOUT)/% $(TOP_VIEWS)/%: override THREADS = $(TOP_THREADS)
flat-timing: override THREADS = $(TOP_THREADS)

TOP_VIEWS_DONE  := $(TOP_VIEWS)/rsq_bank.done $(TOP_VIEWS)/rsq_probe.done
PARTITION_GDS   ?= $(PARTITION_BUILD)/rsq_bank/$(REVISION)/final.gds $(PARTITION_BUILD)/rsq_probe/$(REVISION)/final.gds

top_env = RESULTS_DIR=$(TOP_LAYOUT) TOP_NETLIST=$(TOP_NETLIST) VIEWS_DIR=$(TOP_VIEWS) \
          BANK_LEF=$(BANK_LEF) PROBE_LEF=$(PROBE_LEF) TOP_SDC=$(TOP_SDC) \
          BANK_LIB=$(TOP_VIEWS)/rsq_bank_SS.lib PROBE_LIB=$(TOP_VIEWS)/rsq_probe_SS.lib \
          PARTITION_GDS="$(PARTITION_GDS)"

# $(1) step, $(2) script, $(3) log name
define top_step
	@mkdir -p $(TOP_LAYOUT)/logs
	@echo "$(1) rsq_top"
	@$(top_env) $(PNR) $(2) > $(TOP_LAYOUT)/logs/$(3).log 2>&1 \
	    || { tail -n 30 $(TOP_LAYOUT)/logs/$(3).log; exit 1; }
endef

# ---- partition views --------------------------------------------------------
# LEF, netlist and parasitics from each partition, and one timing view a
# corner, each corner in a session of its own. A routed partition brings its
# extracted parasitics; an earlier stage has placement estimates only.
.PHONY: abstracts
abstracts: $(TOP_VIEWS)/rsq_bank.done $(TOP_VIEWS)/rsq_probe.done

partition_spef = $(if $(filter final,$(PARTITION_STAGE)),$(PARTITION_BUILD)/$(1)/$(REVISION)/final.spef)

$(TOP_VIEWS)/%.done: $(PARTITION_BUILD)/%/$(REVISION)/$(PARTITION_STAGE).odb $(call partition_spef,%) \
                     flow/top/abstract.tcl $(TOP_SCRIPTS)
	@mkdir -p $(TOP_VIEWS)/logs
	@for corner in SS TT FF; do \
	    echo "abstract $* $$corner"; \
	    PARTITION=$* PARTITION_DB=$< PARTITION_SPEF=$(call partition_spef,$*) VIEWS_DIR=$(TOP_VIEWS) CORNER=$$corner \
	        $(PNR) flow/top/abstract.tcl > $(TOP_VIEWS)/logs/$*_$$corner.log 2>&1 \
	        || { tail -n 30 $(TOP_VIEWS)/logs/$*_$$corner.log; exit 1; }; \
	done
	@touch $@


# ---- layout steps -----------------------------------------------------------
.PHONY: floorplan-top place-top groute-top cts-top route-top finish-top picture-top
floorplan-top: $(TOP_LAYOUT)/floorplan.odb
place-top:     $(TOP_LAYOUT)/scan_stitch.odb
groute-top:    $(TOP_LAYOUT)/groute.odb
cts-top:       $(TOP_LAYOUT)/cts.odb
route-top:     $(TOP_LAYOUT)/route.odb
finish-top:    $(TOP_DIR)/final.gds
picture-top:   $(TOP_LAYOUT)/top.png

# The views' own LEFs date from before their done marks, so the marks stand
# for them; LEFs taken from elsewhere count by their own dates.
$(TOP_LAYOUT)/floorplan.odb: $(TOP_NETLIST) $(TOP_VIEWS_DONE) $(filter-out $(TOP_VIEWS)/%,$(BANK_LEF) $(PROBE_LEF)) \
                             flow/top/floorplan.tcl $(TOP_SCRIPTS)
	$(call top_step,floorplan,flow/top/floorplan.tcl,floorplan)

$(TOP_LAYOUT)/scan_swap.odb: $(TOP_LAYOUT)/floorplan.odb flow/top/scan_swap.tcl $(TOP_SCRIPTS)
	$(call top_step,scan swap,flow/top/scan_swap.tcl,scan_swap)

# The shared constraints and the clk period by content: the later steps follow
# placement by date.
$(TOP_LAYOUT)/constraints.sum: FORCE
	$(call write_sum,constraints/rsq_budget.sdc)

$(TOP_LAYOUT)/place.odb: $(TOP_LAYOUT)/scan_swap.odb flow/top/place.tcl flow/spares.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
                         $(TOP_LAYOUT)/constraints.sum
	$(call top_step,place,flow/top/place.tcl,place)

$(TOP_LAYOUT)/scan_stitch.odb: $(TOP_LAYOUT)/place.odb flow/top/scan_stitch.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(call top_step,scan stitch,flow/top/scan_stitch.tcl,scan_stitch)
	@cat $(TOP_LAYOUT)/scan_chains.rpt

$(TOP_LAYOUT)/groute.odb: $(TOP_LAYOUT)/scan_stitch.odb flow/top/groute.tcl $(TOP_SCRIPTS)
	$(call top_step,global route,flow/top/groute.tcl,groute)
	@cat $(TOP_LAYOUT)/groute.rpt

$(TOP_LAYOUT)/cts.odb: $(TOP_LAYOUT)/scan_stitch.odb flow/top/cts.tcl flow/scan_order.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_VIEWS_DONE)
	$(call top_step,clock tree,flow/top/cts.tcl,cts)
	@cat $(TOP_LAYOUT)/cts.rpt

$(TOP_LAYOUT)/shift_clock.odb: $(TOP_LAYOUT)/cts.odb flow/top/shift_clock.tcl $(TOP_SCRIPTS) $(TOP_VIEWS_DONE)
	$(call top_step,shift clock,flow/top/shift_clock.tcl,shift_clock)
	@tail -n 1 $(TOP_LAYOUT)/shift_clock.rpt

$(TOP_LAYOUT)/route.odb: $(TOP_LAYOUT)/shift_clock.odb flow/top/route.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_VIEWS_DONE)
	$(call top_step,route,flow/top/route.tcl,route)
	@cat $(TOP_LAYOUT)/route.rpt

$(TOP_LAYOUT)/hold_keep.txt: $(TOP_LAYOUT)/route.odb flow/top/hold_keep.tcl flow/hold_trim.tcl $(TOP_SCRIPTS) $(TOP_VIEWS_DONE)
	$(call top_step,hold keep,flow/top/hold_keep.tcl,hold_keep)
	@grep "kept for shift mode" $(TOP_LAYOUT)/logs/hold_keep.log

$(TOP_LAYOUT)/trim.odb: $(TOP_LAYOUT)/hold_keep.txt flow/top/hold_trim.tcl flow/hold_trim.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
                        $(TOP_VIEWS_DONE)
	$(call top_step,hold trim,flow/top/hold_trim.tcl,hold_trim)
	@cat $(TOP_LAYOUT)/hold_trim.rpt

$(TOP_LAYOUT)/final.odb: $(TOP_LAYOUT)/trim.odb flow/top/finish.tcl flow/top/merge_gds.py $(TOP_SCRIPTS) $(TOP_SDC) \
                         $(PARTITION_GDS) $(TOP_VIEWS_DONE)
	$(call top_step,finish,flow/top/finish.tcl,finish)
	@cat $(TOP_LAYOUT)/final.rpt

# Sign-off reads the top's layout from the level's folder
$(TOP_DIR)/final.gds: $(TOP_LAYOUT)/final.odb
	@cp $(TOP_LAYOUT)/final.def $(TOP_DIR)/final.def
	@cp $(TOP_LAYOUT)/final.gds $(TOP_DIR)/final.gds
	@echo "layout $(TOP_DIR)/final.def, $(TOP_DIR)/final.gds"

# Cells are drawn only where they span a few pixels, so the picture is
# drawn at four times its width and scaled down.
$(TOP_LAYOUT)/top.png: $(TOP_LAYOUT)/groute.odb flow/top/picture.tcl
	@QT_QPA_PLATFORM=offscreen BANK_LEF=$(BANK_LEF) PROBE_LEF=$(PROBE_LEF) \
	    PICTURE_DEF=$(TOP_LAYOUT)/groute.def PICTURE_PNG=$(TOP_LAYOUT)/top_full.png PICTURE_WIDTH=3200 \
	    $(IMAGE_TOOL) -exit -no_init flow/top/picture.tcl > $(TOP_LAYOUT)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(TOP_LAYOUT)/logs/picture.log; exit 1; }
	@$(IMAGE_SCALE) $(TOP_LAYOUT)/top_full.png -resize 800x $@
	@echo "picture $@"

.PHONY: picture-final-top
picture-final-top: $(TOP_LAYOUT)/final.png

$(TOP_LAYOUT)/final.png: $(TOP_LAYOUT)/final.odb flow/top/picture.tcl
	@QT_QPA_PLATFORM=offscreen BANK_LEF=$(BANK_LEF) PROBE_LEF=$(PROBE_LEF) \
	    PICTURE_DEF=$(TOP_LAYOUT)/final.def PICTURE_PNG=$(TOP_LAYOUT)/final_full.png PICTURE_WIDTH=3200 \
	    $(IMAGE_TOOL) -exit -no_init flow/top/picture.tcl > $(TOP_LAYOUT)/logs/picture_final.log 2>&1 \
	    || { tail -n 20 $(TOP_LAYOUT)/logs/picture_final.log; exit 1; }
	@$(IMAGE_SCALE) $(TOP_LAYOUT)/final_full.png -resize 800x $@
	@echo "picture $@"

# ---- flat timing ------------------------------------------------------------
# Each corner and mode across the hierarchy
.PHONY: flat-timing
flat-timing: $(TOP_LAYOUT)/$(FLAT_STAGE).odb abstracts scripts/flat_timing.tcl
	@mkdir -p $(TOP_LAYOUT)/flat
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    echo "flat timing $$corner $$mode"; \
	    CORNER=$$corner MODE=$$mode VIEWS_DIR=$(TOP_VIEWS) TOP_NETLIST=$(FLAT_NETLIST) \
	        TOP_SPEF=$(TOP_LAYOUT)/$(FLAT_STAGE).spef REPORT=$(TOP_LAYOUT)/flat/$(FLAT_STAGE)_$${corner}_$$mode.rpt \
	        $(PNR) scripts/flat_timing.tcl > $(TOP_LAYOUT)/flat/$(FLAT_STAGE)_$${corner}_$$mode.log 2>&1 \
	        || { tail -n 20 $(TOP_LAYOUT)/flat/$(FLAT_STAGE)_$${corner}_$$mode.log; exit 1; }; \
	    sed -n '/^Startpoint/q;p' $(TOP_LAYOUT)/flat/$(FLAT_STAGE)_$${corner}_$$mode.rpt; \
	done; done

# ---- routability check ------------------------------------------------------
# Every band, channel and strip of the global route is free of overflow
.PHONY: check-groute-top
check-groute-top: $(TOP_LAYOUT)/groute.odb
	@awk 'NR == 1 && $$1 != "area" { bad = 1 } \
	      NR > 1 && NF == 3 && $$1 != "die" { seen++; if ($$2 != 0) { print "overflow", $$2, "in", $$1; bad = 1 } } \
	      NF == 0 { exit } \
	      END { if (seen == 0) { print "no areas in $(TOP_LAYOUT)/groute.rpt"; bad = 1 } exit bad }' \
	    $(TOP_LAYOUT)/groute.rpt
	@echo "global route of rsq_top: no overflow in any band, channel or strip"
