MODEL_SOURCES := model/page_messages.m model/page_pipeline.m
MODEL_BUILD := build/model
MODEL_VERIFIERS := $(patsubst model/%.m,$(MODEL_BUILD)/%,$(MODEL_SOURCES))

# both models state deadlock freedom as a liveness property, so the
# stuttering check is off
RUMUR_FLAGS := --threads 2 --deadlock-detection off
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model
model: $(MODEL_VERIFIERS)
	@for verifier in $(MODEL_VERIFIERS); do \
	  echo "running $$verifier"; \
	  ./$$verifier > $$verifier.log 2>&1 || { tail -60 $$verifier.log; exit 1; }; \
	  grep -A1 "No error found" $$verifier.log; \
	  grep "states, " $$verifier.log; \
	done

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread
