Flow
====

The CEQ is implemented with the project's own Yosys and OpenROAD scripts,
one script per stage, driven by make. Every stage reads the checkpoint of the
stage before it and writes its own, so a run restarts at the first stage
whose inputs changed. The same stage scripts serve both levels, ``ceq_port``
and ``ceq``. What differs between the levels (outline, macros, pins and power
grid) lives in ``flow/LEVEL/floorplan.tcl`` and ``flow/LEVEL/pdn.tcl``, which
the common stages source.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - reads
     - writes
   * - synthesis
     - ``flow/synth.tcl`` (Yosys)
     - RTL
     - ``build/LEVEL/synth/LEVEL.v``, ``cells.rpt``
   * - floorplan
     - ``flow/floorplan.tcl``
     - netlist
     - ``build/LEVEL/floorplan.odb``
   * - power grid
     - ``flow/pdn.tcl``
     - ``floorplan.odb``
     - ``build/LEVEL/pdn.odb``
   * - placement
     - ``flow/place.tcl``
     - ``pdn.odb``
     - ``build/LEVEL/place.odb``, ``reports/place*.rpt``

The clock tree, routing, repair and finishing stages follow (``cts``,
``route``, ``eco``, ``finish`` and ``views``), and are described in *Clock
tree, routing and finishing of the partition*. Each stage runs as ``make
LEVEL=ceq_port STAGE``, and ``LEVEL`` defaults to ``ceq_port``. Logs are written to ``build/LEVEL/logs``.

The top reads the partition as a hardened block. ``make LEVEL=ceq_port
views`` writes its abstract and its Liberty views into
``build/ceq_port/views`` with ``flow/ceq/views.tcl``, one session for each
corner, and the top's floorplan and placement stages depend on those files.

Make follows content and not dates. Each stage depends on a stamp in
``build/LEVEL/stamps`` that holds a hash of the stage's input files (scripts,
RTL or previous checkpoint, constraints, views) and of its settings. The stamp
is rewritten only when the hash changes, so a fresh checkout with new dates
rebuilds nothing that is already built, and a changed setting reruns only the
stages that read it. The settings are in ``flow/config.mk``, grouped by stage.

Every OpenROAD run uses ``THREADS`` threads (default 4), so that a run
repeats exactly. ``make ci-flow`` took 8.5 minutes from a clean build at 4
threads, and is meant for 8 threads in CI.

Synthesis
---------

The RTL is read with ``read_slang`` and mapped at the slow corner (SS) for a
1,200 ps clock. Flops map to ``DFFHQNx1_ASAP7_75t_L``. ``DFFHQx4``, which has
no scan twin, and every other flop are kept out through the dont-use list,
together with the kit's usual exclusions (``*xp*`` and ``*x1p*`` cells).
Combinational cells come from the LVT and RVT libraries. SLVT is left to
timing repair in the later stages. Adders are left to ABC rather than mapped
onto the PDK's full and half adders, and the generic synthesis runs without
its own ABC pass, so that the only mapping is the one for delay at the
1,200 ps target.

Arrays are read as plain registers (``--no-implicit-memories``). With memory
inference, the egress buffer's many write ports kept Yosys in
``opt_mem_priority`` for 18 minutes of a 20-minute run, and every SRAM in the
design is a macro anyway. The SRAM macros and the ICG cells come in as black
boxes from their Liberty files. At the top level, ``ceq_port`` is a black box
as well.

The partition keeps its seven units (intake, enqueue, pool, queues, egress,
release and registers) as separate modules, and ABC maps each unit on its
own. Placed from one RTL, the kept units gave a worst slack of -473 ps and
the flattened netlist -1,111 ps, with 21 times the total negative slack. Wrappers,
counters and FIFOs are flattened into their units.

At the top level, the partitions' outputs reach the top late in the cycle:
after the partition's clock latency and its path to the pin (about 380 ps
from its clock pin at SS on the finished partition's view), and after about
300 ps of buffered wire from an outer partition to the middle of the die.
ABC sees them at time zero and maps their logic for area. The combinational
fan-out of the partition instances (about 1,500 gates, listed in
``synth/late_cone.rpt``) is therefore mapped first on its own, for a delay of
300 ps (``LATE_DELAY``), and the rest of the design for 1,200 ps. On the same
views and floorplan, the placed slack of the read request from ``u_port3``
into ``bank_busy`` went from -33.2 ps to +21.4 ps with an ideal clock, for
0.1% more cell area (``runs/ceq_route.rst``). The partition's netlist is
unchanged, since the step applies only where ``ceq_LATE_CELLS`` names cells.

