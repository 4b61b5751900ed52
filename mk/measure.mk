# own measurements of the finished design, beside signoff
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
measure_dir = build/measure
measure_sta = sta -no_splash -threads $(THREADS) -exit
measure_openroad = openroad -no_init -no_splash -threads $(THREADS) -exit
measure_tally = python3 measure/tally.py

# limits, from the specification
MAX_LATENCY = 595
MAX_SKEW = 100
MAX_SLVT_PCT = 35
TARGET_UTILIZATION = 52
MAX_CHANNEL = 12

# Utilization is held within 2 points of the target, wider than the change
# between placement runs and narrower than a change of netlist, as derived
# in Measurements, section Utilization and channels.
MEASURE_UTILIZATION_TOLERANCE = 2

# Flat inputs: each level's final netlist and the parasitics that signoff
# extracted for each corner, where % stands for the corner.
FLAT_TOP_NETLIST ?= build/ceq/final/ceq.v
FLAT_PORT_NETLIST ?= build/ceq_port/final/ceq_port.v
FLAT_TOP_SPEF ?= build/signoff/ceq/parasitics/%.spef
FLAT_PORT_SPEF ?= build/signoff/ceq_port/parasitics/%.spef
FLAT_SDC ?= constraints/ceq.sdc

# $(1) mode, $(2) corner, $(3) constraints
flat_env = PLATFORM_DIR='$(PLATFORM_DIR)' TOP=ceq PARTITION=ceq_port \
  TOP_NETLIST='$(FLAT_TOP_NETLIST)' PORT_NETLIST='$(FLAT_PORT_NETLIST)' \
  TOP_SPEF="$(subst %,$(2),$(FLAT_TOP_SPEF))" PORT_SPEF="$(subst %,$(2),$(FLAT_PORT_SPEF))" \
  SDC='$(3)' MODE=$(1) CORNER=$(2) MAX_LATENCY=$(MAX_LATENCY) MAX_SKEW=$(MAX_SKEW)

# Two sessions run side by side, one a corner. Each prints its own result,
# and the tally fails when either failed or ended early.
# $(1) script, $(2) folder, $(3) mode
define flat_sessions
	@mkdir -p $(2)
	@for corner in SS FF; do \
	  $(call flat_env,$(3),$$corner,$(FLAT_SDC)) OUT=$(2) $(measure_sta) $(1) > $(2)/$(3)_$$corner.log 2>&1 & \
	done; wait
	@for corner in SS FF; do grep -E "^(PASS|FAIL|[a-z].*: [0-9]+ passed)" $(2)/$(3)_$$corner.log || true; done
endef

.PHONY: flat-timing clock-tree-report slvt-share floorplan-figures partition-ports measure measure-faults

flat-timing:
	$(call flat_sessions,measure/flat_timing.tcl,$(measure_dir)/flat_timing,func)
	$(call flat_sessions,measure/flat_timing.tcl,$(measure_dir)/flat_timing,shift)
	@$(measure_tally) flat-timing $(foreach mode,func shift,$(foreach corner,SS FF,$(measure_dir)/flat_timing/$(mode)_$(corner).log))

clock-tree-report:
	$(call flat_sessions,measure/clock_tree.tcl,$(measure_dir)/clock_tree,func)
	@cat $(foreach corner,SS FF,$(measure_dir)/clock_tree/func_$(corner).log) | grep -E "^(clk|reg_clk) " || true
	@$(measure_tally) clock-tree-report $(foreach corner,SS FF,$(measure_dir)/clock_tree/func_$(corner).log)

# each level's final netlist, or its placed database before the finish
slvt_input = $(firstword $(wildcard build/$(1)/final/$(1).v) build/$(1)/place.odb)
slvt_views = $(if $(and $(filter ceq,$(1)),$(filter %.v,$(call slvt_input,$(1)))),build/ceq_port/views/ceq_port.lef)

# $(1) level, $(2) input, $(3) log
define slvt_run
	-PLATFORM_DIR='$(PLATFORM_DIR)' LEVEL=$(1) INPUT='$(2)' VIEW_LEFS='$(call slvt_views,$(1))' \
	  CLOCK_PORTS='clk reg_clk' MAX_SLVT_PCT=$(MAX_SLVT_PCT) $(measure_openroad) measure/slvt_share.tcl > $(3) 2>&1
	@grep -E "^(input|L |R |SL |other|clock network|PASS|FAIL|slvt-share)" $(3) || true
endef

