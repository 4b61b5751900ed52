# clock tree
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_GATE_CELL = ICGx3_ASAP7_75t_L
CTS_GATE_REACH = 25
CTS_CLUSTER_SIZE = 30
CTS_CLUSTER_DIAMETER = 50
SETUP_MARGIN = 0
HOLD_MARGIN = 10

# the top's own tree: trunk and H-tree, groups of its registers, and the
# partitions' clock latency where their view carries none
ceq_port_CTS_SCRIPT = flow/cts.tcl
ceq_CTS_SCRIPT = flow/ceq/cts.tcl
ceq_port_CTS_SOURCES = flow/scan_order.tcl
ceq_CTS_SOURCES = flow/scan_order.tcl
CTS_TRUNK_SPACING = 160
CTS_REGISTER_REACH = 50
# Mean clock arrival at ceq_port's registers from its clk pin, at SS and FF.
# Its reports/cts.rpt gives 288.7 and 178.5 ps, which count the BUFx4 driving
# cell of its constraints. The same tree without that cell, with a 10 ps edge
# at the pin, gives 255 and 166 ps.
PORT_CLOCK_LATENCY = SS 255 FF 166

# balancing of gated branches and banks after the tree is built
CTS_BALANCE_TOLERANCE = 12
CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
CTS_BANK_BUFFER = BUFx12_ASAP7_75t_L
CTS_BANK_BUFFER_DELAY = 25
CTS_BANK_LEAD = 20
CTS_BANK_REACH = 40
# At the top every SRAM clock gets a branch of its own from the H-tree. The
# banks have their clock pins next to the write buffer, where no register
# tap is early enough (run 14, runs/ceq_clock_trial.rst).
ceq_CTS_BANK_REACH = 0
# The top's leaves are smaller than the partition's. With 30 registers
# within 50 um a leaf of the preview top loaded its BUFx8 with 40 fF and
# reached its last register with 120 ps of slew at SS (u_write_buffer's
# gated leaves), where sign-off allows 60 ps at TT; sign-off 7 found 642
# register clock pins over that limit.
ceq_CTS_CLUSTER_SIZE = 16
ceq_CTS_CLUSTER_DIAMETER = 30
# The top's setup repair on placement parasitics is given this bound. On
# the preview top the unbounded repair took 3,071 iterations (32 minutes) to
# reach -28.3 ps, the last 300 without gain, and was stopped. With the
# bound it logged 3,100 iterations and a final pass (-24.9 ps, about 45
# minutes), so the option does not stop it where its table counts
# (runs/ceq_rebuild.rst).
ceq_CTS_REPAIR_ITERATIONS = 2500