Registers keep their RTL names: nets are split into bits and each flop is
renamed after the register that it drives, before flop mapping. Constant
drivers become one tie cell for each load during placement.

.. list-table:: Partition cells after synthesis
   :header-rows: 1

   * - RTL
     - ``QUEUES``
     - cells
     - flops
     - standard-cell area
   * - first full partition
     - 32
     - 37,906
     - 8,426
     - 5,228 um2
   * - first full partition
     - 24
     - 32,613
     - 7,538
     - 4,531 um2
   * - latest partition
     - 24
     - 31,503
     - 7,609
     - 4,465 um2

The counts are Yosys cells after mapping, ties and buffers included, and
without the six macros. ``QUEUES`` is now 24, the value nearest the planned
24,000 cells. The top synthesizes to 20,032 cells with 4,670 flops,
the four partitions and the 16 macros not counted.

Partition constraints
---------------------

``constraints/ceq_port.sdc`` gives both modes from the variable ``MODE``. In
``func`` the clock ``clk`` has a period of 1,200 ps. In ``shift`` it is
10,000 ps, and ``scan_en`` and ``test_mode`` are held at 1 by case analysis.
In ``func`` both are held at 0. Setup uncertainty is 36 ps and hold
uncertainty 8 ps. Cells and nets are derated by 5% early and late, and the
SRAMs, which have only a typical view, by 10%.

Every partition port is registered inside the partition, and the top drives
or samples each port through one register of its own (or, for egress,
through its own port). The budget of a port is therefore split between the
two levels. The input delay is the top's share, counted from the mean clock
arrival at the partition's registers, and the partition keeps the rest of
the cycle less the setup uncertainty. The top's leaves are balanced to the
partition's internal latency, so the two levels count from the same mean
arrival. Egress pins face the top's egress ports, so their budget is the
top's port budget plus 60 ps for the top's wire and port buffer. Each
fraction is applied to the period of the mode.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - outside (top)
     - inside (partition)
   * - ``rst_n``, ``upd_valid``, ``upd_slot``, ``upd_key``, ``upd_rows``,
       ``upd_mask``, ``rel_ready``, ``rd_req_ready``, ``cfg_req``,
       ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - south
     - 660 ps (55%)
     - 504 ps
   * - ``upd_ready``, ``rel_valid``, ``rel_slot``, ``cfg_ack``,
       ``cfg_rdata``
     - south
     - 660 ps (55%)
     - 504 ps
   * - ``rd_req_valid``, ``rd_req_slot``, ``rd_req_row``, ``rd_req_rows``
     - south
     - 840 ps (70%)
     - 324 ps
   * - ``rd_rsp_valid``, ``rd_rsp_data``
     - south
     - 720 ps (60%)
     - 444 ps
   * - ``eg_ready``, ``eg_pause``
     - north
     - 480 ps (420 + 60)
     - 684 ps
   * - ``eg_valid``, ``eg_data``, ``eg_last``, ``eg_queue``
     - north
     - 660 ps (600 + 60)
     - 504 ps
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 50%
     - the rest

The read return gets the larger outside share because the top's return
register stands at the crossbar in the middle of the die, with no register
near the partition. The read request gets 70% outside because the top's
bank schedule takes about 740 ps after the partition pin, wire included
(``runs/ceq_route.rst``), so the request must leave from a flop near the
pin. Minimum delays are 0, except on the egress inputs, which are held
70 ps before the partition's mean arrival. The top's registers lead the
partition's by up to about 60 ps at FF, and the egress nets cross the top
with no row for a hold cell, so the partition carries that hold delay. Every input, ``clk`` included, is
driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF, as the top
presents them. The partition's timing views are written from constraints of
their own without any driving cell, because one on the clock would be counted
into every arc.

The only exceptions are the case analysis on ``scan_en`` and ``test_mode``
in each mode, each with its reason beside it. The partition has one clock
and no crossing.

Partition floorplan
-------------------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - four ``fakeram_256x64`` (16.72 x 42 um)
     - 2,809 um2
   * - two ``fakeram_256x128`` (16.72 x 84 um)
     - 2,809 um2
   * - standard cells of the placed partition (scan flops, taps, ties, port
       buffers and repair buffers included)
     - 5,420 um2
   * - total
     - 11,038 um2

At 52% utilization the core is 11,038 / 0.52 = 21,227 um2, a square of
145.7 um. The core side is rounded up to whole rows, 540 rows of 0.27 um or
145.80 um, which is also a whole number of 0.054 um sites. A margin of
1.08 um (four rows) on every side holds the pins, so the die is 147.96 um
square. The cell area is the placed figure of the RTL at the time, measured
on a 152.28 um core. The latest RTL places 5,502 um2 of cells in the
145.80 um core, 52.3%. Placement adds about 23% to the synthesized cell area (scan
flops 0.073 um2 each, taps, ties, port buffers and repair), a ratio that held
on every RTL so far. A change of the RTL's cell area by more than 4% moves
the utilization out of its 2-point tolerance and calls for a new outline.
The plan's estimate of 4,000 um2 of cells gave 136 um.

Macros
~~~~~~

All six banks stand in the south part of the core, on its bottom edge, and
their pins (all on the left edge, on M4) face the logic channels.

.. list-table::
   :header-rows: 1

   * - banks
     - place
     - orientation
     - pins face
   * - pool banks 0 and 1
     - west column, flush with the core's west edge, one above the other and one row (0.27 um) apart
     - MY
     - east
   * - pool banks 2 and 3
     - east column, flush with the core's east edge, one above the other and one row (0.27 um) apart
     - R0
     - west
   * - index bank (first by name)
     - centre column, west half
     - R0
     - west
   * - index bank (second by name)
     - centre column, east half
     - MY
     - east

The two index banks stand back to back on the die's centre line. The pool
columns are 84.27 um tall and the index column 84 um, which leaves the north
61.5 um of the core for the queue registers, dequeue and the egress buffer.
The upper pool bank of a column stands one row above the lower one, because
its first pin lies 0.048 um above its bottom edge: abutted, the router left
an end-of-line spacing marker there on M4 that no iteration removed (route 4,
``runs/ceq_port_route.rst``). The two channels between the
columns are each (145.80 - 4 x 16.72) / 2 = 39.5 um wide, and are meant
for the enqueue logic next to the index banks. The scripts find the banks by master
name and place them with ``place_macro``, which puts their pins on the M4
tracks.

Each bank has a 2 um keep-out on every side, made of a placement blockage
and of the rows cut there by ``tapcell``. It keeps cells away from the pin
edge, where the router needs room to reach the M4 pins.

Taps are placed every 25 um along each row in a checkerboard, with a tap at
each end of every row segment. No cell is more than 12.5 um from a tap along
its row, well inside the 30 um rule.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
     - pitch
   * - ``eg_valid``, ``eg_ready``, ``eg_last``, ``eg_queue``, ``eg_data``,
       ``eg_pause``
     - north
     - centred on the die
     - 0.384 um
   * - ``scan_in[0]``, ``scan_out[0]``, ``rst_n``, ``upd_*``, ``rel_*``,
       ``rd_rsp_valid``, ``rd_rsp_data[127:0]``
     - south
     - centred on the west channel
     - 0.096 um
   * - ``rd_req_*``, ``rd_rsp_data[255:128]``, ``cfg_*``, ``scan_in[1]``,
       ``scan_out[1]``
     - south
     - centred on the east channel
     - 0.096 um
   * - ``test_mode``, ``clk``, ``scan_en``
     - south
     - ``clk`` at the middle, the others 0.96 um to each side
     - 0.96 um

Every signal pin is on M5, on its track, in the order listed (bus bits
ascending from west to east). The read return is split over the two
channels so that each channel carries about 220 pins and half of the 256 wires
that run north to the egress buffer. Each chain's scan input and output sit
at the outer end of its channel's pin row, where the chain will start and
end once it is stitched.

Scan
~~~~

