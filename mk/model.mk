# ============================================================================
# model.mk : protocol model checks of the probe and the L2
# ============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_RUN     := bash model/run_model.sh
MODEL_THREADS ?= 8

export MODEL_THREADS

# ---- models -----------------------------------------------------------------
# The runs are in sequence because each checker takes MODEL_THREADS threads.
# The last three configurations break a rule on purpose and must be caught.
.PHONY: model
model:
	@command -v rumur > /dev/null \
	  || { echo "model: rumur not found (Debian package rumur)" >&2; exit 2; }
	$(MODEL_RUN) model/rsq_messages.m $(MODEL_DIR) messages_base pass
	$(MODEL_RUN) model/rsq_messages.m $(MODEL_DIR) messages_eco pass \
	    LATE_CHANGE=true
	$(MODEL_RUN) model/rsq_pipeline.m $(MODEL_DIR) pipeline_base pass
	$(MODEL_RUN) model/rsq_pipeline.m $(MODEL_DIR) pipeline_eco pass \
	    LATE_CHANGE=true
	$(MODEL_RUN) model/rsq_messages.m $(MODEL_DIR) \
	    messages_eco_merge_before_ack deadlock \
	    LATE_CHANGE=true MERGE_AFTER_ACK=false
	$(MODEL_RUN) model/rsq_messages.m $(MODEL_DIR) \
	    messages_eco_land_with_fill deadlock \
	    LATE_CHANGE=true LAND_BEFORE_FILL=false
	$(MODEL_RUN) model/rsq_pipeline.m $(MODEL_DIR) \
	    pipeline_eco_merge_before_ack "block does not drain" \
	    LATE_CHANGE=true MERGE_AFTER_ACK=false
