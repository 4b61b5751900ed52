# protocol models (rumur) and the Python reference model, outside CI
MODEL_OUT := build/models
MODEL_THREADS ?= $(or $(THREADS),4)
MODELS := slot_ownership enqueue_pipeline

.PHONY: model model-rumur model-python
.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier

model: $(MODELS:%=$(MODEL_OUT)/%.log) model-python

model-rumur:
	@command -v rumur >/dev/null || (apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur)

$(MODEL_OUT)/%.c: model/%.m | model-rumur
	mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on an error, a failed property or a cover point never reached
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.verifier
	./$< > $@.run 2>&1 || (tail -n 60 $@.run; exit 1)
	grep -q "No error found" $@.run
	mv $@.run $@
	grep -A2 "State Space Explored" $@ | tail -n 1

model-python:
	python3 model/test_ceq_model.py
