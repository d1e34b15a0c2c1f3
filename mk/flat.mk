# ============================================================================
# flat.mk : clock tree and timing of the routed hierarchy, flat
# ============================================================================

REVISION            ?= base
FLAT_DIR            ?= $(BUILD)/flat/$(REVISION)
FLAT_THREADS        := 4
FLAT_FINAL_CORNERS  ?= SS FF
FLAT_FINAL_MODES    ?= func shift

# ---- inputs -----------------------------------------------------------------
FLAT_TOP_NETLIST    ?= $(BUILD)/rsq_top/$(REVISION)/layout/final.v
FLAT_TOP_SPEF       ?= $(BUILD)/rsq_top/$(REVISION)/layout/final.spef
FLAT_BANK_NETLIST   ?= $(BUILD)/rsq_bank/$(REVISION)/final.v
FLAT_BANK_SPEF      ?= $(BUILD)/rsq_bank/$(REVISION)/final.spef
FLAT_PROBE_NETLIST  ?= $(BUILD)/rsq_probe/$(REVISION)/final.v
FLAT_PROBE_SPEF     ?= $(BUILD)/rsq_probe/$(REVISION)/final.spef
# propagated, or ideal for a top that has no tree yet: its own clock nets
# then take no delay in flat-clock, and every clock is ideal in
# flat-timing-final
FLAT_CLOCKS         ?= propagated

# ---- limits -----------------------------------------------------------------
# Empty keeps the specification's figure in the script (ps).
FLAT_CLK_INSERTION_LIMIT     ?=
FLAT_CLK_AXI_INSERTION_LIMIT ?=
FLAT_SKEW_LIMIT              ?=
FLAT_SETUP_SLACK_LIMIT       ?=
FLAT_HOLD_SLACK_LIMIT        ?=

flat-clock flat-timing-final flat-selftest: override THREADS = $(FLAT_THREADS)

flat_env = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
           BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(FLAT_BANK_SPEF) \
           PROBE_NETLIST=$(FLAT_PROBE_NETLIST) PROBE_SPEF=$(FLAT_PROBE_SPEF) \
           CLOCKS=$(FLAT_CLOCKS) \
           CLK_INSERTION_LIMIT=$(FLAT_CLK_INSERTION_LIMIT) \
           CLK_AXI_INSERTION_LIMIT=$(FLAT_CLK_AXI_INSERTION_LIMIT) \
           SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
           SETUP_SLACK_LIMIT=$(FLAT_SETUP_SLACK_LIMIT) HOLD_SLACK_LIMIT=$(FLAT_HOLD_SLACK_LIMIT)

# $(1) script, $(2) report name, $(3) folder; every corner and mode runs, and
# any failure sets the exit status
define flat_runs
	@mkdir -p $(3)
	@failed=0; \
	for corner in $(FLAT_FINAL_CORNERS); do for mode in $(FLAT_FINAL_MODES); do \
	    name=$(2)_$${corner}_$$mode; \
	    start=$$(date +%s); \
	    rm -f $(3)/$$name.rpt; \
	    $(flat_env) CORNER=$$corner MODE=$$mode REPORT=$(3)/$$name.rpt \
	        $(PNR) $(1) > $(3)/$$name.log 2>&1 || failed=1; \
	    if [ -f $(3)/$$name.rpt ]; then \
	        sed -n '/^Startpoint/q;p' $(3)/$$name.rpt; \
	    else \
	        grep -h '^FAIL:' $(3)/$$name.log || tail -n 5 $(3)/$$name.log; \
	    fi; \
	    echo "($$corner $$mode: $$(( $$(date +%s) - start )) s, log $(3)/$$name.log)"; \
	    echo; \
	done; done; \
	exit $$failed
endef

# ---- clock tree -------------------------------------------------------------
# Insertion delay and skew of clk and clk_axi at every flip-flop and macro
# clock pin, and the spread of the release loop's registers for information
.PHONY: flat-clock
flat-clock:
	$(call flat_runs,scripts/flat_clock.tcl,clock,$(FLAT_DIR))

# ---- timing -----------------------------------------------------------------
# Setup, hold and the release loop on the final netlists and parasitics
.PHONY: flat-timing-final
flat-timing-final:
	$(call flat_runs,scripts/flat_timing_final.tcl,timing,$(FLAT_DIR))

