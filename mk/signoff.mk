# ============================================================================
# signoff.mk : both revisions to GDS, sign-off and the project's own checks
# ============================================================================

SIGNOFF_JOBS   ?= 5
SIGNOFF_LOG    := $(BUILD)/signoff-all
# Revisions that make signoff builds and judges
SIGNOFF_REVISIONS ?= base eco

# Own checks that follow the layouts, each a make target
SIGNOFF_CHECKS     := scan-shift bench-four-state flat-clock flat-timing-final-1g0625 checks views-check
SIGNOFF_ECO_CHECKS := eco-check bench-eco scan-shift-eco flat-clock-eco flat-timing-final-1g0625-eco checks-eco views-check-eco

# Own checks that differ between the grades: timing at the high-speed
# grade's period, and the IR split at its power
SIGNOFF_HS_CHECKS     := flat-timing-final-hs check-ir-split-hs
SIGNOFF_HS_ECO_CHECKS := flat-timing-final-hs-eco check-ir-split-hs-eco
# Grades that make signoff judges: the 1.0625 GHz grade's configurations
# (NAME) and the high-speed grade's (NAME_hs), on one set of layouts
SIGNOFF_GRADES ?= 1g0625 hs
grade_suffix_1g0625 :=
grade_suffix_hs     := _hs

signoff_configs_base := rsq_bank rsq_probe rsq_top
signoff_configs_eco  := rsq_probe_eco rsq_top_eco
signoff_checks_base  := $(SIGNOFF_CHECKS) $(if $(filter hs,$(SIGNOFF_GRADES)),$(SIGNOFF_HS_CHECKS))
signoff_checks_eco   := $(SIGNOFF_ECO_CHECKS) $(if $(filter hs,$(SIGNOFF_GRADES)),$(SIGNOFF_HS_ECO_CHECKS))

SIGNOFF_CONFIGS := $(foreach grade,$(SIGNOFF_GRADES),$(foreach revision,$(SIGNOFF_REVISIONS),\
                     $(addsuffix $(grade_suffix_$(grade)),$(signoff_configs_$(revision)))))
SIGNOFF_ALL_CHECKS := $(foreach revision,$(SIGNOFF_REVISIONS),$(signoff_checks_$(revision)))

# ---- layouts ----------------------------------------------------------------
.PHONY: layouts layouts-eco
layouts:
	@$(MAKE) --no-print-directory route-rsq_bank route-rsq_probe
	@$(MAKE) --no-print-directory synth-rsq_top abstracts place-top groute-top cts-top route-top finish-top picture-final-top

# The late change on the routed base probe, and the frozen top around it
layouts-eco: layouts
	@$(MAKE) --no-print-directory eco-src eco-probe eco-top

# ---- sign-off -----------------------------------------------------------------
# The partitions run side by side, at most SIGNOFF_PARALLEL at a time, then
# the tops, whose levels check reads the partitions' runs. A probe's run takes
# some 11 GB at its peak: six partitions at once ran out of a 47 GB machine,
# which killed two of the runs. Every step runs however the ones before it
# ended, and any miss fails the target at the end.
SIGNOFF_PARALLEL ?= 3
signoff_batch = printf '%s\n' $(1) | xargs -P $(SIGNOFF_PARALLEL) -I CONFIG \
                    sh -c 'signoff run signoff/CONFIG.toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOG)/CONFIG.log 2>&1' || true
# The longest runs first
signoff_partitions = $(filter rsq_probe%,$(SIGNOFF_CONFIGS)) $(filter rsq_bank%,$(SIGNOFF_CONFIGS))
signoff_tops       = $(filter rsq_top%,$(SIGNOFF_CONFIGS))

.PHONY: signoff
signoff: layouts views $(if $(filter eco,$(SIGNOFF_REVISIONS)),layouts-eco views-eco)
	@mkdir -p $(SIGNOFF_LOG)
	@echo "signoff     $(signoff_partitions)"
	@$(call signoff_batch,$(signoff_partitions))
	@echo "signoff     $(signoff_tops)"
	@$(call signoff_batch,$(signoff_tops))
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	    printf '%-18s %s\n' $$config "$$(tail -n 1 $(SIGNOFF_LOG)/$$config.log)"; \
	    tail -n 1 $(SIGNOFF_LOG)/$$config.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; \
	done; \
	for check in $(SIGNOFF_ALL_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOG)/$$check.log 2>&1; then \
	        printf '%-23s pass\n' $$check; \
	    else \
	        printf '%-23s FAIL, see %s\n' $$check $(SIGNOFF_LOG)/$$check.log; failed="$$failed $$check"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not met:$$failed"; exit 1; fi; \
	echo "signoff: every level of every revision passed and every check met"

# The release bars on every configuration, once make signoff has built all;
# at most SIGNOFF_PARALLEL at a time, the tops reading make signoff's
# partition runs
.PHONY: signoff-release
signoff-release:
	@mkdir -p $(SIGNOFF_LOG)
	@printf '%s\n' $(signoff_partitions) $(signoff_tops) | xargs -P $(SIGNOFF_PARALLEL) -I CONFIG \
	    sh -c 'signoff run signoff/CONFIG.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-release/CONFIG \
	        > $(SIGNOFF_LOG)/CONFIG.release.log 2>&1' || true
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	    printf '%-18s %s\n' $$config "$$(tail -n 1 $(SIGNOFF_LOG)/$$config.release.log)"; \
	    tail -n 1 $(SIGNOFF_LOG)/$$config.release.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-release: not met:$$failed"; exit 1; fi
