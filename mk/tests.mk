# own checks: four-state reset check in Icarus, and its fault demonstration
XPROP_MODELS := views/fakeregfile_128x64.sv tests/xprop/sram_models.v tests/xprop/icg_model.v
XPROP_BENCH := tests/xprop/ceq_xprop_tb.sv

define xprop_run
	mkdir -p $(1)
	iverilog -g2012 -o $(1)/sim -s ceq_xprop_tb $(2)/ceq_pkg.sv $$(ls $(2)/ceq_[!p]*.sv) $(2)/ceq_port*.sv $(2)/ceq.sv $(XPROP_MODELS) $(XPROP_BENCH) 2>&1 | grep -v "sorry: constant selects" || true
	vvp -n $(1)/sim | tee $(1)/sim.log
	grep -q "^xprop: 1 passed, 0 failed" $(1)/sim.log
endef

.PHONY: xprop xprop-fault

xprop:
	$(call xprop_run,build/xprop,rtl)

# the check must fail on a design with a control flop that misses its reset
xprop-fault:
	rm -rf build/xprop-fault
	mkdir -p build/xprop-fault/copy
	cp -r rtl build/xprop-fault/copy/
	patch -s -d build/xprop-fault/copy -p1 < tests/faults/xprop_lost_reset.patch
	! $(MAKE) --no-print-directory xprop-copy XPROP_COPY=build/xprop-fault/copy/rtl XPROP_OUT=build/xprop-fault

xprop-copy:
	$(call xprop_run,$(XPROP_OUT),$(XPROP_COPY))
