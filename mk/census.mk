# ============================================================================
# census.mk : hold cells of each level by endpoint, corner and mode
# ============================================================================

REVISION          ?= base
CENSUS_DIR        ?= $(BUILD)/census
CENSUS_THREADS    := 4
CENSUS_JOBS       := 2
CENSUS_CORNERS    ?= FF TT SS
CENSUS_MODES      ?= func shift
# The bank has no eco revision of its own.
CENSUS_LEVELS     ?= $(if $(filter eco,$(REVISION)),rsq_probe rsq_top,rsq_bank rsq_probe rsq_top)
# Hold slack (ps) below which a path needs the cells on it
CENSUS_MARGIN     ?= 0
# A session that runs longer than this (s) fails.
CENSUS_TIMEOUT    ?= 900
CENSUS_SCRIPT     ?= scripts/hold_census.tcl

# ---- inputs -----------------------------------------------------------------
# Each level's routed database, extraction and DEF, and the partitions'
# timing views that the top is timed with
CENSUS_BANK_DIR   ?= $(BUILD)/rsq_bank/$(REVISION)
CENSUS_PROBE_DIR  ?= $(BUILD)/rsq_probe/$(REVISION)
CENSUS_TOP_DIR    ?= $(BUILD)/rsq_top/$(REVISION)
CENSUS_BANK_DB    ?= $(CENSUS_BANK_DIR)/final.odb
CENSUS_BANK_SPEF  ?= $(CENSUS_BANK_DIR)/final.spef
CENSUS_BANK_DEF   ?= $(CENSUS_BANK_DIR)/final.def
CENSUS_PROBE_DB   ?= $(CENSUS_PROBE_DIR)/final.odb
CENSUS_PROBE_SPEF ?= $(CENSUS_PROBE_DIR)/final.spef
CENSUS_PROBE_DEF  ?= $(CENSUS_PROBE_DIR)/final.def
CENSUS_TOP_DB     ?= $(CENSUS_TOP_DIR)/layout/final.odb
CENSUS_TOP_SPEF   ?= $(CENSUS_TOP_DIR)/layout/final.spef
CENSUS_TOP_DEF    ?= $(CENSUS_TOP_DIR)/final.def
CENSUS_TOP_VIEWS  ?= $(CENSUS_TOP_DIR)/views

census_db_rsq_bank    = $(CENSUS_BANK_DB)
census_spef_rsq_bank  = $(CENSUS_BANK_SPEF)
census_def_rsq_bank   = $(CENSUS_BANK_DEF)
census_db_rsq_probe   = $(CENSUS_PROBE_DB)
census_spef_rsq_probe = $(CENSUS_PROBE_SPEF)
census_def_rsq_probe  = $(CENSUS_PROBE_DEF)
census_db_rsq_top     = $(CENSUS_TOP_DB)
census_spef_rsq_top   = $(CENSUS_TOP_SPEF)
census_def_rsq_top    = $(CENSUS_TOP_DEF)

census_pairs    = $(foreach corner,$(CENSUS_CORNERS),$(foreach mode,$(CENSUS_MODES),$(corner):$(mode)))
census_out      = $(CENSUS_DIR)/$(1)-$(REVISION)
census_sessions = $(foreach pair,$(census_pairs),--session $(pair)=$(call census_out,$(1))/sessions/$(subst :,_,$(pair)).tsv)
# Shell text: the top's partition views at the session's corner
census_blocks   = $(if $(filter rsq_top,$(1)),$(CENSUS_TOP_VIEWS)/rsq_bank_$$corner.lib $(CENSUS_TOP_VIEWS)/rsq_probe_$$corner.lib)

CENSUS_TARGETS    := $(addprefix hold-census-,rsq_bank rsq_probe rsq_top)

$(CENSUS_TARGETS) hold-census hold-census-selftest: override THREADS = $(CENSUS_THREADS)

