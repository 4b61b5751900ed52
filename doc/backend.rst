Clock tree, routing and finishing of the partition
==================================================

Clock tree
----------

The partition's core clock enters at the middle of the south edge, under the
index bank column. No cell can stand between the pin and the banks, so the
trunk crosses the banks on M5 to a root buffer placed just north of them,
straight above the pin. The tree below the root has three kinds of branch:

.. list-table::
   :header-rows: 1

   * - branch
     - path from the root buffer
   * - ungated registers
     - register branch buffer, then a tree built by ``clock_tree_synthesis``
       (root, two or three H-tree levels, leaf buffers of up to 30 flops
       within 50 um)
   * - gated registers
     - register branch buffer, a gate buffer at the centre of a group of
       neighbouring clock gates, the clock gate, then a local tree built by
       ``clock_tree_synthesis``
   * - banks
     - a buffer of its own beside the bank's clock pin, fed from the net that
       feeds the nearest register leaf

Every buffer is LVT (``BUFx4``, ``BUFx8``, ``BUFx12`` and ``BUFx16f`` of the
``_L`` library), and no dummy loads are added, so the clock network holds no
other threshold.

The stock tree builder puts clock gates and banks on a separate macro tree
and adds chains of delay buffers to balance it against the register tree.
On this partition that clocked the banks and gate pins 150 ps or more ahead
of the flops, and the delay chains made the gated registers the latest
sinks. The trunk above avoids both. Trunk buffers are created with
``insert_buffer`` and marked as netlist cells, because the tree builder does
not build below a net that a timing buffer already drives. The tree builder
is then run on the register branch net and on each gated net only.

A gated branch is one stage longer than an ungated one (gate buffer and clock
gate against two tree levels), and its local tree is shallower. The gate
buffers are therefore moved behind the register branch buffer once the tree
is built, which delays every gated branch by one buffer stage and lines it up
with the register leaves.

Clock gates move to the centre of the registers that they clock, and are
resized from ``ICGx1`` to ``ICGx3`` (``CTS_GATE_CELL``). A gate left where
placement put it drove up to 40 um of wire from an x1 output, which cost
80 ps at SS. The gates are then grouped by place: a gate joins the first
group whose centre lies within ``CTS_GATE_REACH`` (25 um, Manhattan) and
starts a new group otherwise. A group for each unit left the egress gates,
which span the partition from south to north, on one buffer with 50 fF of
wire and pins.

The registers of one gate can stand far apart. The 128 ``eg_data``
registers share one gate, and placement put 103 of them along the north edge
by their pins and 23 among the egress rows in the south, 65 um away. One tree
across both had a leaf 136 um long, with 90 ps of slew at TT. Registers of a
gate that lie more than one leaf diameter (``CTS_CLUSTER_DIAMETER``, 50 um)
apart are therefore split into places, each with a buffer of its own, and
each group in a place that stands more than half a diameter from the rest
gets a leaf buffer, cut into runs of ``CTS_CLUSTER_SIZE`` registers. Such a
gate keeps a gate buffer of its own, so that balancing moves its branch
alone. On the present placement only the beat gate of the egress is split
(``runs/ceq_port_route6.rst``).

A bank clock pin loads 25 fF, as much as a full leaf of flops,
so a bank that joined a leaf slowed that whole leaf. Each bank therefore has
its own buffer, of the same cell as the leaf it stands beside.

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``). The
platform's default clock resistance is about three times that of M5.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``CTS_BUFFERS``
     - ``BUFx4``, ``BUFx8``, ``BUFx12`` (LVT)
     - clock buffers are LVT by the specification
   * - ``CTS_ROOT_BUFFER``
     - ``BUFx16f`` (LVT)
     - trunk, branch and H-tree root buffers
   * - ``CTS_GATE_CELL``
     - ``ICGx3`` (LVT)
     - see above
   * - ``CTS_GATE_REACH``
     - 25 um
     - a gate buffer drives its group within about 30 ps at SS
   * - ``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``
     - 30 sinks, 50 um
     - fewer H-tree levels than the default clusters of 20 within 30 um
   * - ``SETUP_MARGIN``
     - 0 ps
     - setup uncertainty (36 ps) is already in the constraints
   * - ``HOLD_MARGIN``
     - 10 ps
     - hold inside a block reads 4 to 6 ps worse in flat timing at the top,
       and routing moves hold by a few ps more

Insertion delay
~~~~~~~~~~~~~~~

