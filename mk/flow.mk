LEVEL ?= ceq_port
include flow/config.mk

flow_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
level_dir = build/$(LEVEL)
stamp_dir = $(level_dir)/stamps
log_dir = $(level_dir)/logs
openroad_run = openroad -no_init -no_splash -threads $(THREADS) -exit

# a level's own steps in the shared stage scripts (flow/steps.tcl)
level_steps = $(wildcard flow/$(LEVEL)/steps.tcl)

views_lef = $(foreach view,$($(LEVEL)_VIEWS),build/$(view)/views/$(view).lef)
views_lib = $(foreach view,$($(LEVEL)_VIEWS),build/$(view)/views/$(view)_$(CORNER).lib)

# environment of each stage, hashed into its stamp
common_env = LEVEL='$(LEVEL)' PLATFORM_DIR='$(PLATFORM_DIR)' MACROS='$($(LEVEL)_MACROS)' \
  VIEWS='$($(LEVEL)_VIEWS)' DONT_USE_CELLS='$(DONT_USE_CELLS)'
synth_env = $(common_env) LATE_CELLS='$($(LEVEL)_LATE_CELLS)' LATE_DELAY='$(LATE_DELAY)' INNER_MACROS='$($(LEVEL)_INNER_MACROS)' RTL_FILES='$($(LEVEL)_RTL)' BLACKBOXES='$($(LEVEL)_BLACKBOXES)' \
  KEEP_MODULES='$($(LEVEL)_KEEP_MODULES)' SYNTH_VT='$(SYNTH_VT)' CLOCK_PERIOD='$(CLOCK_PERIOD)'
floorplan_env = $(common_env) TIMING_VT='$(TIMING_VT)' CORNER='$(CORNER)' \
  TAP_DISTANCE='$(TAP_DISTANCE)' MACRO_HALO='$(MACRO_HALO)'
pdn_env = $(common_env) MACRO_HALO='$(MACRO_HALO)'
place_env = $(common_env) TIMING_VT='$(TIMING_VT)' CORNER='$(CORNER)' PLACE_DENSITY='$(PLACE_DENSITY)' \
  MIN_LAYER='$(MIN_LAYER)' MAX_LAYER='$($(LEVEL)_MAX_LAYER)' MIN_CLOCK_LAYER='$(min_clock_layer)'
check_env = $(place_env) MACRO_HALO='$(MACRO_HALO)' UTILIZATION='$($(LEVEL)_UTILIZATION)' UTILIZATION_TOLERANCE='$(UTILIZATION_TOLERANCE)'

.PHONY: synth floorplan pdn place views ci-flow check-floorplan check-floorplan-fault ci-flow-fault flow-clean FORCE

synth: $(level_dir)/synth/$(LEVEL).v
floorplan: $(level_dir)/floorplan.odb
pdn: $(level_dir)/pdn.odb
place: $(level_dir)/place.odb

# synthesis
$(stamp_dir)/synth: FORCE
	@flow/stamp.sh $@ flow/synth.tcl $($(LEVEL)_RTL) -- $(synth_env)

$(level_dir)/synth/$(LEVEL).v: $(stamp_dir)/synth
	@mkdir -p $(log_dir)
	$(synth_env) yosys -q -l $(log_dir)/synth.log -c flow/synth.tcl
	@grep -E "Chip area|cells$$" $(level_dir)/synth/cells.rpt | tail -2

# floorplan with scan flops, taps and pins
$(stamp_dir)/floorplan: $(level_dir)/synth/$(LEVEL).v FORCE
	@flow/stamp.sh $@ $< flow/common.tcl flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl \
	  $(views_lef) $(views_lib) -- $(floorplan_env)

$(level_dir)/floorplan.odb: $(stamp_dir)/floorplan
	@mkdir -p $(log_dir)
	$(floorplan_env) $(openroad_run) -log $(log_dir)/floorplan.log flow/floorplan.tcl

# power grid
$(stamp_dir)/pdn: $(level_dir)/floorplan.odb FORCE
	@flow/stamp.sh $@ $< flow/common.tcl flow/pdn.tcl flow/$(LEVEL)/pdn.tcl -- $(pdn_env)

$(level_dir)/pdn.odb: $(stamp_dir)/pdn
	$(pdn_env) $(openroad_run) -log $(log_dir)/pdn.log flow/pdn.tcl

