Floorplan
=========

The top level ``ceq`` is a 640 um by 320 um die. The four port partitions
stand in one row along the north edge, each under its own egress pins. The
eight message buffer banks form four back-to-back pairs across the middle,
and the slot manager's eight regfiles sit in the south centre over the
ingress pins. The register port enters on the west edge and ``clk`` at the
southwest corner. Every instance is found by its master or its name, and the
die follows from the partition size and the spacings stated here, so a new
partition outline moves the whole plan with it.

Die and rows
------------

The die width is set by the partition row and the height by the three bands
stacked under the north edge. Both are rounded up to 10 um.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - partition
     - 147.96 um square
     - 145.80 um core for 52% utilization and a 1.08 um margin on each side
   * - partition pitch
     - 157.968 um
     - partition plus a 10 um channel, rounded to the 0.048 um M5 track
       pitch so that partition pins land on the top's tracks
   * - partition row
     - 621.86 um
     - four partitions and three channels of 10.01 um
   * - die width
     - 640 um
     - the row and at least 8 um at each end for the corner pins
   * - partition band
     - 151.96 um
     - 4 um from the north edge to the partitions, then one partition
   * - bank band
     - 118 um
     - a 34 um strip under the partitions, then the 84 um banks
   * - south band
     - 49.6 um at least
     - 12 um of rows along the ingress pins, the 33.6 um regfiles, then
       4 um for the two keep-outs up to the banks
   * - die height
     - 320 um
     - the three bands, 319.56 um
   * - core
     - inset 2.16 um
     - eight rows of 0.27 um and forty sites of 0.054 um on every side,
       for the pins

The die holds 87,570 um2 of partitions and 24,590 um2 of SRAM, 56% of the
200,625 um2 core. The top's own cells (about 19,000 at synthesis, 4,300 um2
after placement) take about 5% of the rest, so the die is sized by the
partition row and the wire lengths between banks, partitions and pins, not
by cell area. It is about twice as wide as tall. The first estimate of 600 um
by 300 um assumed partitions of 136 um. At 147.96 um the partition row alone
is 621.9 um, so the die grew to 640 um, and the strip of 34 um (see *Message
buffer banks*) makes it 320 um tall.

Partitions
----------

``u_port0`` to ``u_port3`` are placed in that order from west to east at
x = 9.072, 167.040, 325.008 and 482.976 um, all at y = 168.064 um and all in
R0. Their north edges are 3.98 um from the die's north edge, since y is
rounded to the 0.064 um M6 pitch. The partition's
egress pins are centred on its north edge, so each port's ``egP_`` pins lie
straight above them and the gap between partition and die edge is crossed on
M5 with no turn. The top puts no cell on these nets, since the gap has no
rows and the partition's own port cells drive and take them. Every other
partition pin is on its south edge and faces the strip above the banks.

The channels between partitions are 10.01 um wide, below the limit of 12 um.
They and the strip along the north edge hold no rows once the keep-outs are
cut.

Message buffer banks
--------------------

