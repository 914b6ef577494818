# Protocol and pipeline models, checked with Rumur

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_RUNS := bde_messages lane_pipeline
MODEL_FAULTS := bde_messages-1 bde_messages-2 bde_messages-3 bde_messages-4 bde_messages-5 \
                lane_pipeline-1 lane_pipeline-2 lane_pipeline-3

.PHONY: model model-check model-faults model-rumur FORCE

model: model-check model-faults

model-check: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.fault.log)

model-rumur:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# design: every property must hold within the time limit
$(MODEL_BUILD)/%.log: models/%.m model-rumur FORCE
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $@.tmp 2>&1; status=$$?; \
	mv $@.tmp $@; \
	echo "$*: exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -E "states, .* rules fired" $@ || true; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@; then \
	  grep -A3 "error trace for" $@; echo "$*: FAILED, see $@"; exit 1; \
	fi

# fault variants: each must be seen to fail, and not by running out of time
$(MODEL_BUILD)/%.fault.log: model-rumur FORCE
	@stem=$*; name=$${stem%-*}; fault=$${stem##*-}; \
	sed "s/^  FAULT : 0;/  FAULT : $$fault;/" models/$$name.m > $(MODEL_BUILD)/$*.m; \
	grep -q "^  FAULT : $$fault;" $(MODEL_BUILD)/$*.m || { echo "$*: no FAULT constant"; exit 1; }; \
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m || exit 1; \
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread || exit 1; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $@ 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "error trace for" $@; then \
	  echo "$*: fault not detected (exit $$status), see $@"; exit 1; \
	fi; \
	echo "$*: detected: $$(grep -A2 'error trace for' $@ | tail -1 | sed 's/^[[:space:]]*//')"

FORCE:
