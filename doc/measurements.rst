Measurements
============

The CEQ is signed off one level at a time. At the top, each partition is seen
through its abstract and its timing views, so signoff leaves out the paths
inside the partitions, the partition registers in the clock figures, the share
of SLVT cells and the floorplan targets that it has no limit for. The scripts
under ``measure/`` measure those targets on the finished levels. Each prints
its figures, one ``PASS`` or ``FAIL`` line for each item that has a limit, and
a closing line ``NAME: N passed, N failed``. It exits non-zero when a limit is
missed, and also when an input is missing or a tool cannot read it, because a
measurement that cannot run has not passed.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - tool
     - limit
   * - ``flat-timing``
     - ``measure/flat_timing.tcl``
     - ``sta``
     - no negative setup or hold slack, in both modes at SS and FF
   * - ``clock-tree-report``
     - ``measure/clock_tree.tcl``
     - ``sta``
     - insertion delay at most 595 ps and skew at most 100 ps, at SS and FF
   * - ``slvt-share``
     - ``measure/slvt_share.tcl``
     - ``openroad``
     - SLVT at most 35% of the cells of each level, no SLVT register or clock
       cell
   * - ``floorplan-figures``
     - ``measure/floorplan_figures.tcl``
     - ``openroad``
     - partition utilization 52% within 2 points, channels between
       partitions at most 12 um
   * - ``measure``
     -
     -
     - all four of the above, each run even when an earlier one fails
   * - ``measure-faults``
     -
     -
     - every bad input in ``tests/cases/measure_*`` is caught

Every limit is the specification's (*Specification*, section *Targets*),
apart from the utilization tolerance, which is derived below. The limits are
set once, at the head of ``mk/measure.mk``. A target that runs several tool
sessions adds up their closing lines with ``measure/tally.py``, which counts a
session that ended without one as a failure. Logs and reports are written
under ``build/measure/``. Every tool runs with ``THREADS`` threads (4 by
default), and at most two sessions run side by side.

Flat timing
-----------

The top's final netlist (``build/ceq/final/ceq.v``) is linked with the
partition's final netlist (``build/ceq_port/final/ceq_port.v``), so that the
four instances ``u_port0`` to ``u_port3`` are timed cell by cell. A cell that
no library holds stops the link instead of becoming a black box. Each session
reads the Liberty files of its corner for all three threshold voltages and
the single typical view of each memory.

The parasitics are those that signoff extracted in its whole run of each
level, ``build/signoff/ceq/parasitics/CORNER.spef`` for the top and
``build/signoff/ceq_port/parasitics/CORNER.spef`` for the partition, which is
read once for each instance with ``-path``. The flow's own extraction
(``build/LEVEL/final/LEVEL.spef``, one file for both corners) can be used
instead by setting ``FLAT_TOP_SPEF`` and ``FLAT_PORT_SPEF``. Every driver that
has a load must be annotated. Drivers without a load, such as the unused read
bits of the memories, are left out of that count.

The top's constraints are read as signoff reads them, with ``MODE`` set to
``func`` or ``shift`` and the clock tree marked as built, so clocks are
propagated. Signoff reads each partition as a macro, so the register that
its port budgets count from is the one nearest the mean clock arrival over the
top's own registers. Read flat, the constraints' ``at_mean_arrival`` would
also count the partitions' registers, and at SS on sign-off 10's data it took
a partition register 43.6 ps earlier. While the flat session reads the
constraints, each ``at_mean_arrival`` that a sourced file defines is therefore
replaced by one over the top's own registers alone (those outside every
``ceq_port`` instance), and each session prints the register chosen and both
means. Constraints that take no reference from it fail the session
(``error``). After the
constraints, the 5% early and late derate on cells and nets is set again, and
the 10% derate of a typical-only view is set on the partitions' memories as
well as on the top's, because the top's constraints name only its own.

In the shift mode, OpenSTA passes no rising edge through a clock gate whose
test enable is held at 1, which would leave every gated register untimed. The
constant is therefore moved from the ``scan_en`` port to the scan enable pins
of the registers. The gates then see a free test enable and pass the clock, as
they do in shift, and no path is timed from the port, which stays constant.

One session runs for each mode and corner (``func`` and ``shift``, SS and FF).
Each reports the worst and total negative slack of setup and hold, and writes
its ten worst paths of each kind to
``build/measure/flat_timing/MODE_CORNER_{setup,hold}.rpt``.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - ``input``
     - both netlists, both parasitic files of the corner and the constraints
       exist
   * - ``parasitics``
     - every loaded driver is annotated
   * - ``setup``
     - worst setup slack is 0 or more
   * - ``hold``
     - worst hold slack is 0 or more

Clock insertion delay and skew
------------------------------