# routing: share of each layer held back from global routing
LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.15 M5 0.15 M6 0.15
# Over the top's banks M6 is the only east-west layer, and held back it sent
# the nets that cross a bank pair round it (gr probes of runs/ceq_route.rst).
ceq_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.15 M5 0.15 M6 0.0
layer_adjustments = $(or $($(LEVEL)_LAYER_ADJUSTMENTS),$(LAYER_ADJUSTMENTS))
DETAIL_ROUTE_ITERATIONS = 64
# The top's detailed route stops after 20 passes and leaves route_failed.odb
# for reading. With the 24 um strip it stuck at about 760 markers after pass
# 7 (rebuild record); previews with the 34 um strip still lost 15% of their
# markers a pass after pass 5, with 137 left (top run 25).
ceq_DETAIL_ROUTE_ITERATIONS = 20
# options of the global router, top only
# The top's global routes detour through the bank channels. From the same
# tree (sign-off 8's views), the stock router read -187.5 ps of setup and
# -121.3 ps of hold at FF on its routes, also with 10% of the nets taken as
# critical; resistance-aware layer assignment with those critical nets read
# -58.4 ps and -11.6 ps, with 1,083.6 mm of wire against 1,147.5 mm, and took
# 44 minutes against 24 (gr probes of runs/ceq_rebuild.rst).
ceq_GLOBAL_ROUTE_ARGS = -critical_nets_percentage 10 -resistance_aware
# tracks held back from the global router over a band of a macro's pins:
# master, pins, layer, one track in this many (flow/grt.tcl)
# On the resistance-aware routes M6 carried about 8.4 nets a 0.57 um row over
# the read-data pins of the centre banks and 2 to 6 below them, and 351 of
# the detailed router's 590 M6 markers after pass 7 lay there, at y 120 to
# 125 um (runs/ceq_rebuild.rst). Region adjustments of the global router did
# not serve: over the banks they raised M6's capacity in its own report.
# With that band held back, run 25's detailed route still left 88 markers
# after pass 11, 70 on M6 over the centre banks at y 90 to 100 um, where the
# global routes carried 8.3 to 8.5 nets a row. One track in three held back
# also over y 33 to 50 um of each bank (y 83 to 100 um at the top) took that
# band to 5.2 to 5.8 nets a row, with setup unchanged on the routes (-109.5
# against -107.1 ps) and 4 more rounds (runs/ceq_run25.rst).
ceq_GRT_PIN_BAND_BLOCKAGES = fakeram7_256x256 rd_out* M6 3 fakeram7_256x256 y33-50 M6 3
# timing repair on the global routes (flow/grt.tcl)
# The top had none since runs 19 and 20, where it stalled at -167.4 ps after
# 80 minutes or overflowed the incremental global route on the old
# floorplan, and so reached the repair stage of run 26 with 1,470 slew and
# 377 setup misses. That repair changed 2,183 cells, needed a full detailed
# route and did not end in the session (runs/ceq_run26.rst). Since run 27 the
# top repairs here with SLVT allowed and a bound, as its repair stage does,
# which met setup on run 26's routed layout in about 845 iterations.
# In the global route of run 27's first grid (probe 27a) the repair met
# setup in a few minutes (326 slew buffers, 273 resizings, 244 of them
# threshold swaps), but on the new routes of the moved cells setup read
# -48.9 ps and hold -6.1 ps. A second round, tried on the next build, stopped
# in the incremental global route with GRT-0228 (an edge usage of 65,535
# against 3,300) after its round 1 had read -103.6 ps and -20.8 ps, so the top
# repairs once here and leaves the rest to the repair stage.
# On the changed RTL (this session's rebuild) the global routes read -69.6 ps;
# the setup repair reached -31.7 ps at rel_ready[0] (from u_port0's rel_valid
# through three long-wire buffers) within 64 iterations and then held there
# while it worked down the total slack of 371 endpoints at about five
# iterations a minute, so 2,500 iterations would take about eight hours. The
# bound is 200, and the repair stage takes the rest.
ceq_port_ROUTE_REPAIR = 1
ceq_ROUTE_REPAIR = 1
ceq_ROUTE_REPAIR_ITERATIONS = 200
ceq_ROUTE_REPAIR_ROUNDS = 1

# repair after routing
# Sign-off holds clock pins to 60 ps of slew at TT. Leaves are driven 5 ps
# below it, and data nets 10% inside the Liberty limits, because extraction
# at sign-off differs a little from the flow's.
CLOCK_SLEW_LIMIT = 60
CLOCK_SLEW_MARGIN = 5
ECO_SLEW_MARGIN = 10
# Hold is repaired to 3 ps only, since the flow's extraction matched
# sign-off's hold figure in route 3, and every change costs a full detailed
# route.
ECO_HOLD_MARGIN = 3
# The top's setup repair on the routed layout has the tree stage's bound
# (ceq_CTS_REPAIR_ITERATIONS): unbounded on placement parasitics it ran 300
# iterations without gain before it was stopped. The partition's is unbounded.
ceq_ECO_REPAIR_ITERATIONS = 2500