slvt-share:
	@mkdir -p $(measure_dir)/slvt_share
	$(call slvt_run,ceq_port,$(call slvt_input,ceq_port),$(measure_dir)/slvt_share/ceq_port.log)
	$(call slvt_run,ceq,$(call slvt_input,ceq),$(measure_dir)/slvt_share/ceq.log)
	@$(measure_tally) slvt-share $(measure_dir)/slvt_share/ceq_port.log $(measure_dir)/slvt_share/ceq.log

# the partition placed, before its clock tree, and the top as finished or placed
top_floorplan_odb = $(firstword $(wildcard build/ceq/final/ceq.odb) build/ceq/place.odb)

# $(1) figure, $(2) database, $(3) log
define floorplan_run
	-PLATFORM_DIR='$(PLATFORM_DIR)' FIGURE=$(1) ODB='$(2)' TARGET_UTILIZATION=$(TARGET_UTILIZATION) \
	  UTILIZATION_TOLERANCE=$(MEASURE_UTILIZATION_TOLERANCE) PARTITION=ceq_port PARTITIONS=4 MAX_CHANNEL=$(MAX_CHANNEL) \
	  $(measure_openroad) measure/floorplan_figures.tcl > $(3) 2>&1
	@grep -E "^(input|cells|u_port|PASS|FAIL|floorplan-figures)" $(3) || true
endef

floorplan-figures:
	@mkdir -p $(measure_dir)/floorplan
	$(call floorplan_run,utilization,build/ceq_port/place.odb,$(measure_dir)/floorplan/utilization.log)
	$(call floorplan_run,channels,$(top_floorplan_odb),$(measure_dir)/floorplan/channels.log)
	@$(measure_tally) floorplan-figures $(measure_dir)/floorplan/utilization.log $(measure_dir)/floorplan/channels.log

# Top ports that meet only partition pins: one pin each, a short wire, and a
# buffer behind the pin inside the partition. This stands in for sign-off's
# port-buffer rule at the top, which cannot see into a partition.
PORT_REACH = 5
ports_dir = $(measure_dir)/partition_ports
ports_top_odb = $(firstword $(wildcard build/ceq/final/ceq.odb) build/ceq/place.odb)
ports_port_odb = $(firstword $(wildcard build/ceq_port/final/ceq_port.odb) build/ceq_port/place.odb)
ports_env = LEVEL=ceq PLATFORM_DIR='$(PLATFORM_DIR)' REACH=$(PORT_REACH)

$(ports_dir)/record.txt: $(ports_port_odb)
	@mkdir -p $(@D)
	$(ports_env) PASS=partition ODB=$< RECORD=$@ $(measure_openroad) -log $(ports_dir)/record.log measure/partition_ports.tcl

partition-ports: $(ports_dir)/record.txt
	$(ports_env) PASS=top ODB=$(ports_top_odb) RECORD=$< REPORT=$(ports_dir)/partition_ports.rpt \
	  $(measure_openroad) -log $(ports_dir)/top.log measure/partition_ports.tcl
	@cat $(ports_dir)/partition_ports.rpt

measure:
	@status=0; for target in flat-timing clock-tree-report slvt-share floorplan-figures partition-ports; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

# Each bad input must make its script fail on the item that it names, and
# only the bad input differs from the measurement.
measure_fault_dir = $(measure_dir)/faults
measure_fault_tool = PLATFORM_DIR='$(PLATFORM_DIR)' openroad -no_init -no_splash -threads 1 -exit
measure_port_tree_odb = $(firstword $(wildcard build/ceq_port/final/ceq_port.odb) build/ceq_port/cts.odb)

# $(1) case, $(2) log, $(3) item, $(4) command
define measure_expect_failure
	@if $(4) > $(2) 2>&1; then echo "$(1): not caught"; exit 1; fi
	@grep -q "^FAIL $(3)" $(2) || { echo "$(1): failed without FAIL $(3)"; grep -E "^FAIL" $(2); exit 1; }
	@echo "$(1): caught by $(3)"
endef

# $(1) case, $(2) database that it edits
define measure_fault_odb
	@mkdir -p $(measure_fault_dir)
	FAULT=tests/cases/$(1).tcl ODB=$(2) OUT=$(measure_fault_dir)/$(1).odb $(measure_fault_tool) -log $(measure_fault_dir)/$(1).make.log flow/fault.tcl > /dev/null
endef