The eight ``fakeram7_256x256`` banks (33.25 um by 84 um, pins on one side on
M4) stand in four pairs with their backs together. The west bank of a pair
is in MX with its pins to the west, the east bank in R180 with its pins to
the east. Turned upside down, a bank has its read data pins in its upper
half, next to the partitions, and its write data pins in its lower half,
next to the write buffer (runs 12 and 13 of the top's placement record). A pair is 66.53 um wide after rounding each bank to the site width, and
the 373.9 um left over is split into five equal columns of 74.78 um: the west
end, the three channels between pairs and the east end.

Turned upside down, a bank's pins do not fall on the M4 tracks at a y on
the track pitch. ``place_macro`` is therefore called without ``-exact``,
and moves each bank by a few nanometres so that every pin stands on a
track. Placed exactly, all 523 pins of every bank lay between tracks, and
the detailed router found no path to them (probe 19p of the top's routing
record).

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - bank pins facing it
     - contents
   * - west end
     - 0 to 74.8
     - bank 0
     - register block, bank 0 read path
   * - channel 1
     - 141.3 to 216.1
     - banks 1 and 2
     - crossbar and read-return registers
   * - channel 2
     - 282.6 to 357.4
     - banks 3 and 4
     - crossbar and read-return registers, write buffer, clock trunk
   * - channel 3
     - 423.9 to 498.7
     - banks 5 and 6
     - crossbar and read-return registers
   * - east end
     - 565.2 to 640
     - bank 7
     - bank 7 read path

The outer banks' pins lie about 245 um from the centre, where the write
buffer drives one write-data bus to all eight banks. Narrowing the inner
channels to 66.8 um to bring them 12 um closer gave no better slack on that
bus at placement, so the columns stay equal.

Bank ``b`` is the ``b``-th bank by instance name and sits in pair ``b / 2``.
The banks span y = 50.088 to 134.088 um.

Above the banks only M6 runs horizontally, because the banks block M1 to M4.
The read data of the outer banks, the write-data bus and the read-return
buses to the partitions all cross the middle of the die, so the strip
between banks and partitions is kept as a horizontal routing channel. With
a 14 um strip the global router overflowed about 10,000 times in the bank
band around the centre, with 24 um about 6,000 (both on the placement
stage's estimate). With 24 um and the route stage's settings the global
route converged, but needed 14 extra rounds, and the detailed router could
not clear M6 over the centre banks (top runs 24 and 25). At 34 um the
global route needs 4 extra rounds, with 4% less wire, and its routes read
-93.5 ps against -179.1 ps, on probes of top run 25 from the same partition
views.

Nets that cross a bank pair at the height of its pins can only take M6 over
it, or go round it through the strips above and below. About 1,330 nets
span each middle pair. The global route of the top therefore keeps all of
M6 (no adjustment), and the M6 supply straps over the memories stand three
times as far apart as elsewhere (see Power grid). Together they took the
detours of the global route from 280 mm to about 100 mm (probes of
``runs/ceq_route.rst``, section *Tracks over the banks*).

Slot manager and ingress
------------------------

The eight ``fakeregfile_128x64`` banks (8.36 um by 33.6 um) form four
back-to-back pairs like the buffer banks, 12 um apart, across 102.96 um
centred on the die: x = 268.54 to 371.46 um and y = 12 to 45.6 um. The 12 um
channels between the pairs leave room for the release queues and the
read-modify-write logic next to the regfile pins. The ingress pins run under
them along the south edge, and the rows between pins and regfiles and beside
the regfiles take the ingress registers and the write buffer.

Pins
----

North and south pins are on M5, west pins on M4, all on the layer's tracks.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``egP_valid``, ``egP_ready``, ``egP_data``, ``egP_last``,
       ``egP_queue``, ``egP_pause``
     - north
     - straight above the ``eg_`` pins of ``u_portP``, 0.384 um apart
   * - ``in_data``, with ``in_valid`` and ``in_ready`` between bits 127 and 128
     - south
     - x = 190 to 450 um, about 1 um apart, the handshake at x = 320 um
   * - ``clk``
     - south
     - x = 4 um
   * - ``rst_n``
     - south
     - x = 8 um
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - x = 14 to 60 um
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - west
     - y = 40 to 150 um

Keep-outs and layers
--------------------

Every bank, regfile and partition has a 2 um keep-out on all sides, in which
the rows are cut, so no cell blocks a pin edge. Signals route on M2 to M7 and
clocks on M4 to M7. Over the partitions only M7 is free for the top's
signals. M8 and M9 carry the power mesh only.

Clock
-----

``clk`` enters at (4, 0). Its trunk runs east under the regfiles to x = 320
um, north through the 12 um channel between the two middle regfile pairs and
up the centre bank channel to the H-tree root at (320, 151), in the middle of
the strip between the banks and the partitions. The trunk is about 465 um of
double-spaced wire of minimum width. The kit's width tables allow 1, 5, 9 and
more times the minimum width, so the double width of the plan cannot be
drawn, and in run 22 double-width clock wires left 156 Rect Only markers at
their turns.

The partition clock pins are at the middle of each south edge, x = 83.05,
241.02, 398.99 and 556.96 um at y = 168.064 um. The first H-tree level runs
157.97 um east and west from the root to x = 162.04 and 477.97 um, and the
second 78.98 um again to each pin, which lies 17 um above the root. Every
root-to-pin branch is about 254 um and the four are equal in length and load.

.. list-table::
   :header-rows: 1

   * - segment
     - length in this floorplan
     - budget at SS
   * - clock pin to H-tree root
     - about 465 um
     - 200 ps
   * - root to partition clock pin
     - about 254 um
     - 140 ps
   * - partition clock pin to registers
     - up to 220 um inside the partition
     - 180 ps
   * - total against the 595 ps limit
     -
     - 520 ps

The top's own registers hang on leaf trees from the root, balanced to the
partitions' registers as described below. The skew budget of 100 ps is split
as given in *Specification*, section *Clocking*. ``reg_clk`` enters on the
west edge with the register port and reaches only the register port's own
registers, through a plain tree of the tree builder.

Building the tree
~~~~~~~~~~~~~~~~~

``flow/ceq/cts.tcl`` builds the top's tree. It takes the place of the
partition's ``flow/cts.tcl`` at this level (make picks the script by level)
and finds every object by query: partitions, banks and regfiles by their
masters, the root from the partition clock pins and the outlines of banks and
partitions, and the trunk's course from the regfile outline.

Trunk and H-tree buffers are ``CTS_ROOT_BUFFER`` cells (``BUFx16f``), the
first beside the clock pin and the others at equal steps of at most
``CTS_TRUNK_SPACING`` along the routes above. A buffered wire has its least
delay per micrometre near a step of sqrt(2 t / rc), where t is the buffer's
own delay (about 25 ps at SS) and rc that of the wire. For M5 at double width
(9.7 ohm and 0.17 fF a micrometre) the step is about 170 um. The spacing is
set to 160 um, just under that and just over a first-level H-tree branch
(158 um), which then needs no repeater. The trunk gets three steps of 154 um.
Each root-to-pin path passes the root buffer, a buffer at the end of the first
level and one just below the partition pin. The trunk and H-tree nets carry a
non-default rule of twice the minimum width and spacing on M4 to M7.

A second buffer beside the H-tree root, fed from the last trunk net, drives
the leaf trees, so the H-tree carries the same load whatever the leaves get.
The ungated registers are taken in groups of neighbours within
``CTS_REGISTER_REACH`` (50 um) of a group's centre, and the clock gates within
``CTS_GATE_REACH`` (25 um) after each gate has moved to the centre of its
registers and been sized to ``CTS_GATE_CELL``, as in the partition. Each group
is a branch: a buffer at the root, then a wire buffered at the trunk spacing
along the strip and north or south to a buffer at the centre of the group.
``clock_tree_synthesis -clk_nets`` builds a tree below each register group and
each gate, and nothing above them. It runs without long-wire repair, which
would buffer one side of the root and not the other.

The partitions' registers lie the partition latency behind their clock pins.
The stage reads that latency from the partition's timing view, as the mean of
the earliest and latest register that its clock tree paths give. A view
written before the partition's tree has none, and ``PORT_CLOCK_LATENCY`` then
stands in. Delay buffers bring the mean arrival of each branch to that of
the partitions' registers: a chain behind the leaf root for the delay that
every branch needs, and a short chain at the far end of each branch, ahead of
its leaf tree or gates, for the rest. The per-branch chains once stood in
front of each branch buffer at the root, where about 370 buffers and their
nets asked the global router for 2,000 tracks in a gcell with 20
(``runs/ceq_route.rst``). The delay of one buffer is measured on the branch that needs most,
and the counts are corrected once the buffers have legal places. The long
wires of the H-tree speed up less from SS to FF than buffer chains do, so a
branch balanced at SS would be early at FF (by about 47 ps in the trial
below). Each branch is therefore left as late at SS as it is early at FF.

Banks and regfiles leave the tree while it is built. Each is then hung on it
as in the partition, through a buffer of its own fed from the tree net within
``CTS_BANK_REACH`` (40 um) whose arrival clocks the SRAM ``CTS_BANK_LEAD``
(20 ps) ahead of the registers. A bank with no register within that reach of
its clock pin (buffer banks 0, 6 and 7) would find no tree net near it. It gets
a branch of its own from the leaf root instead, balanced to the same lead.

``reports/cts.rpt`` gives, at SS and FF, the arrival at the root and at each
partition pin, their spread, and the mean arrival of the partitions'
registers (pin and view latency) beside that of the top's registers.
``reports/cts_clock.rpt`` adds the mean of every branch and the arrival at
every SRAM clock pin. ``report_clock_skew`` counts a partition pin as a
register without its inner latency, so its figure at the top is not the
skew between registers.

The stage balances on placement parasitics and only by adding delay. A branch
that is late from the root stays late, and nothing is balanced again once
routing gives the double-width wires their real resistance. The latency read
from the view is the mean of the earliest and latest register, which differed
from the mean over all the partition's registers by about 5 ps on the views
of the trial.

Trial of the clock tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from one run of the stage on a trial database: the
stitched top of an earlier placement (before the present read-path RTL), with
partition views written from the partition's clock tree database (placement
parasitics) instead of its routed one. Times are mean arrivals of the rising
edge at the pins, midway between early and late, with placement parasitics.
The run took 19 minutes at 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - budget or limit (SS)
   * - clock pin to root
     - 273 ps
     - 201 ps
     - 200 ps
   * - root to partition pin
     - 143 to 144 ps
     - 105 to 106 ps
     - 140 ps
   * - spread of the four partition pins
     - 1.8 ps
     - 1.6 ps
     - 20 ps
   * - partition latency from the view
     - 250 ps
     - 172 ps
     - 180 ps
   * - partitions' registers
     - 666 ps
     - 478 ps
     - 595 ps
   * - top's registers
     - 688 ps
     - 453 ps
     - 595 ps
   * - top's registers against the partitions'
     - +22 ps
     - -25 ps
     - 30 ps
   * - top's registers, 5% to 95%
     - 674 to 703 ps
     - 440 to 467 ps
     -
   * - worst slack, setup
     - -40.3 ps
     - +86.6 ps
     -
   * - worst slack, hold
     - +1.1 ps
     - -37.7 ps
     -

The stage added 114 delay buffers (5 shared, 109 in front of 22 branches) and
3,784 hold buffers. The insertion delay is about 70 to 90 ps over the limit.
The partition's own latency is 70 ps over its budget, and the trunk 73 ps
over its own as estimated. The estimate takes every clock wire at single
width. A trunk of the same buffers estimated with half the M5 resistance, as
at double width, came to about 215 ps against 280 ps (late arrivals at SS).
The routed trunk should therefore come near its budget. The H-tree gains in
the same way, which moves the partitions' registers earlier against the
top's after routing.

The worst setup path runs from partition 3 to ``scan_out[7]`` across the die,
and the next from the ingress to the slot manager (-13.7 ps). The hold
misses at FF are on ``egP_pause`` into the partitions. Those nets carry no
top cell, and their budget counts from the top's registers, which are 25 ps
ahead of the partitions' at FF. Routing, a check of the double width
(0.048 um) against the width tables of M4 and M5, which list 0.024 um and then
0.12 um, and sign-off were not run on this tree.

Power grid
----------

The grid is one mesh from the cell rails to M9. The partitions' M6 supply
pins are met by the top's M7 straps crossing them, and the banks' and
regfiles' M4 supply bars by the M5 straps crossing them.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - where
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - rows
   * - M5
     - vertical
     - 0.12
     - 2.7
     - outside partitions, over banks and regfiles
   * - M6
     - horizontal
     - 0.288
     - 5.4, and 16.2 over banks
     - outside partitions
   * - M7
     - vertical
     - 0.544
     - 5.4
     - whole core, partitions included
   * - M8
     - horizontal
     - 1.5
     - 5
     - whole core
   * - M9
     - vertical
     - 1.6
     - 10
     - whole core, strap centres on the bump columns

M5 and M7 run at twice the density of the partition's own grid. The crossbar
and write buffer pack the centre channel with most of the top's switching,
and each partition draws its whole current through the M7 straps that cross
it. In a drop estimate on an earlier placement of the top (each partition
taken as 60 mW, an input activity of 0.1, typical corner), the worst VDD
drop fell from 30 mV with M5 and M7 at 5.4 um and 10.8 um to 17 mV. On the
present floorplan the same estimate gives 11.9 mV on VDD, within the top's
14 mV, and 14.6 mV on VSS, just over it, both at the crossbar cluster in the
centre channel. It is an estimate only, because the partition power and the
activity are assumed and the SRAMs have only a typical view. The M7
straps take 20% of the layer and leave the rest to signals crossing the
partitions.

The via arrays between M6 and M7 use a cut pitch of 0.078 um and those
between M8 and M9 0.114 um, because the default arrays break the V6 and V8
cut spacing. M8 and M9 have no resistance in the PDK's technology LEF, so
the grid script sets 8.4e-3 and 8.9e-3 for them, the values of the
extraction rules, to let the flow's own drop analysis run. Sign-off's drop
analysis takes its own sheet resistances, the kit's per-um figures times
each layer's minimum width, and gives M8 and M9 the figure of M7 (0.401
ohm a square), so in sign-off the upper mesh is far more resistive than
the flow's figures suggest.

