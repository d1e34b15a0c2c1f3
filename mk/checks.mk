# ============================================================================
# checks.mk : physical targets that sign-off does not measure
# ============================================================================

REVISION        ?= base
CHECK_DIR       ?= $(BUILD)/checks
CHECK_THREADS   := 4
CHECK_PLATFORM  ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# ---- inputs ----------------------------------------------------------------
# The partitions' final layouts and routed databases, the top's final layout,
# global-route report and partition views, and each level's sign-off run
CHECK_BANK        ?= $(BUILD)/rsq_bank/$(REVISION)
CHECK_PROBE       ?= $(BUILD)/rsq_probe/$(REVISION)
CHECK_BANK_DEF    ?= $(CHECK_BANK)/final.def
CHECK_PROBE_DEF   ?= $(CHECK_PROBE)/final.def
CHECK_BANK_DB     ?= $(CHECK_BANK)/route.odb
CHECK_PROBE_DB    ?= $(CHECK_PROBE)/route.odb
CHECK_TOP_DEF     ?= $(BUILD)/rsq_top/$(REVISION)/final.def
CHECK_TOP_GROUTE  ?= $(BUILD)/rsq_top/$(REVISION)/layout/groute.rpt
CHECK_TOP_VIEWS   ?= $(BUILD)/rsq_top/$(REVISION)/views
CHECK_BANK_LEF    ?= $(CHECK_TOP_VIEWS)/rsq_bank.lef
CHECK_PROBE_LEF   ?= $(CHECK_TOP_VIEWS)/rsq_probe.lef
CHECK_SIGNOFF_BANK  ?= $(BUILD)/signoff/rsq_bank-$(REVISION)
CHECK_SIGNOFF_PROBE ?= $(BUILD)/signoff/rsq_probe-$(REVISION)
CHECK_SIGNOFF_TOP   ?= $(BUILD)/signoff/rsq_top-$(REVISION)
# Capacity taken off M2 to M5 in the partitions' global route; the route
# stage takes none.
CHECK_GROUTE_ADJUSTMENT ?= 0

CHECK_CELL_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef $(CHECK_PLATFORM)/lef/fakeram_256x128.lef
CHECK_LAYOUT    = python3 scripts/check_layout.py
CHECK_FLOORPLAN = $(IMAGE_TOOL) -exit -no_init scripts/check_floorplan.tcl

check-overflow checks checks-selftest: override THREADS = $(CHECK_THREADS)

# ---- checks ----------------------------------------------------------------
.PHONY: check-utilization check-channels check-pins check-slvt check-overflow check-ir-split
check-utilization:
	@status=0; \
	$(CHECK_LAYOUT) utilization --level rsq_bank --def $(CHECK_BANK_DEF) --lef $(CHECK_CELL_LEFS) || status=1; \
	$(CHECK_LAYOUT) utilization --level rsq_probe --def $(CHECK_PROBE_DEF) --lef $(CHECK_CELL_LEFS) || status=1; \
	exit $$status

check-channels:
	@$(CHECK_LAYOUT) channels --def $(CHECK_TOP_DEF) --partitions rsq_bank rsq_probe \
	    --lef $(CHECK_CELL_LEFS) $(CHECK_BANK_LEF) $(CHECK_PROBE_LEF)

# The floorplan check's pin groups on each level's final layout; $(1) level,
# $(2) DEF, $(3) LEF views of the partitions that the level holds
check_pins = LEVEL=$(1) DEF=$(2) CHECKS=pins EXTRA_LEFS="$(3)" $(CHECK_FLOORPLAN) 2>&1 \
                 | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components of'; \
             test $${PIPESTATUS[0]} -eq 0 || status=1;

check-pins:
	@status=0; \
	$(call check_pins,rsq_bank,$(CHECK_BANK_DEF)) \
	$(call check_pins,rsq_probe,$(CHECK_PROBE_DEF)) \
	$(call check_pins,rsq_top,$(CHECK_TOP_DEF),$(CHECK_BANK_LEF) $(CHECK_PROBE_LEF)) \
	exit $$status

