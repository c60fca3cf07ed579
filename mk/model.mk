# Protocol models (rumur) and the reference model self-test, run from the repository root

MODEL_DIR := build/model
RUMUR := rumur
RUMUR_FLAGS := --threads 4
MODEL_CC := cc -O2 -mcx16
MODEL_SECONDS := 300

# $(call model_check,name,source,sed edits of its constants,expected)
# expected is "pass", or a message that the run must report as its error
define model_check
	@command -v $(RUMUR) > /dev/null || { echo "model $(1): $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@sed -e '' $(3) $(2) > $(MODEL_DIR)/$(1).m
	@if [ -n "$(3)" ] && cmp -s $(2) $(MODEL_DIR)/$(1).m; then echo "model $(1): FAIL, edits matched no constant"; exit 1; fi
	@$(RUMUR) $(RUMUR_FLAGS) --quiet --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$(1).log | tail -n 1); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, over $(MODEL_SECONDS) s"; exit 1; \
	elif [ "$(4)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): pass, $$states, $$seconds s"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log"; \
	    grep -A 2 'error trace for' $(MODEL_DIR)/$(1).log; exit 1; \
	  fi; \
	elif [ $$status -eq 1 ] && grep -A 2 'error trace for' $(MODEL_DIR)/$(1).log | grep -q '$(4)'; then \
	  echo "model $(1): fails as it must ($(4)), $$states, $$seconds s"; \
	else \
	  echo "model $(1): FAIL, did not report: $(4)"; exit 1; \
	fi
endef

MESSAGES := model/txg_messages.m
PIPELINE := model/txg_pipeline.m

.PHONY: model model-selftest
.PHONY: model-messages model-messages-enable model-messages-small-pool model-messages-stray-race
.PHONY: model-pipeline-deadline-6

MODEL_RUNS := model-messages model-messages-enable model-messages-small-pool model-messages-stray-race
MODEL_RUNS += model-pipeline-deadline-6

# one run at a time, since each verifier takes four threads
model:
	@$(MAKE) --no-print-directory -j1 $(MODEL_RUNS)

model-messages:
	$(call model_check,messages,$(MESSAGES),,pass)

# one queue disabled and enabled again, with reads of two beats only to stay under the time limit
model-messages-enable:
	$(call model_check,messages_enable,$(MESSAGES),-e 's/^  QUEUE_TOGGLE: false;/  QUEUE_TOGGLE: true;/' -e 's/^  SHORT_READS: true;/  SHORT_READS: false;/',pass)

# a host pool smaller than the largest packet deadlocks
model-messages-small-pool:
	$(call model_check,messages_small_pool,$(MESSAGES),-e 's/^  HOST_SLOTS: 2;/  HOST_SLOTS: 1;/' -e 's/^  SLOTS: 4;/  SLOTS: 3;/',deadlock)

# a stray beat still on its way when its tag is given to a new read is taken as that read's data
model-messages-stray-race:
	$(call model_check,messages_stray_race,$(MESSAGES),-e 's/^  STRAY_IN_FLIGHT: false;/  STRAY_IN_FLIGHT: true;/',beat of an outstanding read dropped)

# The write path as built misses the write deadline: two urgent halves with the same deadline meet at a
# bank that the drain held while they were young, and a stream writes one half a cycle.
model-pipeline-deadline-6:
	$(call model_check,pipeline_deadline_6,$(PIPELINE),,not written by its deadline)

model-selftest:
	python3 model/txg_reference.py --self-test
	python3 model/txg_reference.py --check-cases tests/cases/*.txt
