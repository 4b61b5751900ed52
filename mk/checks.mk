SIGNOFF_OUT := build/signoff-ci

lock:
	signoff lock

bench:
	signoff run signoff/ceq.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ceq

bench-port:
	signoff run signoff/ceq_port.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ceq_port

CI_STEPS := bench bench-port

ci:
	bash mk/ci.sh $(CI_STEPS)