The flat design is read as for flat timing, with the ``func`` constraints and
propagated clocks, at SS and at FF. The latency of a register is the arrival
of the rising clock edge at its clock pin, counted from the ``clk`` pin of
``ceq`` (or from ``reg_clk``). Every edge-triggered register of the clock is
counted, in the top and in all four partitions. Clock gates are part of the
tree and not sinks. The memories' clock pins are printed on a line of their
own and are not held to the limits.

The insertion delay is the largest latency and the skew is the difference
between the largest and the smallest. The 5% on-chip variation derate is
removed for this measurement, because the specification keeps it out of the
skew budget (*Specification*, section *Clocking*). The derate still applies
to every path of the flat timing above. ``reg_clk`` is measured on its own and held to the
same limits. The figures are also printed for the top's registers and for
each partition, so that a miss can be placed in the budget of the
specification.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - ``clk/insertion``, ``reg_clk/insertion``
     - the largest latency is at most 595 ps
   * - ``clk/skew``, ``reg_clk/skew``
     - the largest latency less the smallest is at most 100 ps

SLVT share
----------

Each level is counted from its final netlist, or from its placed database
while no final netlist exists. The top's netlist needs the partition's
abstract (``build/ceq_port/views/ceq_port.lef``). A cell is SLVT when its name
ends in ``_SL``. Memories, partitions and cells without a signal pin (taps,
fill and decap) are not counted. Each level is held to the limit on its own,
and since the design is the top and four copies of the partition, its share
is then also within the limit.

Registers are the instances that the timer lists as registers. Clock cells
are found by tracing from the ``clk`` and ``reg_clk`` ports through every
cell whose output the timer marks as part of a clock network, up to the
register clock pins. They are the clock tree buffers and inverters, the
trunk buffers and the clock gates.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - ``share``
     - SLVT cells are at most 35% of the counted cells
   * - ``flops``
     - no register is SLVT
   * - ``clock_cells``
     - a clock network is found and none of its cells is SLVT

Utilization and channels
------------------------

Partition utilization is taken from ``build/ceq_port/place.odb``, the
placed partition before its clock tree. As the specification defines it,
utilization is the area of standard cells and macros over the core area.
Taps count as cells, as in signoff's placement figures, and fill does not.
The four partition instances are copies of one database, so one figure
covers them all.

The target of 52% sizes the outline, which is fixed from the placed netlist,
while the cell area changes a little with every run of placement and repair.
The measurement holds utilization within 2 points of the target, which is
425 um2 of cell area on the partition's core of 21,258 um2. Placement runs
on one outline have differed by 0.4 points (5,413 to 5,507 um2 of cells),
while the change of ``QUEUES`` from 32 to 24 moved the figure by 3.4 points
on an unchanged outline (51.0% to 47.6%), after which the outline was sized
again. The tolerance covers the first kind of change and catches the second.
The flow's own floorplan check in CI uses the same tolerance, so the two
never disagree.

At the top, the channel widths are taken from the final database, or from
the placed one while there is none. The partitions are found by their master
and sorted from west to east. A channel is the gap between the facing edges
of two neighbours, which must share a row.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - ``utilization``
     - utilization lies between 50% and 54%
   * - ``partitions``
     - four partition instances are placed
   * - ``channel/WEST-EAST``
     - the gap is at least 0 (no overlap) and at most 12 um

Bad inputs
----------

``make measure-faults`` runs each script on a bad input and passes only when
the script fails on the item named below. The database cases are Tcl edits,
which ``flow/fault.tcl`` applies to a copy of the database under
``build/measure/faults/``.

.. list-table::
   :header-rows: 1

   * - case
     - script
     - bad input
     - expected failure
   * - ``missing_spef`` (no file)
     - flat timing
     - the partition's parasitics point to a file that does not exist
     - ``input``
   * - ``no_reference.sdc`` (generated)
     - flat timing
     - the top's constraints with each ``[at_mean_arrival CLOCK]`` made
       ``[list -clock CLOCK]``, so that no port budget has a reference register
     - ``error``
   * - ``measure_clock_latency.sdc``
     - flat timing
     - the clock buffer behind the clock pin of ``u_port0`` is 300 ps slower
     - ``hold``
   * - ``measure_clock_latency.sdc``
     - clock tree
     - the same constraints
     - ``clk/skew``
   * - ``measure_slvt_flops.tcl``
     - SLVT share
     - every register of the placed partition is SLVT
     - ``flops``
   * - ``measure_slvt_share.tcl``
     - SLVT share
     - every second logic cell of the placed partition is SLVT
     - ``share``
   * - ``measure_slvt_clock.tcl``
     - SLVT share
     - the partition's clock tree buffers are SLVT
     - ``clock_cells``
   * - ``measure_core_grown.tcl``
     - utilization
     - the partition's core is 14 um wider and taller
     - ``utilization``
   * - ``measure_partition_moved.tcl``
     - channels
     - the second partition from the west is moved 20 um east
     - ``channel``

The flat cases need the final netlists and the parasitics of both levels, and
fail for want of them until those exist. The SLVT clock case edits the
partition's final database, or its clock tree database before that.