# placement and its timing report
$(stamp_dir)/place: $(level_dir)/pdn.odb FORCE
	@flow/stamp.sh $@ $< flow/common.tcl flow/steps.tcl $(level_steps) flow/place.tcl constraints/$(LEVEL).sdc $(views_lib) \
	  -- $(place_env)

$(level_dir)/place.odb: $(stamp_dir)/place
	$(place_env) $(openroad_run) -log $(log_dir)/place.log flow/place.tcl
	@grep -E "^(wns|tns|worst hold|utilization|design area)" $(level_dir)/reports/place.rpt

# partition views for the top, one session a corner
VIEWS_SCRIPT ?= flow/ceq/views.tcl
views: $(level_dir)/place.odb
	@for corner in SS TT FF; do \
	  $(place_env) VIEW_CORNER=$$corner $(openroad_run) -log $(log_dir)/views_$$corner.log $(VIEWS_SCRIPT) || exit 1; \
	done

# checks for CI
ci-flow:
	$(flow_make) LEVEL=ceq_port place
	$(flow_make) LEVEL=ceq_port flow-check

.PHONY: flow-check
flow-check: $(level_dir)/place.odb
	$(check_env) ODB=$< SDC=constraints/$(LEVEL).sdc $(openroad_run) -log $(log_dir)/check_design.log \
	  flow/check_design.tcl

check-floorplan:
	$(flow_make) LEVEL=ceq_port place
	$(check_env) LEVEL=ceq_port ODB=build/ceq_port/place.odb openroad -no_init -no_splash -threads 1 -exit \
	  -log build/ceq_port/logs/check_floorplan.log flow/check_floorplan.tcl

# each bad input must be caught by the check that it names
fault_dir = build/flow/faults
floorplan_faults = macro_orientation:orientation macro_keepout:keepout pin_side:pins \
  utilization:utilization scan_flop:scan routing_layer:layers
design_faults = sdc_unmatched:sdc sdc_unconstrained:unconstrained macro_overlap:macros supply_open:supply

check-floorplan-fault:
	$(flow_make) LEVEL=ceq_port place
	@mkdir -p $(fault_dir)
	@for fault in $(floorplan_faults); do \
	  name=$${fault%%:*}; check=$${fault##*:}; \
	  LEVEL=ceq_port FAULT=tests/cases/$$name.tcl ODB=build/ceq_port/place.odb OUT=$(fault_dir)/$$name.odb \
	    openroad -no_init -no_splash -threads 1 -exit -log $(fault_dir)/$$name.make.log flow/fault.tcl || exit 1; \
	  if $(check_env) LEVEL=ceq_port ODB=$(fault_dir)/$$name.odb openroad -no_init -no_splash -threads 1 -exit \
	      -log $(fault_dir)/$$name.log flow/check_floorplan.tcl > /dev/null; then \
	    echo "$$name: not caught"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$check" $(fault_dir)/$$name.log || { echo "$$name: failed without FAIL $$check"; exit 1; }; \
	  echo "$$name: caught by $$check"; \
	done

ci-flow-fault:
	$(flow_make) LEVEL=ceq_port place
	@mkdir -p $(fault_dir)
	@for fault in $(design_faults); do \
	  name=$${fault%%:*}; check=$${fault##*:}; odb=build/ceq_port/place.odb; sdc=constraints/ceq_port.sdc; \
	  if [ -f tests/cases/$$name.sdc ]; then sdc=tests/cases/$$name.sdc; fi; \
	  if [ -f tests/cases/$$name.tcl ]; then \
	    odb=$(fault_dir)/$$name.odb; \
	    LEVEL=ceq_port FAULT=tests/cases/$$name.tcl ODB=build/ceq_port/place.odb OUT=$$odb \
	      openroad -no_init -no_splash -threads 1 -exit -log $(fault_dir)/$$name.make.log flow/fault.tcl || exit 1; \
	  fi; \
	  if $(check_env) LEVEL=ceq_port ODB=$$odb SDC=$$sdc CHECKS=$$check openroad -no_init -no_splash -threads 1 \
	      -exit -log $(fault_dir)/$$name.log flow/check_design.tcl > /dev/null; then \
	    echo "$$name: not caught"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$check" $(fault_dir)/$$name.log || { echo "$$name: failed without FAIL $$check"; exit 1; }; \
	  echo "$$name: caught by $$check"; \
	done

flow-clean:
	rm -rf $(level_dir)/stamps $(level_dir)/synth $(level_dir)/*.odb $(level_dir)/reports $(level_dir)/logs