The plan gives the partition 180 ps at SS from its clock pin to the
registers, and 40 ps of skew inside it. With placement parasitics a buffer
stage of the tree costs 30 to 40 ps at SS, and the pin's own wire across the
index banks about 45 ps. The ungated path has six or seven buffer stages
(root, register branch, tree root, two or three H-tree levels, leaf), so the
mean arrival at the registers comes to about 290 ps at SS and
180 ps at FF, over the plan's budget. A gated path has seven or eight stages,
the clock gate included (root, register branch, gate buffer, clock gate,
local root, at most one level, leaf).
The arrivals at the registers spread over about 90 ps at SS: the egress rows,
whose 256 flops each spread over about 80 by 90 um, have the deepest local
trees, and the small gated groups (32 flops) the shallowest. The stock tree
builder on the same placement gave a mean of about 320 ps and a spread of
about 100 ps.

Timing repair after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow (SS) and fast (FF) libraries are both loaded, so setup and hold are
repaired in one session. Once the tree is built, ``clock_tree_built`` is set
and the constraints are read again, so that the port budgets count from the
mean clock arrival at the registers. Reading the constraints drops the
estimated parasitics, so they are estimated again after it.

Setup is repaired with the functional case analysis. For hold repair
``scan_en`` is released, so that the shift paths into the SI pins are timed
and repaired as well, and the scan enable pins themselves are excluded from
hold for that step only. ``scan_en`` is constant in both modes, and without
the exclusion hold repair filled the enable tree with delay cells. Both
settings are restored after the repair, and no exception is added to the
constraints.

At the top, SLVT is open to combinational cells from this stage on
(``ceq_LATE_VT``; flops, latches and clock gates stay LVT). With LVT and RVT
only, the top's setup repair here stopped at its bound at -125.1 ps, 823 of
its 906 resizings threshold swaps; with SLVT it met setup within the repair
in about 13 minutes for the whole stage, and the stage ended at -68.2 ps
once the 3,113 hold buffers were placed (run 27, ``runs/ceq_run27.rst``).

Routing
-------

Signals are routed on M2 to M6 and clocks on M4 to M6. M1 carries only the
cell pins and rails, and nothing is routed above M6, where the top level
joins the partition's M6 supply straps. Global routing holds back part of
each layer's capacity for the detailed router (``LAYER_ADJUSTMENTS``):

.. list-table::
   :header-rows: 1

   * - layer
     - held back
   * - M2
     - 50%
   * - M3
     - 40%
   * - M4 to M6
     - 15%

With 25% on every layer, M2 and M3 took 33% and 38% of their capacity and
M4 to M6 only 10% to 13%, and the first pass of the detailed router left
14,852 markers, 90% of them on M2, V2 and M3. The split above moves about
a quarter of the M2 and M3 demand to M4 and M5 at the global route, with no
overflow and 2% less wire.

The constraints are read before the global route, so that the router knows
the clock nets, routes them first on M4 and above and keeps them out of its
rounds of detours. Without them it found no clock net at the top, and the
route stage read -914.5 ps of setup on the global routes (run 18).
After global routing, parasitics are estimated from the global routes, the
constraints are read again, and the estimate is repeated, so that the port
budgets take their reference register from arrivals with wires, as sign-off
does. Read before any parasitics, they took it from bare arrivals, and hold
repair buffered about 70 input paths that met hold, at the cost of setup on
the same paths (route 5). ``repair_design`` and ``repair_timing`` (setup,
then hold as above) then run between ``global_route -start_incremental`` and
``-end_incremental``, so that only the changed nets are routed again.

Up to run 26 the top skipped that repair (``ceq_ROUTE_REPAIR = 0``) and
left it to the repair stage on extracted parasitics: on the old floorplan
its global routes detoured round the bank pairs, and repair on them stalled
at -167.4 ps after 80 minutes (run 19) or overflowed the incremental global
route (run 20, GRT-0228). Run 26 then reached the repair stage with 1,470
slew and 377 setup misses, and that repair changed 2,183 cells and needed
a full detailed route. Since run 27 the top repairs on its global routes
too, with SLVT for combinational cells (as its tree stage now does), the
setup repair bounded at 2,500 iterations (``ceq_ROUTE_REPAIR_ITERATIONS``)
and one round. A level may ask for more (``ROUTE_REPAIR_ROUNDS``): a round
ends with the moved cells' nets routed again and the slack read on the new
routes, and another round follows while setup or hold is missed. In the
first trial (probe 27a) one round met setup on the routes it started from
in a few minutes and left -48.9 ps of setup and -6.1 ps of hold on the new
ones. In the next build the first round left -103.6 ps and -20.8 ps, and the
second stopped in the incremental global route with GRT-0228, an edge usage
of 65,535 (``runs/ceq_run27.rst``). The top also keeps all of M6 in the global route
(``ceq_LAYER_ADJUSTMENTS``), since M6 is the only east-west layer over its
banks (*Floorplan*).