# finishing
# Each threshold flavour in use needs fillers of its own implant.
# The repair stage's flavours count, since the top's may add SLVT.
FILL_CELLS = $(foreach vt,$(late_vt),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# The clock tree starts from the stitched database when the scan stage is
# part of the build. Its input is expanded a second time, after every
# fragment has been read, so the order of the includes does not matter.
cts_input = $(level_dir)/$(if $(scan_env),scan,place).odb

cts_env = $(common_env) TIMING_VT='$(late_vt)' CTS_INPUT='$(cts_input)' MACRO_HALO='$(MACRO_HALO)' \
  CTS_BUFFERS='$(CTS_BUFFERS)' CTS_ROOT_BUFFER='$(CTS_ROOT_BUFFER)' CTS_GATE_CELL='$(CTS_GATE_CELL)' \
  CTS_GATE_REACH='$(CTS_GATE_REACH)' CTS_CLUSTER_SIZE='$(CTS_CLUSTER_SIZE)' CTS_CLUSTER_DIAMETER='$(CTS_CLUSTER_DIAMETER)' \
  CTS_BALANCE_TOLERANCE='$(CTS_BALANCE_TOLERANCE)' CTS_DELAY_BUFFER='$(CTS_DELAY_BUFFER)' CTS_BANK_BUFFER='$(CTS_BANK_BUFFER)' \
  CTS_BANK_BUFFER_DELAY='$(CTS_BANK_BUFFER_DELAY)' CTS_BANK_LEAD='$(CTS_BANK_LEAD)' CTS_BANK_REACH='$(CTS_BANK_REACH)' \
  SETUP_MARGIN='$(SETUP_MARGIN)' HOLD_MARGIN='$(HOLD_MARGIN)' \
  $($(LEVEL)_cts_env)
ceq_cts_env = CTS_TRUNK_SPACING='$(CTS_TRUNK_SPACING)' CTS_REGISTER_REACH='$(CTS_REGISTER_REACH)' \
  PORT_CLOCK_LATENCY='$(PORT_CLOCK_LATENCY)' MIN_CLOCK_LAYER='$(min_clock_layer)' MAX_LAYER='$($(LEVEL)_MAX_LAYER)' \
  CTS_BANK_REACH='$(ceq_CTS_BANK_REACH)' CTS_CLUSTER_SIZE='$(ceq_CTS_CLUSTER_SIZE)' \
  CTS_CLUSTER_DIAMETER='$(ceq_CTS_CLUSTER_DIAMETER)' CTS_REPAIR_ITERATIONS='$(ceq_CTS_REPAIR_ITERATIONS)'
cts_script = $($(LEVEL)_CTS_SCRIPT)
views_fast_lib = $(foreach view,$($(LEVEL)_VIEWS),build/$(view)/views/$(view)_FF.lib)
grt_env = $(common_env) TIMING_VT='$(late_vt)' MIN_LAYER='$(MIN_LAYER)' MAX_LAYER='$($(LEVEL)_MAX_LAYER)' \
  MIN_CLOCK_LAYER='$(min_clock_layer)' LAYER_ADJUSTMENTS='$(layer_adjustments)' \
  GRT_PIN_BAND_BLOCKAGES='$($(LEVEL)_GRT_PIN_BAND_BLOCKAGES)' SETUP_MARGIN='$(SETUP_MARGIN)' HOLD_MARGIN='$(HOLD_MARGIN)' \
  ROUTE_REPAIR='$($(LEVEL)_ROUTE_REPAIR)' GLOBAL_ROUTE_ARGS='$($(LEVEL)_GLOBAL_ROUTE_ARGS)' \
  $(if $($(LEVEL)_ROUTE_REPAIR_ITERATIONS),ROUTE_REPAIR_ITERATIONS='$($(LEVEL)_ROUTE_REPAIR_ITERATIONS)') \
  $(if $($(LEVEL)_ROUTE_REPAIR_ROUNDS),ROUTE_REPAIR_ROUNDS='$($(LEVEL)_ROUTE_REPAIR_ROUNDS)')
route_env = $(common_env) TIMING_VT='$(late_vt)' MIN_LAYER='$(MIN_LAYER)' MAX_LAYER='$($(LEVEL)_MAX_LAYER)' \
  MIN_CLOCK_LAYER='$(min_clock_layer)' DETAIL_ROUTE_ITERATIONS='$(or $($(LEVEL)_DETAIL_ROUTE_ITERATIONS),$(DETAIL_ROUTE_ITERATIONS))'
# thresholds from the tree stage on
# The top's repairs may take SLVT for combinational cells (flops, latches and
# clock gates stay LVT, flow/ceq/cts.tcl, flow/grt.tcl, flow/eco.tcl). Its
# worst paths after the tree are deep logic in the south centre: the popcount
# of the ingress cut mask into u_slot_manager.allocate_count (-121.9 ps) and
# the slot manager's entry_amount updates (-63.1 ps), 20 to 30 cells each,
# where resizing and buffering gain little (top run 25). Up to run 26 SLVT
# came only in the repair stage; the tree stage's repair, with LVT and RVT,
# stopped at its bound at -125.1 ps, and its resizings were 823 of 906
# threshold swaps (run 26's tree).
ceq_LATE_VT = L R SL
late_vt = $(or $($(LEVEL)_LATE_VT),$(TIMING_VT))
eco_env = $(common_env) TIMING_VT='$(late_vt)' MIN_LAYER='$(MIN_LAYER)' MAX_LAYER='$($(LEVEL)_MAX_LAYER)' \
  MIN_CLOCK_LAYER='$(min_clock_layer)' LAYER_ADJUSTMENTS='$(layer_adjustments)' DETAIL_ROUTE_ITERATIONS='$(DETAIL_ROUTE_ITERATIONS)' \
  SETUP_MARGIN='$(SETUP_MARGIN)' ECO_HOLD_MARGIN='$(ECO_HOLD_MARGIN)' ECO_SLEW_MARGIN='$(ECO_SLEW_MARGIN)' \
  CLOCK_SLEW_LIMIT='$(CLOCK_SLEW_LIMIT)' CLOCK_SLEW_MARGIN='$(CLOCK_SLEW_MARGIN)' \
  ECO_REPAIR_ITERATIONS='$($(LEVEL)_ECO_REPAIR_ITERATIONS)'
# port registers of a clock gate may come this far (ps) after the mean at SS
# before the gate is fed from further up its branch (flow/balance.tcl)
BALANCE_AIM = 40
balance_env = $(eco_env) BALANCE_AIM='$(BALANCE_AIM)'
finish_env = $(common_env) TIMING_VT='$(late_vt)' FILL_CELLS='$(FILL_CELLS)'
# threshold swaps for the last hold misses: hold met with this margin (ps),
# worst setup kept at or above the floor (ps) or where it was, at most this
# many endpoints tried
TRIM_HOLD_MARGIN = 1
TRIM_SETUP_FLOOR = 0
TRIM_ROUNDS = 200
trim_env = $(common_env) TIMING_VT='$(late_vt)' TRIM_HOLD_MARGIN='$(TRIM_HOLD_MARGIN)' \
  TRIM_SETUP_FLOOR='$(TRIM_SETUP_FLOOR)' TRIM_ROUNDS='$(TRIM_ROUNDS)'

final_dir = $(level_dir)/final

.PHONY: cts grt route eco balance trim finish

cts: $(level_dir)/cts.odb
grt: $(level_dir)/grt.odb
route: $(level_dir)/route.odb
eco: $(level_dir)/eco.odb
balance: $(level_dir)/balance.odb
trim: $(level_dir)/trim.odb
finish: $(final_dir)/$(LEVEL).gds

# clock tree and repair at both corners
.SECONDEXPANSION:
$(stamp_dir)/cts: $$(cts_input) FORCE
	@flow/stamp.sh $@ $< flow/common.tcl $(cts_script) $($(LEVEL)_CTS_SOURCES) constraints/$(LEVEL).sdc \
	  $(views_lib) $(views_fast_lib) -- $(cts_env)

$(level_dir)/cts.odb: $(stamp_dir)/cts
	@mkdir -p $(log_dir)
	$(cts_env) $(openroad_run) -log $(log_dir)/cts.log $(cts_script)
	@cat $(level_dir)/reports/cts.rpt

# global routing (and, where the level asks for it, repair on the global
# routes), kept as a database of its own
$(stamp_dir)/grt: $(level_dir)/cts.odb FORCE
	@flow/stamp.sh $@ $< flow/common.tcl flow/steps.tcl $(level_steps) flow/grt.tcl constraints/$(LEVEL).sdc $(views_lib) -- $(grt_env)

$(level_dir)/grt.odb: $(stamp_dir)/grt
	@mkdir -p $(log_dir)
	$(grt_env) $(openroad_run) -log $(log_dir)/grt.log flow/grt.tcl

# detailed routing on the kept global routes, and the extracted parasitics
# of the result
$(stamp_dir)/route: $(level_dir)/grt.odb FORCE
	@flow/stamp.sh $@ $< flow/common.tcl flow/steps.tcl $(level_steps) flow/route.tcl constraints/$(LEVEL).sdc $(views_lib) -- $(route_env)

$(level_dir)/route.odb: $(stamp_dir)/route
	$(route_env) $(openroad_run) -log $(log_dir)/route.log flow/route.tcl
	@cat $(level_dir)/reports/route.rpt

# repair of the routed layout at every corner, and the changed nets rerouted
$(stamp_dir)/eco: $(level_dir)/route.odb FORCE
	@flow/stamp.sh $@ $< $(level_dir)/route.spef flow/common.tcl flow/parasitics.tcl flow/steps.tcl $(level_steps) flow/eco.tcl constraints/$(LEVEL).sdc \
	  $(views_lib) \
	  -- $(eco_env)

$(level_dir)/eco.odb: $(stamp_dir)/eco
	$(eco_env) $(openroad_run) -log $(log_dir)/eco.log flow/eco.tcl
	@cat $(level_dir)/reports/eco.rpt

# port registers' clock balance, with setup and hold repaired again and the
# changed nets rerouted
$(stamp_dir)/balance: $(level_dir)/eco.odb FORCE
	@flow/stamp.sh $@ $< $(level_dir)/eco.spef flow/common.tcl flow/parasitics.tcl flow/balance.tcl constraints/$(LEVEL).sdc \
	  $(views_lib) -- $(balance_env)

$(level_dir)/balance.odb: $(stamp_dir)/balance
	$(balance_env) $(openroad_run) -log $(log_dir)/balance.log flow/balance.tcl
	@cat $(level_dir)/reports/balance.rpt

# threshold swaps for the hold misses that the balance stage left, on its
# extracted parasitics; no wire changes
$(stamp_dir)/trim: $(level_dir)/balance.odb FORCE
	@flow/stamp.sh $@ $< $(level_dir)/balance.spef flow/common.tcl flow/parasitics.tcl flow/trim.tcl constraints/$(LEVEL).sdc \
	  $(views_lib) -- $(trim_env)

$(level_dir)/trim.odb: $(stamp_dir)/trim
	$(trim_env) $(openroad_run) -log $(log_dir)/trim.log flow/trim.tcl
	@cat $(level_dir)/reports/trim.rpt

# fill, database, netlist, GDS and picture
# The picture needs a display, which xvfb-run provides.
views_gds = $(foreach view,$($(LEVEL)_VIEWS),build/$(view)/final/$(view).gds)
$(stamp_dir)/finish: $(level_dir)/trim.odb FORCE
	@flow/stamp.sh $@ $< flow/common.tcl flow/parasitics.tcl flow/finish.tcl constraints/$(LEVEL).sdc $(views_lib) $(views_gds) \
	  -- $(finish_env)

$(final_dir)/$(LEVEL).gds: $(stamp_dir)/finish
	@mkdir -p $(final_dir)
	$(finish_env) xvfb-run -a $(openroad_run) -log $(log_dir)/finish.log flow/finish.tcl
	@cat $(level_dir)/reports/final.rpt

# the partition's views come from its finished database
views: $(final_dir)/$(LEVEL).gds
views: export VIEW_STAGE = final