After the floorplan, every ``DFFHQNx1`` is replaced in the database by an
``SDFHx1_ASAP7_75t_L`` of the same name, with ``D``, ``CLK`` and ``QN`` kept.
``SE`` is tied to ``scan_en``. Until the chains are stitched by location
after placement, each flop's ``SI`` takes its own ``QN``, which keeps a tie
net with one load a flop out of placement. No scan flop has an asynchronous
reset, and the RTL has none.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - M1, M2
     - rails on every row
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps, the partition's supply pins
     - 0.288 um
     - 5.4 um

VDD and VSS alternate within each pitch. The rails join the M5 straps through
stacked vias at every crossing, and M5 joins M6 at every crossing. The M5
straps run over the banks and reach their M4 supply bars through vias, so
every bank is fed from above. The M5 offset (1.5 um) keeps every strap clear
of the bank edges, where a strap that only grazes the supply bars gets no
via. The top joins the M6 straps from its M7, M8 and M9 mesh. The
partition's grid has no via above V5, so the cut pitches that the PDK needs
between M6 and M7 and between M8 and M9 are set by the top's grid.

The partition's share of the static drop is 1.0% of the supply, 7 mV at TT.
A rail between two M5 straps is 5.4 um long, and at the partition's power
density (about 2.3 uW per um2) it drops about 0.1 mV, so most of the drop
is in the vias and straps. OpenROAD's analysis of the placed partition,
fed over its M6 pins at TT with 50 mW (36 mW of logic at an input activity
of 0.2, an ideal clock, and the SRAM powers of the specification), gave a
worst drop of 3.4 mV on VDD and 3.6 mV on VSS, about half of the share. This
is an estimate. The clock tree will add power, and the figure that counts is
sign-off's on the routed partition.

Placement
---------

``flow/place.tcl`` places the tie cells, runs timing-driven global
placement at a target density of 0.60, buffers the ports, repairs slew,
capacitance and fanout, repairs setup by sizing and buffering with LVT and
RVT cells, and legalizes. It then reports timing at SS with the SDC, derates
and placement parasitics (``reports/place.rpt``, ``place_setup.rpt``,
``place_hold.rpt``, ``place_electrical.rpt``). ``place.rpt`` gives the
worst slack before setup repair as well, which is the figure that shows
the RTL's own paths.

The constraints are read in ``func``, so that ``scan_en`` and ``test_mode``
are constants. Repair skips constant nets, which left ``scan_en`` with 8,500
unbuffered loads, so case analysis is lifted on those two ports for port
buffering and ``repair_design`` alone. In a run that left them live
throughout, the repaired ``scan_en`` chain, timed at 1,200 ps, made up the
worst path (-1,221 ps).

No region or blockage guides the units. In the placed partition the paths
out of the index banks keep about 300 ps of slack and those into them about
the same, and the egress outputs about 120 ps, so the units are left where
timing-driven placement puts them.

Routability-driven placement was tried and dropped. It reverted to its
snapshot four times while the overflowed tiles went only from 3.0% to 2.8%,
and it cost about three minutes a run. A global route of the placed
partition on M2 to M6, with the same 0.25 adjustment, ends with no overflow
and 19% of the routing resources used (30% on M2, 35% on M3).

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - fails on
   * - ``make ci-flow``
     - ``ceq_port`` through placement, then ``flow/check_design.tcl``
     - a constraint that matches nothing, an output, flop, clock gate or
       macro input without a required time, a macro
       that is unplaced, outside the core, off its tracks or overlapping
       another, a supply pin off its net, a supply grid that is not connected
   * - ``make check-floorplan``
     - ``flow/check_floorplan.tcl`` on the placed partition
     - utilization off 52% by more than 2 points, a bank without its keep-out
       or with a cell in it, a bank whose pins face the core edge or another
       bank, a pin on the wrong edge, ``clk`` more than 2 um off the middle
       of the south edge, signal pins above the level's top layer (M6 in the
       partition, M7 at the top), partition supply pins off M6, signal
       shapes on M8 or M9, a flop that is not a scan flop, chains that miss
       a flop once they are stitched
   * - ``make ci-flow-fault``, ``make check-floorplan-fault``
     - each damaged input in ``tests/cases``
     - an input that passes, or fails without the check that it names

The damaged inputs are small scripts that change one thing in a copy of the
placed database (``flow/fault.tcl`` applies them), and two SDC files that
read the real constraints and add one fault.
