# ============================================================================
# signoff.mk : every level to GDS, sign-off and the project's own checks
# ============================================================================

SIGNOFF_LEVELS := rsq_bank rsq_probe rsq_top
SIGNOFF_JOBS   ?= 6
SIGNOFF_LOG    := $(BUILD)/signoff-all

# Own checks that follow the layouts, each a make target
SIGNOFF_CHECKS := scan-shift bench-four-state flat-clock flat-timing-final checks views-check

# ---- layouts ----------------------------------------------------------------
.PHONY: layouts
layouts:
	@$(MAKE) --no-print-directory route-rsq_bank route-rsq_probe
	@$(MAKE) --no-print-directory synth-rsq_top abstracts place-top groute-top cts-top route-top finish-top picture-final-top

# ---- sign-off -----------------------------------------------------------------
# The partitions run side by side, then the top, whose levels check reads
# their runs. Every step runs however the ones before it ended, and any miss
# fails the target at the end.
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOG)/$(1).log 2>&1

.PHONY: signoff
signoff: layouts views
	@mkdir -p $(SIGNOFF_LOG)
	@echo "signoff     rsq_bank rsq_probe"
	@$(call signoff_level,rsq_bank) & bank=$$!; \
	$(call signoff_level,rsq_probe); wait $$bank; \
	echo "signoff     rsq_top"; \
	$(call signoff_level,rsq_top); \
	failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	    printf '%-11s %s\n' $$level "$$(tail -n 1 $(SIGNOFF_LOG)/$$level.log)"; \
	    tail -n 1 $(SIGNOFF_LOG)/$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "check       $$check"; \
	    if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOG)/$$check.log 2>&1; then \
	        echo "pass"; \
	    else \
	        echo "FAIL, see $(SIGNOFF_LOG)/$$check.log"; failed="$$failed $$check"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not met:$$failed"; exit 1; fi; \
	echo "signoff: every level passed and every check met"
