MODEL_BUILD ?= build/murphi
MODEL_CHECK := murphi/check_model.sh
MESSAGE_MODEL := murphi/binner_messages.m
PIPELINE_MODEL := murphi/binner_group_pipeline.m
PIPELINE_CREDIT := NUM_BEATS=6 ALL_SHAPES=0 NUM_SLOTS=1

.PHONY: model model-mutants

# MODEL CHECKS
model:
	$(MODEL_CHECK) $(MESSAGE_MODEL) $(MODEL_BUILD) messages pass
	$(MODEL_CHECK) $(PIPELINE_MODEL) $(MODEL_BUILD) pipeline_order pass
	$(MODEL_CHECK) $(PIPELINE_MODEL) $(MODEL_BUILD) pipeline_credit pass $(PIPELINE_CREDIT)

# BROKEN RULES MUST FAIL
model-mutants:
	for m in 1 2 3 4 5; do \
	  $(MODEL_CHECK) $(MESSAGE_MODEL) $(MODEL_BUILD) messages_m$$m fail MUTANT=$$m || exit 1; \
	done
	$(MODEL_CHECK) $(PIPELINE_MODEL) $(MODEL_BUILD) pipeline_credit_m1 fail $(PIPELINE_CREDIT) MUTANT=1
	for m in 2 3 4; do \
	  $(MODEL_CHECK) $(PIPELINE_MODEL) $(MODEL_BUILD) pipeline_order_m$$m fail MUTANT=$$m || exit 1; \
	done
