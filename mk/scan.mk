scan_env = $(common_env) TIMING_VT='$(TIMING_VT)' CORNER='$(CORNER)'

# scan (the stitched placement) or final (the finished layout)
SCAN_STAGE ?= scan
scan_final = $(filter final,$(SCAN_STAGE))
scan_odb = $(level_dir)/$(if $(scan_final),final/$(LEVEL),scan).odb
scan_netlist = $(level_dir)/$(if $(scan_final),final,scan)/$(LEVEL).v
scan_report = $(level_dir)/reports/scan_chains$(if $(scan_final),_final).rpt
port_scan_netlist = build/ceq_port/$(if $(scan_final),final,scan)/ceq_port.v
port_scan_report = build/ceq_port/reports/scan_chains$(if $(scan_final),_final).rpt
scan_port_env = $(if $(filter ceq,$(LEVEL)),PORT_REPORT=$(port_scan_report))

.PHONY: scan scan-check scan-sim scan-sim-fault

scan: $(level_dir)/scan.odb $(level_dir)/reports/scan_chains.rpt

# stitching by location
$(stamp_dir)/scan: $(level_dir)/place.odb FORCE
	@flow/stamp.sh $@ $< flow/common.tcl flow/scan.tcl constraints/$(LEVEL).sdc $(views_lib) -- $(scan_env)

$(level_dir)/scan.odb: $(stamp_dir)/scan
	$(scan_env) $(openroad_run) -log $(log_dir)/scan.log flow/scan.tcl

# The chain check of a database. Its report is kept only when the check passes, so that
# make runs a failed check again.
define scan_check
	$(scan_env) $(scan_port_env) ODB=$(1) REPORT=$(2).tmp $(openroad_run) -log $(log_dir)/$(3).log \
	  tests/scan/check_chains.tcl
	mv $(2).tmp $(2)
endef

$(stamp_dir)/scan_check: $(level_dir)/scan.odb FORCE
	@flow/stamp.sh $@ $< tests/scan/check_chains.tcl $(if $(filter ceq,$(LEVEL)),$(port_scan_report)) \
	  -- $(scan_env)

$(level_dir)/reports/scan_chains.rpt: $(stamp_dir)/scan_check
	$(call scan_check,$(level_dir)/scan.odb,$@,scan_check)

$(stamp_dir)/scan_check_final: $(level_dir)/final/$(LEVEL).odb FORCE
	@flow/stamp.sh $@ $< tests/scan/check_chains.tcl $(if $(filter ceq,$(LEVEL)),$(port_scan_report)) \
	  -- $(scan_env)

$(level_dir)/reports/scan_chains_final.rpt: $(stamp_dir)/scan_check_final
	$(call scan_check,$(level_dir)/final/$(LEVEL).odb,$@,scan_check_final)

scan-check: $(scan_report)
	@cat $<

# the check must fail on a top whose chain 0 takes a top flop before its partition
.PHONY: scan-check-fault
scan-check-fault: $(level_dir)/scan.odb
	@mkdir -p build/scan/check_fault
	$(scan_env) ODB=$< FAULT_ODB=build/scan/check_fault/late.odb $(openroad_run) -log build/scan/check_fault/fault.log \
	  tests/scan/late_partition.tcl
	! $(scan_env) $(scan_port_env) ODB=build/scan/check_fault/late.odb REPORT=build/scan/check_fault/chains.rpt \
	  $(openroad_run) -log build/scan/check_fault/check.log tests/scan/check_chains.tcl
	@grep -q "FAIL chain 0: enters u_port0/scan_in\[0\] after 1 top flops, not first" build/scan/check_fault/check.log
	@echo "scan-check-fault: the chain that enters its partition late was caught"

# shift simulation of the netlist, cells modelled from their Liberty functions
scan_sim_dir = build/scan/$(LEVEL)$(if $(scan_final),_final)
scan_bench = $(if $(filter ceq,$(LEVEL)),scan_top_tb,scan_port_tb)
scan_netlists = $(scan_netlist) $(if $(filter ceq,$(LEVEL)),$(port_scan_netlist))
verilator_args = --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -CFLAGS -O1

build/scan/cells.v: tests/scan/cell_models.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR='$(PLATFORM_DIR)' MODELS=$@ yosys -q -c $<

# $(1) run folder, $(2) netlist; physical cells (taps, fill) have no model and are dropped
define scan_run
	@mkdir -p $(1)
	verilator $(verilator_args) --top-module $(scan_bench) --Mdir $(1)/obj -o scan_sim \
	  build/scan/cells.v tests/scan/scan_models.v $(2) tests/scan/scan_shift.sv tests/scan/$(scan_bench).sv \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	$(1)/obj/scan_sim +verilator+rand+reset+2 \
	  $$(awk '/^[0-9]+ / {printf " +length%s=%s", $$1, $$NF}' $(scan_report)) | tee $(1)/sim.log
endef

scan-sim: build/scan/cells.v $(scan_report)
	@mkdir -p $(scan_sim_dir)
	sed -e '/^ [^ ]* [^ ]* ();$$/d' $(scan_netlists) > $(scan_sim_dir)/netlist.v
	$(call scan_run,$(scan_sim_dir),$(scan_sim_dir)/netlist.v)
	@grep -q "^scan: [1-9][0-9]* passed, 0 failed" $(scan_sim_dir)/sim.log

# two scan inputs swapped in a copy of the netlist: the simulation must fail
scan-sim-fault: build/scan/cells.v $(scan_report)
	@mkdir -p $(scan_sim_dir)_fault
	sed -e '/^ [^ ]* [^ ]* ();$$/d' $(scan_netlists) > $(scan_sim_dir)_fault/intact.v
	tclsh tests/scan/break_chain.tcl $(scan_sim_dir)_fault/intact.v $(scan_sim_dir)_fault/netlist.v
	$(call scan_run,$(scan_sim_dir)_fault,$(scan_sim_dir)_fault/netlist.v)
	@grep -q "^scan: [0-9]* passed, [1-9][0-9]* failed" $(scan_sim_dir)_fault/sim.log
	@echo "scan-sim-fault: the broken chain was caught"
