# Murphi models of the queue manager, checked with rumur (outside CI)

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_NAMES := queue_messages queue_pipeline

PIPELINE_FAULTS := FAULT_NEXT_ONLY_FORWARD FAULT_NO_HOLD FAULT_FREE_AT_DECODE \
                   FAULT_POP_HEAD_WINS FAULT_STALE_HEAD
MESSAGE_FAULTS := FAULT_READY_NO_FLIGHT FAULT_REGISTERED_READY FAULT_RELEASE_NO_STAT

.PHONY: model model-faults

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off $< --output $@

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) $< -o $@ -lpthread

# the verifier exits 0 only when it has explored every state without an error
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { tail -n 40 $(MODEL_BUILD)/$*.log; echo "MODEL FAIL $*"; exit 1; }
	grep -A 3 "State Space Explored" $(MODEL_BUILD)/$*.log
	touch $@

# each seeded fault must end in an error trace, not in a pass or a time-out
model-faults:
	mkdir -p $(MODEL_BUILD)/faults
	@set -e; \
	for fault in $(PIPELINE_FAULTS:%=queue_pipeline:%) $(MESSAGE_FAULTS:%=queue_messages:%); do \
	  name=$${fault%%:*}; flag=$${fault#*:}; base=$(MODEL_BUILD)/faults/$$name-$$flag; \
	  sed "s/^  $$flag: false;/  $$flag: true;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  grep -q "^  $$flag: true;" $$base.m || { echo "MODEL FAULT $$flag not found"; exit 1; }; \
	  $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off $$base.m --output $$base.c; \
	  $(MODEL_CC) $(MODEL_CFLAGS) $$base.c -o $$base.bin -lpthread; \
	  if timeout $(MODEL_TIMEOUT) ./$$base.bin > $$base.log 2>&1; then \
	    echo "MODEL FAULT $$flag was not found"; exit 1; fi; \
	  grep -q "error trace" $$base.log || { echo "MODEL FAULT $$flag gave no trace"; exit 1; }; \
	  echo "found $$flag: $$(grep -m1 -A2 'error trace for the error' $$base.log | tail -n 1)"; \
	done
