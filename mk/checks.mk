SIGNOFF_OUT := build/signoff-ci
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: lock bench bench-port early early-port model-tests

lock:
	signoff lock

# bench and mutants of the whole design, then the partition as tested where it stands
bench:
	signoff run signoff/ceq.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ceq

bench-port:
	signoff run signoff/ceq_port.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ceq_port

# constraints and taps of the placed partition, and of the synthesized top
early-port:
	$(MAKE) --no-print-directory LEVEL=ceq_port place
	signoff run signoff/ceq_port.toml --early build/ceq_port/place.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ceq_port.early

early:
	$(MAKE) --no-print-directory LEVEL=ceq synth
	signoff run signoff/ceq.toml --early build/ceq/synth/ceq.v -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ceq.early

model-tests:
	python3 model/test_ceq_model.py

CI_STEPS := model-tests xprop xprop-fault bench bench-port ci-flow ci-flow-fault check-floorplan check-floorplan-fault early-port early

.PHONY: ci
ci:
	bash mk/ci.sh $(CI_STEPS)
