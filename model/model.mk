MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_LIMIT_S := 300
MODEL_NAMES   := meta_protocol slice_pipeline

# The message model has no clock, so a state with no enabled rule is a
# deadlock. The pipeline model always has a cycle to take, so a deadlock is
# a state whose every rule leaves it unchanged.
meta_protocol_DEADLOCK  := stuck
slice_pipeline_DEADLOCK := stuttering

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_LIMIT_S) $(MODEL_BUILD)/$$name.bin > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, ran past $(MODEL_LIMIT_S) s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model $$name: FAIL, see $$log"; \
	    grep -A2 "error trace for" $$log; failed=1; \
	  else \
	    echo "model $$name: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log)"; \
	  fi; \
	done; \
	exit $$failed

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

# The verifier needs 16-byte compare-and-swap. It is built for the
# baseline x86-64 target so that runs repeat on other machines.
$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread
