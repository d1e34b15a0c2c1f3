# ============================================================================
# top.mk : hierarchical layout of rsq_top on the partitions' abstracts
# ============================================================================

REVISION        ?= base
TOP_DIR         := $(BUILD)/rsq_top/$(REVISION)
TOP_LAYOUT      ?= $(TOP_DIR)/layout
TOP_VIEWS       ?= $(TOP_DIR)/views
TOP_NETLIST     ?= $(TOP_DIR)/synth.v
PARTITION_STAGE ?= detail_place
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
# Top parasitics for flat timing: place (estimated on M6) or groute
FLAT_STAGE      ?= place
IMAGE_SCALE     ?= convert

# Placement and global routing give the same result only on the same number
# of threads, so every step of the top runs on a fixed count.
$(TOP_LAYOUT)/% $(TOP_VIEWS)/%: override THREADS = $(TOP_THREADS)
flat-timing: override THREADS = $(TOP_THREADS)

top_env = RESULTS_DIR=$(TOP_LAYOUT) TOP_NETLIST=$(TOP_NETLIST) \
          BANK_LEF=$(BANK_LEF) PROBE_LEF=$(PROBE_LEF) TOP_SDC=$(TOP_SDC) \
          BANK_LIB=$(TOP_VIEWS)/rsq_bank_SS.lib PROBE_LIB=$(TOP_VIEWS)/rsq_probe_SS.lib

# $(1) step, $(2) script, $(3) log name
define top_step
	@mkdir -p $(TOP_LAYOUT)/logs
	@echo "$(1) rsq_top"
	@$(top_env) $(PNR) $(2) > $(TOP_LAYOUT)/logs/$(3).log 2>&1 \
	    || { tail -n 30 $(TOP_LAYOUT)/logs/$(3).log; exit 1; }
endef

# ---- partition views --------------------------------------------------------
# LEF, netlist and parasitics from each placed partition, and one timing view
# a corner, each corner in a session of its own.
.PHONY: abstracts
abstracts: $(TOP_VIEWS)/rsq_bank.done $(TOP_VIEWS)/rsq_probe.done

$(TOP_VIEWS)/%.done: $(PARTITION_BUILD)/%/$(REVISION)/$(PARTITION_STAGE).odb flow/top/abstract.tcl $(TOP_SCRIPTS)
	@mkdir -p $(TOP_VIEWS)/logs
	@for corner in SS FF; do \
	    echo "abstract $* $$corner"; \
	    PARTITION=$* PARTITION_DB=$< VIEWS_DIR=$(TOP_VIEWS) CORNER=$$corner \
	        $(PNR) flow/top/abstract.tcl > $(TOP_VIEWS)/logs/$*_$$corner.log 2>&1 \
	        || { tail -n 30 $(TOP_VIEWS)/logs/$*_$$corner.log; exit 1; }; \
	done
	@touch $@

$(TOP_VIEWS)/%.lef: $(TOP_VIEWS)/%.done
	@test -f $@

# ---- layout steps -----------------------------------------------------------
.PHONY: floorplan-top place-top groute-top picture-top
floorplan-top: $(TOP_LAYOUT)/floorplan.odb
place-top:     $(TOP_LAYOUT)/place.odb
groute-top:    $(TOP_LAYOUT)/groute.odb
picture-top:   $(TOP_LAYOUT)/top.png

$(TOP_LAYOUT)/floorplan.odb: $(TOP_NETLIST) $(BANK_LEF) $(PROBE_LEF) flow/top/floorplan.tcl $(TOP_SCRIPTS)
	$(call top_step,floorplan,flow/top/floorplan.tcl,floorplan)

$(TOP_LAYOUT)/place.odb: $(TOP_LAYOUT)/floorplan.odb flow/top/place.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(call top_step,place,flow/top/place.tcl,place)

$(TOP_LAYOUT)/groute.odb: $(TOP_LAYOUT)/place.odb flow/top/groute.tcl $(TOP_SCRIPTS)
	$(call top_step,global route,flow/top/groute.tcl,groute)
	@cat $(TOP_LAYOUT)/groute.rpt

# Cells are drawn only where they span a few pixels, so the picture is
# drawn at four times its width and scaled down.
$(TOP_LAYOUT)/top.png: $(TOP_LAYOUT)/groute.odb flow/top/picture.tcl
	@QT_QPA_PLATFORM=offscreen BANK_LEF=$(BANK_LEF) PROBE_LEF=$(PROBE_LEF) \
	    PICTURE_DEF=$(TOP_LAYOUT)/groute.def PICTURE_PNG=$(TOP_LAYOUT)/top_full.png PICTURE_WIDTH=3200 \
	    $(IMAGE_TOOL) -exit -no_init flow/top/picture.tcl > $(TOP_LAYOUT)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(TOP_LAYOUT)/logs/picture.log; exit 1; }
	@$(IMAGE_SCALE) $(TOP_LAYOUT)/top_full.png -resize 800x $@
	@echo "picture $@"

# ---- flat timing ------------------------------------------------------------
# Each corner and mode across the hierarchy, on the placed netlists
.PHONY: flat-timing
flat-timing: $(TOP_LAYOUT)/$(FLAT_STAGE).odb abstracts scripts/flat_timing.tcl
	@mkdir -p $(TOP_LAYOUT)/flat
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    echo "flat timing $$corner $$mode"; \
	    CORNER=$$corner MODE=$$mode VIEWS_DIR=$(TOP_VIEWS) TOP_NETLIST=$(TOP_LAYOUT)/place.v \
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
