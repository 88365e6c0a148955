# ----------------------------------------------------------------------
# model.mk             Model checking of the dispatcher protocol
# ----------------------------------------------------------------------

MODEL_SOURCE  := model
MODEL_BUILD   := build/model
MODEL_NAMES   := dispatcher_messages dispatcher_pipeline
MODEL_THREADS := 2
MODEL_LIMIT_S := 300

.PHONY: model model-checker

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-checker:
	@command -v rumur > /dev/null \
	  || apt-get install -y rumur \
	  || (apt-get update && apt-get install -y rumur)

# A run fails on an error, a deadlock, a cover point not reached, a
# liveness failure or a run over the time limit. Only a passing run
# leaves its log, so make repeats every failed model.
$(MODEL_BUILD)/%.log: $(MODEL_SOURCE)/%.m | model-checker
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	  --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@rm -f $@; status=0; \
	timeout $(MODEL_LIMIT_S) $(MODEL_BUILD)/$* > $@.run 2>&1 || status=$$?; \
	grep -v -e "states explored in" -e "liveness constraints" $@.run > $@.summary; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, over $(MODEL_LIMIT_S) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  tail -n 30 $@.summary; echo "$*: FAIL"; exit 1; \
	fi; \
	mv $@.run $@; \
	grep -e "states, .* rules fired" $@.summary; \
	echo "$*: PASS"
