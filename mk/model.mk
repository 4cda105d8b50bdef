# Reference model and protocol models

MODEL_BUILD ?= build/model
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) model/murphi/check.sh
PIPELINE := model/murphi/pipeline.m
MESSAGES := model/murphi/messages.m

.PHONY: model model-selftest model-cases model-variants

# Run the reference model's self test and both protocol models
model: model-selftest
	$(MODEL_CHECK) $(PIPELINE) pipeline
	$(MODEL_CHECK) $(MESSAGES) messages
	$(MODEL_CHECK) $(MESSAGES) messages_wide MAX_WORDS=2 TILES=1 RING_WORDS=8 POINTERS=32 MARGIN=2

model-selftest:
	python3 model/tbuf_model.py selftest
	python3 tests/unit/model_test.py

# Regenerate the testbench case files
model-cases:
	python3 model/tbuf_model.py cases tests/cases

# Check that each broken variant is caught
model-variants:
	$(MODEL_CHECK) $(PIPELINE) pipeline_margin0 MARGIN=0 --expect "ring word overwritten before it was read"
	$(MODEL_CHECK) $(PIPELINE) pipeline_margin1 MARGIN=1
	$(MODEL_CHECK) $(PIPELINE) pipeline_long_margin1 MAX_WORDS=4 MARGIN=1 --expect "ring word overwritten before it was read"
	$(MODEL_CHECK) $(PIPELINE) pipeline_lap POINTERS=8 --expect "ring word overwritten before it was read"
	$(MODEL_CHECK) $(PIPELINE) pipeline_tag TAG_CHECK=false --expect "answer from another strip"
	$(MODEL_CHECK) $(PIPELINE) pipeline_complete COMPLETE_AFTER_WRITE=false --expect "complete slot without its entry"
	$(MODEL_CHECK) $(PIPELINE) pipeline_ready READY_COUNTS_ACCEPT=false --expect "req_ready only with a free fetch slot"
	$(MODEL_CHECK) $(PIPELINE) pipeline_bank_wait BANK_WAIT=1 --expect "writer kept from its bank too long"
	$(MODEL_CHECK) $(MESSAGES) messages_window "READ_WINDOW=MARGIN + 1" --expect "ring word overwritten before it was read"
	$(MODEL_CHECK) $(MESSAGES) messages_lap POINTERS=4 --expect "ring word overwritten before it was read"
	$(MODEL_CHECK) $(MESSAGES) messages_tag TAG_CHECK=false --expect "answer from another strip"
	$(MODEL_CHECK) $(MESSAGES) messages_complete COMPLETE_AFTER_WRITE=false --expect "complete slot without its entry"
	$(MODEL_CHECK) $(MESSAGES) messages_idle IDLE_INCLUDES_CHECK=false --expect "BIST erased the macros under a request in the check"
	$(MODEL_CHECK) $(MESSAGES) messages_ready READY_EXCLUDES_ACCEPT=false --expect "req_ready only with a free fetch slot"
	$(MODEL_CHECK) $(MESSAGES) messages_recent "RECENT=SLOTS - 2" --expect "one of the most recent completed strips is unavailable"