# ---- one level --------------------------------------------------------------
# One session for each corner and mode, two at a time, then the tables.
# Earlier results are cleared first, so a failed run leaves none behind.
.PHONY: $(CENSUS_TARGETS)
$(CENSUS_TARGETS): hold-census-%:
	@rm -rf $(call census_out,$*)
	@mkdir -p $(call census_out,$*)/sessions $(call census_out,$*)/logs
	@echo "hold census $* $(REVISION)"
	@start=$$(date +%s); failed=0; jobs=""; \
	for pair in $(census_pairs); do \
	    corner=$${pair%%:*}; mode=$${pair#*:}; \
	    log=$(call census_out,$*)/logs/$${corner}_$$mode.log; \
	    ( LEVEL=$* CORNER=$$corner MODE=$$mode SDC=constraints/$*.$$mode.sdc \
	      LEVEL_DB=$(census_db_$*) LEVEL_SPEF=$(census_spef_$*) BLOCK_LIBS="$(call census_blocks,$*)" \
	      REPORT=$(call census_out,$*)/sessions/$${corner}_$$mode.tsv \
	      timeout $(CENSUS_TIMEOUT) $(PNR) $(CENSUS_SCRIPT) > $$log 2>&1; status=$$?; \
	      if [ $$status -ne 0 ]; then \
	          echo "FAIL: $* $$corner $$mode session ended with status $$status (log $$log)"; \
	          grep -h '^FAIL:' $$log || tail -n 5 $$log; \
	      fi; \
	      exit $$status ) & \
	    jobs="$$jobs $$!"; \
	    if [ $$(echo $$jobs | wc -w) -ge $(CENSUS_JOBS) ]; then \
	        for job in $$jobs; do wait $$job || failed=1; done; jobs=""; \
	    fi; \
	done; \
	for job in $$jobs; do wait $$job || failed=1; done; \
	test $$failed -eq 0 || exit 1; \
	python3 scripts/hold_census.py --level $* --revision $(REVISION) --def $(census_def_$*) \
	    --db $(census_db_$*) --spef $(census_spef_$*) --margin $(CENSUS_MARGIN) $(call census_sessions,$*) \
	    --tsv $(call census_out,$*)/cells.tsv --summary $(call census_out,$*)/summary.rst || exit 1; \
	echo "($* $(REVISION): $$(( $$(date +%s) - start )) s, $(call census_out,$*)/summary.rst)"

# ---- all levels -------------------------------------------------------------
.PHONY: hold-census
hold-census:
	@failed=""; \
	for level in $(CENSUS_LEVELS); do \
	    $(MAKE) --no-print-directory hold-census-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "hold census failed:$$failed"; exit 1; fi

# ---- self-test --------------------------------------------------------------
# The bank's census must fail on each bad input below, with the line that
# names the fault.
CENSUS_SELFTEST   := $(CENSUS_DIR)/selftest

# $(1) case, $(2) variables, $(3) line expected in the output, $(4) what is wrong
define census_expect_failure
	@if $(MAKE) --no-print-directory hold-census-rsq_bank CENSUS_DIR=$(CENSUS_SELFTEST)/$(1) $(2) \
	        > $(CENSUS_SELFTEST)/$(1).log 2>&1; then \
	    echo "FAIL  hold census passed on $(4)"; exit 1; \
	elif ! grep -q '$(3)' $(CENSUS_SELFTEST)/$(1).log; then \
	    echo "FAIL  hold census failed on $(4), but without '$(3)' (see $(CENSUS_SELFTEST)/$(1).log)"; exit 1; \
	else \
	    echo "PASS  hold census fails on $(4): $$(grep -m1 '$(3)' $(CENSUS_SELFTEST)/$(1).log)"; \
	fi
endef

.PHONY: hold-census-selftest
hold-census-selftest:
	@rm -rf $(CENSUS_SELFTEST)
	@mkdir -p $(CENSUS_SELFTEST)
	@awk '/^COMPONENTS [0-9]+ ;/ { $$2 -= 1 } \
	      !gone && /^ *- [^ ]+ HB[1-4]xp67_/ { gone = 1; next } 1' $(CENSUS_BANK_DEF) > $(CENSUS_SELFTEST)/bank_one_less.def
	$(call census_expect_failure,one_less,CENSUS_BANK_DEF=$(CENSUS_SELFTEST)/bank_one_less.def,^FAIL: .*the DEF holds,a DEF with one delay cell removed)
	$(call census_expect_failure,no_spef,CENSUS_BANK_SPEF=$(CENSUS_SELFTEST)/absent.spef,^FAIL: missing input .*absent.spef,a missing SPEF)
	$(call census_expect_failure,probe_spef,CENSUS_BANK_SPEF=$(CENSUS_PROBE_SPEF),^FAIL: .*no parasitics,the probe's SPEF in place of the bank's)
	$(call census_expect_failure,no_slow,CENSUS_CORNERS=FF,^FAIL: .*FF and SS are both needed,a census without the slow corner)
	@sed 's/-path_delay min -through/-path_delay max -through/' $(CENSUS_SCRIPT) > $(CENSUS_SELFTEST)/setup_paths.tcl
	@grep -q -- '-path_delay max -through' $(CENSUS_SELFTEST)/setup_paths.tcl || \
	    { echo "FAIL  no hold path query in $(CENSUS_SCRIPT) to turn into a setup one"; exit 1; }
	$(call census_expect_failure,setup_paths,CENSUS_SCRIPT=$(CENSUS_SELFTEST)/setup_paths.tcl,^FAIL: .*worst path slack .* against the pin,a census script that finds setup paths)
	@echo "hold-census-selftest passed"