Each bank and regfile has a grid of its own over its outline and a ring 1
um narrower than its 2 um placement halo. The ring ends 1 um short of the
halo so that the core's M5 straps still cross the rail on the far edge of
the last row of cells beside the macro: with the grid over the whole halo
(up to run 26) the core straps ended 28 nm past that rail below the banks,
too short for its via stack, and one row of cells was fed along 73 um of
bare M2 (28 mV of VSS drop in sign-off 10, ``runs/ceq_run27.rst``). Over a
bank the M6 straps stand 16.2 um apart, to leave the east-west layer to
the nets crossing the bank pair. A regfile draws 5.6 mW on the workload
over 8.36 by 33.6 um, about fifteen times the die's mean density, so its
grid has M6 straps at the core's pitch: with them 16.2 um apart its current
ran up to 8 um along the 0.12 um M5 straps, and the regfiles read 18 mV
more than the cells beside them (29 mV in sign-off 10). M8 carries no
signal, so its straps stand as close as its spacing rule allows (1.0 um
beside straps of 1 um and more). An own drop analysis of run 27's placed
top, which reads sign-off 10's figure to the digit on sign-off 10's own
database, gave 4.13% on VDD for run 26's grid, 2.04% with the two macro
grids changed, and 1.36% with M8 as well (``runs/ceq_run27.rst``).

Bumps and IR drop
-----------------

The static drop limit of 3% is shared out as 2.0% on the top's grid and 1.0%
inside a partition, because the two drops add. At the typical corner (0.7 V)
that is 14 mV for the top.

The chip is assumed to reach the block through bumps on a 50 um square pitch
for each rail, with VDD and VSS alternating along x.

.. list-table::
   :header-rows: 1

   * - rail
     - bump sites (um)
     - count
   * - ``VDD``
     - x = 25 + 50i (i = 0 to 12), y = 25 + 50j (j = 0 to 5)
     - 78
   * - ``VSS``
     - x = 50 + 50i (i = 0 to 11), y = 25 + 50j (j = 0 to 5)
     - 72

Because the M9 pair pitch of 10 um divides the bump pitch, one M9 strap of the
right rail runs through every site. Each site is a supply pin of the block
on that strap, 1.6 um wide and 16 um long, the footprint of a bump pad along
the strap. These pins are the feed points of the sign-off drop analysis,
which feeds a net over its block pins on their highest layer. The power grid
stage also writes the same sites as a ``[power]`` table of sources (three
points a bump, along the strap) to ``build/ceq/bumps.toml``, for a sign-off
configuration that names sources instead.