measure-faults: $(ports_dir)/record.txt
	@mkdir -p $(measure_fault_dir)
	sed -e 's/ BUF[^ ,]*$$/ AND2x2_ASAP7_75t_R/' $< > $(measure_fault_dir)/ports_record.txt
	$(call measure_expect_failure,measure_port_unbuffered,$(measure_fault_dir)/ports_unbuffered.log,buffer,\
	  $(ports_env) PASS=top ODB=$(ports_top_odb) RECORD=$(measure_fault_dir)/ports_record.txt \
	  REPORT=$(measure_fault_dir)/ports_unbuffered.rpt $(measure_openroad) measure/partition_ports.tcl)
	$(call measure_expect_failure,measure_missing_spef,$(measure_fault_dir)/missing_spef.log,input,\
	  $(call flat_env,func,SS,$(FLAT_SDC)) PORT_SPEF=$(measure_fault_dir)/missing.spef OUT=$(measure_fault_dir) $(measure_sta) measure/flat_timing.tcl)
	sed -e 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' $(FLAT_SDC) > $(measure_fault_dir)/no_reference.sdc
	$(call measure_expect_failure,measure_no_reference,$(measure_fault_dir)/no_reference.log,error,\
	  $(call flat_env,func,SS,$(measure_fault_dir)/no_reference.sdc) OUT=$(measure_fault_dir) $(measure_sta) measure/flat_timing.tcl)
	$(call measure_expect_failure,measure_clock_latency,$(measure_fault_dir)/clock_latency_timing.log,hold,\
	  $(call flat_env,func,SS,tests/cases/measure_clock_latency.sdc) OUT=$(measure_fault_dir) $(measure_sta) measure/flat_timing.tcl)
	$(call measure_expect_failure,measure_clock_latency,$(measure_fault_dir)/clock_latency_tree.log,clk/skew,\
	  $(call flat_env,func,SS,tests/cases/measure_clock_latency.sdc) $(measure_sta) measure/clock_tree.tcl)
	$(call measure_fault_odb,measure_slvt_flops,build/ceq_port/place.odb)
	$(call measure_expect_failure,measure_slvt_flops,$(measure_fault_dir)/slvt_flops.log,flops,\
	  PLATFORM_DIR='$(PLATFORM_DIR)' LEVEL=ceq_port INPUT=$(measure_fault_dir)/measure_slvt_flops.odb VIEW_LEFS= \
	  CLOCK_PORTS='clk reg_clk' MAX_SLVT_PCT=$(MAX_SLVT_PCT) $(measure_openroad) measure/slvt_share.tcl)
	$(call measure_fault_odb,measure_slvt_share,build/ceq_port/place.odb)
	$(call measure_expect_failure,measure_slvt_share,$(measure_fault_dir)/slvt_share.log,share,\
	  PLATFORM_DIR='$(PLATFORM_DIR)' LEVEL=ceq_port INPUT=$(measure_fault_dir)/measure_slvt_share.odb VIEW_LEFS= \
	  CLOCK_PORTS='clk reg_clk' MAX_SLVT_PCT=$(MAX_SLVT_PCT) $(measure_openroad) measure/slvt_share.tcl)
	$(call measure_fault_odb,measure_slvt_clock,$(measure_port_tree_odb))
	$(call measure_expect_failure,measure_slvt_clock,$(measure_fault_dir)/slvt_clock.log,clock_cells,\
	  PLATFORM_DIR='$(PLATFORM_DIR)' LEVEL=ceq_port INPUT=$(measure_fault_dir)/measure_slvt_clock.odb VIEW_LEFS= \
	  CLOCK_PORTS='clk reg_clk' MAX_SLVT_PCT=$(MAX_SLVT_PCT) $(measure_openroad) measure/slvt_share.tcl)
	$(call measure_fault_odb,measure_core_grown,build/ceq_port/place.odb)
	$(call measure_expect_failure,measure_core_grown,$(measure_fault_dir)/core_grown.log,utilization,\
	  PLATFORM_DIR='$(PLATFORM_DIR)' FIGURE=utilization ODB=$(measure_fault_dir)/measure_core_grown.odb \
	  TARGET_UTILIZATION=$(TARGET_UTILIZATION) UTILIZATION_TOLERANCE=$(MEASURE_UTILIZATION_TOLERANCE) \
	  $(measure_openroad) measure/floorplan_figures.tcl)
	$(call measure_fault_odb,measure_partition_moved,$(top_floorplan_odb))
	$(call measure_expect_failure,measure_partition_moved,$(measure_fault_dir)/partition_moved.log,channel,\
	  PLATFORM_DIR='$(PLATFORM_DIR)' FIGURE=channels ODB=$(measure_fault_dir)/measure_partition_moved.odb \
	  PARTITION=ceq_port PARTITIONS=4 MAX_CHANNEL=$(MAX_CHANNEL) $(measure_openroad) measure/floorplan_figures.tcl)
	@echo "measure-faults: every bad input was caught"
