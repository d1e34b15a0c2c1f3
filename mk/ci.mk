# ============================================================================
# ci.mk : the landing checks that the README names
# ============================================================================

CI_LOG    := $(BUILD)/ci
CI_LEVELS := rsq_bank rsq_probe rsq_top

.PHONY: ci
ci:
	@mkdir -p $(CI_LOG)
	@bash scripts/ci_steps.sh $(CI_LOG)