# The same at each grade's period, whatever the layouts' own, each grade in a
# folder of its own: 941.176 ps (1.0625 GHz) and 888.888 ps (high-speed)
GRADE_PERIOD_1g0625 := 941.176
GRADE_PERIOD_hs     := 888.888
.PHONY: flat-timing-final-1g0625 flat-timing-final-hs
flat-timing-final-1g0625 flat-timing-final-hs:
	@$(MAKE) --no-print-directory flat-timing-final CLK_PERIOD=$(GRADE_PERIOD_$(subst flat-timing-final-,,$@)) \
	    FLAT_DIR=$(FLAT_DIR)-$(subst flat-timing-final-,,$@)

# ---- self-test --------------------------------------------------------------
# SS and func only. Each script must fail on a limit just past the figure
# that a run with relaxed limits measured, and on a missing bank SPEF.
FLAT_SELFTEST := $(FLAT_DIR)/selftest
FLAT_RELAXED  := CLK_INSERTION_LIMIT=1e6 CLK_AXI_INSERTION_LIMIT=1e6 SKEW_LIMIT=1e6

# $(1) run name, $(2) script, $(3) settings that replace the make variables'
flat_one = $(flat_env) CORNER=SS MODE=func REPORT=$(FLAT_SELFTEST)/$(1).rpt $(3) \
           $(PNR) $(2) > $(FLAT_SELFTEST)/$(1).log 2>&1

# $(1) run name, $(2) script, $(3) settings, $(4) pattern that the log of
# the failed run must hold
flat_expect = if $(call flat_one,$(1),$(2),$(3)); then \
                  echo "$(1): NOT caught, the run passed"; \
              elif grep -q "$(4)" $(FLAT_SELFTEST)/$(1).log; then \
                  caught=$$((caught + 1)); echo "$(1): failed as expected ($$(grep -m1 '^FAIL:' $(FLAT_SELFTEST)/$(1).log))"; \
              else \
                  echo "$(1): NOT caught, no '$(4)' in $(FLAT_SELFTEST)/$(1).log"; \
              fi

.PHONY: flat-selftest
flat-selftest:
	@rm -rf $(FLAT_SELFTEST)
	@mkdir -p $(FLAT_SELFTEST)
	@caught=0; \
	$(call flat_one,clock_relaxed,scripts/flat_clock.tcl,$(FLAT_RELAXED)) \
	    || { echo "clock_relaxed: failed with relaxed limits, see $(FLAT_SELFTEST)/clock_relaxed.log"; exit 1; }; \
	insertion=$$(awk '$$1 == "clk" && $$2 == "all" { print $$4 }' $(FLAT_SELFTEST)/clock_relaxed.rpt); \
	test -n "$$insertion" || { echo "clock_relaxed: no clk row in $(FLAT_SELFTEST)/clock_relaxed.rpt"; exit 1; }; \
	below=$$(awk -v figure=$$insertion 'BEGIN { printf "%.1f", figure - 1 }'); \
	echo "clock_limit: clk insertion limit $$below ps against $$insertion ps measured"; \
	$(call flat_expect,clock_limit,scripts/flat_clock.tcl,$(FLAT_RELAXED) CLK_INSERTION_LIMIT=$$below,^FAIL: 1 clock limits missed); \
	$(call flat_expect,clock_spef,scripts/flat_clock.tcl,BANK_SPEF=$(FLAT_SELFTEST)/absent.spef,^FAIL: missing input .*absent.spef); \
	$(call flat_one,timing_relaxed,scripts/flat_timing_final.tcl,SETUP_SLACK_LIMIT=-1e6 HOLD_SLACK_LIMIT=-1e6); \
	setup=$$(awk '/^worst setup slack/ { print $$4 }' $(FLAT_SELFTEST)/timing_relaxed.rpt 2>/dev/null); \
	test -n "$$setup" || { echo "timing_relaxed: no setup slack in $(FLAT_SELFTEST)/timing_relaxed.rpt"; exit 1; }; \
	above=$$(awk -v figure=$$setup 'BEGIN { printf "%.1f", figure + 1 }'); \
	echo "timing_limit: setup slack limit $$above ps against $$setup ps measured"; \
	$(call flat_expect,timing_limit,scripts/flat_timing_final.tcl,SETUP_SLACK_LIMIT=$$above HOLD_SLACK_LIMIT=-1e6,^FAIL:.*worst setup slack .* below $$above); \
	$(call flat_expect,timing_spef,scripts/flat_timing_final.tcl,BANK_SPEF=$(FLAT_SELFTEST)/absent.spef,^FAIL: missing input .*absent.spef); \
	printf 'flat-selftest: %d of 4 bad inputs failed as expected\n' $$caught; \
	test $$caught -eq 4