check-slvt:
	@$(CHECK_LAYOUT) slvt --top rsq_top \
	    --def rsq_bank=$(CHECK_BANK_DEF) rsq_probe=$(CHECK_PROBE_DEF) rsq_top=$(CHECK_TOP_DEF) \
	    --lef $(CHECK_CELL_LEFS) $(CHECK_BANK_LEF) $(CHECK_PROBE_LEF)

# Each partition is routed globally once more on its routed database, and its
# overflow is counted by channel; the top's comes from its own global route.
check-overflow:
	@status=0; \
	for level in rsq_bank:$(CHECK_BANK_DB) rsq_probe:$(CHECK_PROBE_DB); do \
	    name=$${level%%:*}; \
	    mkdir -p $(CHECK_DIR)/$$name; \
	    rm -f $(CHECK_DIR)/$$name/groute.rpt; \
	    LEVEL=$$name DB=$${level#*:} REPORT=$(CHECK_DIR)/$$name/groute.rpt ADJUSTMENT=$(CHECK_GROUTE_ADJUSTMENT) \
	        $(PNR) scripts/check_groute.tcl > $(CHECK_DIR)/$$name/check_groute.log 2>&1 \
	        || { tail -n 5 $(CHECK_DIR)/$$name/check_groute.log; status=1; continue; }; \
	    $(CHECK_LAYOUT) overflow --report $(CHECK_DIR)/$$name/groute.rpt --expect logic_column || status=1; \
	done; \
	$(CHECK_LAYOUT) overflow --report $(CHECK_TOP_GROUTE) \
	    --expect ingress_band release_band 'channel_*' west_strip south_strip north_strip east_strip || status=1; \
	exit $$status

check-ir-split:
	@$(CHECK_LAYOUT) ir-split --top rsq_top \
	    --run rsq_bank=$(CHECK_SIGNOFF_BANK) rsq_probe=$(CHECK_SIGNOFF_PROBE) rsq_top=$(CHECK_SIGNOFF_TOP) \
	    --limits $(foreach level,rsq_bank rsq_probe rsq_top,$(level)=signoff/$(level).limits.toml)

# The IR split at the high-speed grade's power, from its own sign-off runs
.PHONY: check-ir-split-hs
check-ir-split-hs:
	@$(CHECK_LAYOUT) ir-split --top rsq_top \
	    --run rsq_bank=$(BUILD)/signoff/rsq_bank_hs-base rsq_probe=$(BUILD)/signoff/rsq_probe_hs-$(REVISION) \
	          rsq_top=$(BUILD)/signoff/rsq_top_hs-$(REVISION) \
	    --limits $(foreach level,rsq_bank rsq_probe rsq_top,$(level)=signoff/$(level)_hs.limits.toml)

# ---- all -------------------------------------------------------------------
CHECK_TARGETS := check-utilization check-channels check-pins check-slvt check-overflow check-ir-split

.PHONY: checks
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# ---- self-test -------------------------------------------------------------
# Each check is run on a bad copy of its input and must fail with the line
# that names the fault. The copies are made from the inputs above.
SELFTEST      := $(CHECK_DIR)/selftest
SELFTEST_RUNS  = CHECK_SIGNOFF_BANK=$(SELFTEST)/signoff/rsq_bank CHECK_SIGNOFF_PROBE=$(SELFTEST)/signoff/rsq_probe \
                 CHECK_SIGNOFF_TOP=$(SELFTEST)/signoff/rsq_top

# $(1) case, $(2) target, $(3) variables, $(4) line expected in its output,
# $(5) what is wrong
define expect_failure
	@if $(MAKE) --no-print-directory $(2) CHECK_DIR=$(SELFTEST)/work $(3) > $(SELFTEST)/$(1).log 2>&1; then \
	    echo "FAIL  $(2) passed on $(5)"; exit 1; \
	elif ! grep -q '$(4)' $(SELFTEST)/$(1).log; then \
	    echo "FAIL  $(2) failed on $(5), but without '$(4)' (see $(SELFTEST)/$(1).log)"; exit 1; \
	else \
	    echo "PASS  $(2) fails on $(5)"; \
	fi
endef

.PHONY: checks-selftest
checks-selftest:
	@rm -rf $(SELFTEST)
	@mkdir -p $(SELFTEST)/signoff/rsq_bank $(SELFTEST)/signoff/rsq_probe $(SELFTEST)/signoff/rsq_top

	@awk '/^ROW / { $$8 = 2 * $$8 } 1' $(CHECK_BANK_DEF) > $(SELFTEST)/bank_wide.def
	$(call expect_failure,utilization,check-utilization,CHECK_BANK_DEF=$(SELFTEST)/bank_wide.def,FAIL  utilization,a bank core of twice the width)

	@awk '$$2 == "u_bank1" && $$6 == "(" { $$7 += 1000 } 1' $(CHECK_TOP_DEF) > $(SELFTEST)/top_bank1_east.def
	$(call expect_failure,channels,check-channels,CHECK_TOP_DEF=$(SELFTEST)/top_bank1_east.def,FAIL  channel u_bank0:u_bank1,u_bank1 moved 1 um east)

	@awk '$$2 == "present_valid" && $$3 == "+" { pin = 1 } \
	      pin && /(PLACED|FIXED)/ { sub(/\( [0-9-]+ [0-9-]+ \)/, "( 10380 64 )"); pin = 0 } 1' \
	    $(CHECK_BANK_DEF) > $(SELFTEST)/bank_pin_south.def
	$(call expect_failure,pins_bank,check-pins,CHECK_BANK_DEF=$(SELFTEST)/bank_pin_south.def,present_valid below the band,present_valid moved to the bank's south edge)
	@awk '$$2 == "lnk_valid" && $$3 == "+" { pin = 1 } \
	      pin && /(PLACED|FIXED)/ { sub(/\( [0-9-]+ [0-9-]+ \)/, "( 42 150000 )"); pin = 0 } 1' \
	    $(CHECK_TOP_DEF) > $(SELFTEST)/top_pin_north.def
	$(call expect_failure,pins_top,check-pins,CHECK_TOP_DEF=$(SELFTEST)/top_pin_north.def,lnk_valid at 150.000 um,lnk_valid moved to the north half of the west edge)

	@sed -e '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(CHECK_BANK_DEF) > $(SELFTEST)/bank_slvt.def
	$(call expect_failure,slvt,check-slvt,CHECK_BANK_DEF=$(SELFTEST)/bank_slvt.def,FAIL  slvt rsq_bank,a bank whose cells are all SLVT)

	@printf '%s\n' 'area overflow gcells' 'ingress_band 0 0' 'release_band 0 0' 'channel_bank1_bank2 3 2' \
	    'west_strip 0 0' 'south_strip 0 0' 'north_strip 0 0' 'east_strip 0 0' 'die 3 2' > $(SELFTEST)/top_groute.rpt
	$(call expect_failure,overflow_top,check-overflow,CHECK_TOP_GROUTE=$(SELFTEST)/top_groute.rpt,FAIL  overflow channel_bank1_bank2,a top report with overflow in a channel)
	$(call expect_failure,overflow_partitions,check-overflow,CHECK_GROUTE_ADJUSTMENT=0.85,FAIL  overflow logic_column,partitions routed with 85% of M2 to M5 taken away)

	@for run in rsq_bank:0.45:0.41 rsq_probe:0.52:0.50 rsq_top:1.70:0.60; do \
	    IFS=: read level vdd vss <<< "$$run"; \
	    printf '{"name": "%s-selftest", "top": "%s", "inputs": {}, "checks": {"ir": {"items": [%s, %s]}}}\n' $$level $$level \
	        "{\"name\": \"drop/VDD\", \"text\": \"$$vdd % (at most 1)\"}" "{\"name\": \"drop/VSS\", \"text\": \"$$vss % (at most 1)\"}" \
	        > $(SELFTEST)/signoff/$$level/report.json; \
	done
	$(call expect_failure,ir_split_drop,check-ir-split,$(SELFTEST_RUNS),FAIL  rsq_bank+top VDD,a top drop of 1.7% on VDD)
	$(call expect_failure,ir_split_missing,check-ir-split,$(SELFTEST_RUNS) CHECK_SIGNOFF_PROBE=$(SELFTEST)/signoff/missing,cannot read .*missing/report.json,a missing probe run)
	@echo "checks-selftest passed"
