PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# synthesis
SYNTH_VT = L R
CLOCK_PERIOD = 1200
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*

ceq_port_RTL = rtl/ceq_pkg.sv rtl/ceq_sram_256x64.sv rtl/ceq_sram_256x128.sv rtl/ceq_clock_gate.sv \
  rtl/ceq_sync.sv $(sort $(wildcard rtl/ceq_port*.sv))
ceq_port_MACROS = fakeram_256x64 fakeram_256x128
ceq_port_BLACKBOXES =
ceq_port_KEEP_MODULES = ceq_port_intake* ceq_port_enqueue* ceq_port_pool* ceq_port_queues* ceq_port_egress* \
  ceq_port_release* ceq_port_registers*

ceq_RTL = rtl/ceq_pkg.sv $(filter-out rtl/ceq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ceq_MACROS = fakeram7_256x256 fakeregfile_128x64
ceq_BLACKBOXES = ceq_port
ceq_INNER_MACROS = $(ceq_port_MACROS)
ceq_KEEP_MODULES =
# logic behind the partitions' outputs, mapped for delay first
ceq_LATE_CELLS = u_port*
LATE_DELAY = 300

# floorplan
ceq_port_UTILIZATION = 52
UTILIZATION_TOLERANCE = 2
TAP_DISTANCE = 25
MACRO_HALO = 2.0

# routing layers
ceq_port_MAX_LAYER = M6
ceq_MAX_LAYER = M7
MIN_LAYER = M2
MIN_CLOCK_LAYER = M4
# The top's clock nets run long (trunk and H-tree over 300 um). On M5 to M7
# the partition pins came 50 to 78 ps earlier than on M4 to M7, on run 23's
# global routes (probe 23c, runs/ceq_route.rst).
ceq_MIN_CLOCK_LAYER = M5
min_clock_layer = $(or $($(LEVEL)_MIN_CLOCK_LAYER),$(MIN_CLOCK_LAYER))

# placement
TIMING_VT = L R
PLACE_DENSITY = 0.60
CORNER = SS

# hardened partitions seen from the top
ceq_port_VIEWS =
ceq_VIEWS = ceq_port