The top's global router runs resistance-aware and takes 10% of the nets as
critical (``ceq_GLOBAL_ROUTE_ARGS``; the partition gives it no options).
From the tree of the top's rebuild, the stock router's routes read -187.5 ps
of setup and -121.3 ps of hold at FF, the critical nets alone changed no
route, and both options together read -58.4 ps and -11.6 ps with 6% less
wire; the global route then takes 44 minutes instead of 24 (probes of the
rebuild record, ``runs/ceq_rebuild.rst``). With the stock router the worst
hold paths were input ports to registers whose clock arrived late on its
routes, and the worst setup paths the write data of the far banks.

The global route is a stage of its own (``flow/grt.tcl``), whose database
keeps the global routes as the detailed router's guides, so the detailed
route can be run again without them being redone (the top's global route
takes about 45 minutes).

Over a buffer bank of the top, M6 is the only east-west layer, and the
resistance-aware routes filled it over the read-data pins of the centre
banks: about 8.4 nets in each 0.57 um row of gcells in the upper half of a
bank against 2 to 6 in the lower half, where the write-data pins are. After
seven passes the detailed router still had 590 markers on M6, 351 of them at
y 120 to 125 um, in that band (rebuild record, ``runs/ceq_rebuild.rst``).
The top's global route therefore sees one M6 track in three over the band of
each bank's ``rd_out`` pins as blocked (``ceq_GRT_PIN_BAND_BLOCKAGES``): the
stage puts obstructions on those tracks before ``global_route`` and removes
them after it, so the detailed router keeps every track and only the guides
change. ``set_global_routing_region_adjustment`` was tried first and does not
serve here: over the bank outlines it raised M6's capacity in the router's
own resource report in six of eight trials (a single region on whole microns
lowered it as asked), and the cause was not found. A band may also be
given by its height above the macro's lower edge (``y33-50`` for y 33 to
50 um of each bank), for the band over the banks where the top's global
routes still fill M6 with the 34 um strip (``runs/ceq_run25.rst``). The
top now holds back both bands, the read-data pins and y 33 to 50 um of each
bank; its detailed route then converged in 12 passes where run 25 stopped
at 88 markers after pass 11 (``runs/ceq_run26.rst``).

The ASAP7 technology LEF has no antenna rules, so ``check_antennas`` finds
nothing. It is still run before and after detailed routing, so that a kit with
rules would be repaired and caught. Detailed routing runs for at most
``DETAIL_ROUTE_ITERATIONS`` passes (64, the top 20). The stage fails, and writes
``route_failed.odb`` for diagnosis, when the router leaves any marker.

The routed database is saved before extraction, because extraction drops the
router's patches from the database in memory. The stage then extracts the
parasitics with the platform's rules into ``route.spef``, which the views
read, and reports timing at both corners.

Repair after routing
--------------------

``flow/eco.tcl`` reads the routed database with its extracted parasitics at
SS, TT and FF and repairs what the estimates before routing missed:

- clock leaves whose register pins see more than 55 ps of slew at TT
  (sign-off's limit is 60 ps, on register pins only) get the next larger
  buffer or clock gate, in two rounds. Gate and bank pins are left out,
  because a gate buffer resized for its gates' pins once delayed the gated
  registers by 25 ps after rerouting and broke hold on their scan links;
- cells with a routed V1 cut within 23 nm, corner to corner, of one of their
  own V1 cuts (every clock gate and a few XOR cells have such cuts) are
  mirrored in their row, so that the router reaches their pins from other
  tracks. The router holds only the technology file's 18 nm, while the
  sign-off deck's V1.S.2 asks for 23 nm. The conflicts are counted again
  after the detailed route, and a cell still in conflict is mirrored and
  its nets routed again, for up to two more rounds;
- drivers of data pins over 90% of the 320 ps slew limit on the extracted
  parasitics at SS get the next larger drive of their family, in up to five
  rounds. ``repair_design`` sees no extracted parasitics on the routed
  database (EST-0027), and in route 7 it left a BUFx2 driving 34 fF of
  detoured wire at 434 ps;
- ``repair_design`` with a 10% slew and capacitance margin;
- ``repair_timing`` for setup at SS and for hold at FF with a 3 ps margin,
  with ``scan_en`` released as in the earlier stages.

An instance that carries the name of a net is renamed first, since a
SPEF reader would drop that net's nodes. The clock tree stage now gives its
buffers and nets different prefixes, after ``insert_buffer`` had numbered
four place buffers of route 6 with the names of other buffers' nets.

A cell that only changed its threshold flavour keeps its place and its
wires: the kit's LVT, RVT and SLVT flavours of a cell differ only in their
implant layers, with the same outline and pin shapes, which the threshold
swaps of the trim stage rely on too. In run 26's repair 367 of the 383 setup
resizings were such swaps (``runs/ceq_run26.rst``); since run 27 they no
longer send their nets to the router.

The new and resized cells are legalized with every other cell fixed, with a
site of padding on each side, since a hold buffer abutting a flop once left
its SI pin without an access point (DRT-1231). Every net whose pins changed
or moved loses its wires, and the global router routes those nets
incrementally. The detailed router then reroutes the whole level, which
costs about as much as the first route, so it runs only when the repair has
changed a cell. Should the router still stop on a pin without an access
point (DRT-1231, whose error names only its ID, so the stage reads the pin
from the router's captured output), every signal net loses its wires and the
router routes the level anew on the kept global routes. Rerouting only the
nets of that pin's instance, as the stage did before, met another such pin
in each of three runs of route 8's repair and then stalled at 594 markers
beside the stripped gated clock nets (``runs/ceq_rebuild.rst``). The stage fails on any marker left, writes ``eco.odb`` and
``eco.spef``, and reports the slack before and after in ``reports/eco.rpt``.

A level may bound the setup repair (``ECO_REPAIR_ITERATIONS``): the top
takes 2,500 iterations, the bound of its tree stage, and the partition's is
unbounded. Fillers follow the repair stage's flavours (``FILL_CELLS`` from
the late threshold list), so SLVT cells that the top's repair adds get
SLVT fillers. The first run at the top (run 26) met setup after about 845
iterations and then met a DRT-1231; its full reroute started with twice the
route stage's markers and was stopped for time (``runs/ceq_run26.rst``).

Port register clock balance
---------------------------

Sign-off holds every register on a port path to 5% of the period (60 ps)
from the mean clock arrival, at each corner. The tree stage balances each
gate's branch on placement parasitics, and on route 10 the routed wires
of one branch made its registers late: the 128 egress output registers below
``u_egress/u_beat_gate`` came 52 to 97 ps after the mean at SS. Placement had
put 90 of them along the north edge, 33 among the egress rows in the south and
5 in between, so no gap between them was as wide as the tree stage's 50 um
split, and one four-level tree spans 130 um (``runs/ceq_port_balance.rst``).

``flow/balance.tcl`` reads the repaired database and its extracted
parasitics at SS, TT and FF. It finds the port registers (those that an
input port reaches, or that reach an output port, through logic alone, with
``clk``, ``scan_en`` and ``test_mode`` left out), measures each register's
rising clock arrival at SS as the mean of its earliest and latest propagated
arrival, and takes the mean over all registers. A clock gate whose port
registers come more than ``BALANCE_AIM`` (40 ps) after that mean is tried on
each buffered net further up its branch, and keeps the one on which its port
registers lie nearest the mean on both sides. A register clock pin over the
clock slew limit less its margin at TT gets the next larger driver. Setup
and hold (with ``scan_en`` released) are then repaired as in the repair
stage; new and resized cells are legalized with a site of padding, and the
nets that changed lose their wires and are routed again, the global routes
incrementally. Markers are closed in up to two rounds as in the repair
stage; a pin without an access point ends the stage instead of a new route
of the whole level. The stage writes ``balance.odb``, ``balance.spef`` and
``reports/balance.rpt`` (slack before and after, the port registers' spread
on the new parasitics, and the changes).

Threshold swaps after the repair
--------------------------------

``flow/trim.tcl`` reads the balanced database with the balance stage's
extracted parasitics (``balance.spef``) at SS and FF. The repair stage
repairs on the routes that it starts from; when it has to route the level
anew after a DRT-1231, the new routes can leave a small hold miss (route 8: -0.39 ps at
FF on ``u_pool/g_bank[0]`` ``wd_in[18]``, which sign-off 8's first run
found too). For each endpoint that misses hold by less than
``TRIM_HOLD_MARGIN`` (1 ps), worst first, the cells of its path from the end
back to the launching register (never a clock tree cell) take their
regular-threshold twin one at a time. A swap is kept where the endpoint's
hold improves and the worst setup slack stays at or above
``TRIM_SETUP_FLOOR`` (0 ps) or where it was; the endpoint is done once it
meets the margin. A twin is used only where its size and its pins and
obstructions on metal and cut layers equal those of the low-threshold cell
(the kit's twins differ only in their implant layers), so no wire changes,
the extracted parasitics stay valid and nothing is routed. The stage writes
``trim.odb`` and ``reports/trim.rpt`` (figures before and after, each swap,
each endpoint that swaps could not fix). Setup misses are reported, not
repaired. The stage works in the functional mode; sign-off checks the shift
mode too. On route 8 it made one swap (``u_pool/_1206_`` AO22x1 L to R): hold
at that pin -0.39 to +4.93 ps, worst hold at FF +2.51 ps, worst setup at SS
unchanged at +4.59 ps.

Finishing
---------

Filler cells (``FILLER`` and ``FILLERxp5``) close every gap in every row, and
the tap cells stay. The placer fills next to a cell only with a filler of the
same implant, so there are fillers of each threshold flavour that the design
uses (LVT and RVT). ``global_connect`` ties the fillers' supply pins.
The database, the DEF and the netlist (without fillers and taps) are written
before any extraction.

The GDS is streamed from the DEF by ``strm2gds`` (KLayout) with the layer map
of the platform's KLayout technology and the kit's cell GDS, so every cell
stays an instance of the kit's own layout. The technology's LEF paths count
from the DEF's folder, so every LEF is named with its full path instead. The
banks have no layout: they stay empty cells, which the checks treat as black
boxes.

A picture of the routed partition (``final/ceq_port.png``) is saved under a
virtual display. Timing with extracted parasitics at SS and FF, the design
area and the utilization are written to ``reports/final.rpt``.

Views
-----

The partition's abstract LEF and its Liberty views for SS, TT and FF are
written from the routed database and its extracted parasitics, each corner in
an OpenROAD session of its own. With several corners in one session every
view got the slow clock-to-output, which hides hold at the top. The views are
written from a clock without a driving cell, because ``write_timing_model``
counts the clock port's driver into every arc.

Stages
------

Each step is one OpenROAD script with its own checkpoint under
``build/ceq_port/``:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - reads
     - writes
   * - cts
     - ``flow/cts.tcl``
     - ``scan.odb``, or ``place.odb`` while scan has no stage
     - ``cts.odb``, ``reports/cts*.rpt``
   * - grt
     - ``flow/grt.tcl``
     - ``cts.odb``
     - ``grt.odb`` (with its global routes), ``reports/route_congestion*.rpt``
   * - route
     - ``flow/route.tcl``
     - ``grt.odb``
     - ``route.odb``, ``route.spef``, ``reports/route*.rpt``
   * - eco
     - ``flow/eco.tcl``
     - ``route.odb``, ``route.spef``
     - ``eco.odb``, ``eco.spef``, ``reports/eco*.rpt``
   * - balance
     - ``flow/balance.tcl``
     - ``eco.odb``, ``eco.spef``
     - ``balance.odb``, ``balance.spef``, ``reports/balance*.rpt``
   * - trim
     - ``flow/trim.tcl``
     - ``balance.odb``, ``balance.spef``
     - ``trim.odb``, ``reports/trim.rpt``
   * - finish
     - ``flow/finish.tcl``
     - ``trim.odb``
     - ``final/ceq_port.{odb,def,v,gds,spef,png}``, ``reports/final.rpt``
   * - views
     - ``flow/ceq/views.tcl``
     - ``route.odb``, ``route.spef``
     - ``views/ceq_port.lef``, ``views/ceq_port_{SS,TT,FF}.lib``

``make LEVEL=ceq_port cts``, ``grt``, ``route``, ``eco``, ``balance``, ``trim``, ``finish`` and ``views`` run them.
As in the earlier stages, each stage depends on a stamp that holds a hash of
its input database, scripts, constraints and settings, so a stage runs again
when one of those changes in content. Thread counts follow ``THREADS``.
