Partition routing
=================

Routes 2 and 3 start from the clock tree database of cts 6
(``runs/ceq_port_clock_balance.rst``) with ``flow/route.tcl`` as committed:
signal layers M2 to M6, clock layers M4 to M6, and global routing
adjustments of 50% on M2, 40% on M3 and 15% on M4 to M6.

Global routing and repair
-------------------------

Global routing left no overflow. Usage of the adjusted capacity was 38% on
M2, 42% on M3 and 11 to 16% on M4 to M6, 360 mm of wire in all. Repair on
the global routes then took the slow corner from -32.2 ps to -7.1 ps and the
fast corner's hold from -12.4 ps to +3.2 ps:

::

   [INFO RSZ-0040] Inserted 22 buffers.
   [INFO RSZ-0051] Resized 38 instances: 11 up, 0 up match, 0 down, 27 VT
   [INFO RSZ-0032] Inserted 573 hold buffers.
   worst slack max -7.1
   worst slack min 3.2

Detailed routing
----------------

Route 2 ran the detailed router with 8 threads and up to 64 iterations. It
was stopped during the fourth iteration, when the trend showed that it could
not end within the working day.

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it
     - elapsed
   * - 0
     - 11,662
     - 27 min
   * - 1
     - 1,416
     - 42 min
   * - 2
     - 922
     - 27 min

After iteration 1 most markers were M2 end-of-line keep-outs (486), M2 and
M3 rechecks (295) and metal spacing on M3 (131), all in the standard cell
rows. The router needed 16 to 18 GB. Each iteration after the first took
about 0.65 of the markers of the one before, so a clean result would have
taken some ten more iterations. The first partition route of the previous
day (route 1, before the balanced tree) had 14,852, 2,057 and 1,396 markers
after the same three iterations.

Route 3 was started beside route 2, from the same database, with
``DETAIL_ROUTE_ITERATIONS`` at 2 (iterations 0 to 2, 6 threads) and a copy of
``flow/route.tcl`` that writes the database when markers remain instead of
stopping, so that the rest of the flow and a whole sign-off run could be made
on a routed partition, with its remaining violations counted by class. It
ended as route 2 had at the same point, with 922 markers.

One instance, the delay buffer ``u_registers/clock_delay6271`` that the clock
tree stage adds in front of a gate group, had the name of a net, and Yosys
refused the final netlist for it. The instance was renamed in the routed
database before finishing (``clock_delay6271_buffer``), and the clock tree
stage now names its delay buffers apart from their nets.

Figures of the finished partition of route 3, from ``flow/finish.tcl`` with
the flow's extraction rules:

.. list-table::
   :header-rows: 1

   * - figure
     - after global routing and repair
     - routed, extracted
   * - WNS at SS
     - -7.1 ps
     - +6.4 ps
   * - TNS at SS
     -
     - 0
   * - worst hold at FF
     - +3.2 ps
     - -1.9 ps
   * - mean clock arrival, SS and FF
     -
     - 249.6 ps and 151.7 ps
   * - cells, utilization
     -
     - 42,007 cells, 6,108 um2, 55.2%
   * - router markers
     -
     - 922

The layout picture is ``runs/ceq_port_route.png`` (``make pictures``).

Cause and next step
-------------------

The detailed router spends its time on M2 and M3 in the cell rows, where
every pin is reached. The balanced tree still needed 6,101 hold buffers and
the global route 573 more, about 17% of the partition's cells, and most of
them sit on scan paths between neighbouring flops of different clock gates
in the egress rows (``runs/ceq_port_clock_balance.rst``). Ordering the scan
chains by clock arrival after the tree, so that a scan path never runs from
an early flop to a late one, would remove most of them and thin out the rows
where the router works longest.

Route 4
-------

Route 4 rebuilt the partition from an empty build folder at commit 84d511d
(synthesis to scan in 4.5 minutes, the clock tree in 4 minutes, 8 threads),
with the clock tree stage that keeps the SRAM clocks on the free-running
tree. The tree needed 6,100 hold buffers again; 3,484 of the 4,771 hold
buffer chains end on a scan flop's SI pin. Global routing left no overflow,
and repair on the global routes took SS from -36.5 to -11.7 ps and FF hold
from -14.4 to +3.3 ps (363 hold buffers).

The detailed router ran to its iteration limit:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it
     - elapsed
   * - 0
     - 11,568
     - 15 min
   * - 1
     - 1,276
     - 20 min
   * - 2
     - 781
     - 13 min
   * - 3
     - 11
     - 6.5 min
   * - 4
     - 2
     - 3 min
   * - 5 to 63
     - 2
     - 55 min

The first three iterations reroute the whole partition, and the later ones
only the regions around markers, which is why iteration 3 took the count
from 781 to 11. Routes 2 and 3 were judged by the first three iterations
alone and stopped too early.

The two markers left are one in each pool column::

    violation type: Metal Spacing
      srcs: inst:u_pool/g_bank\[0\].u_bank.u_macro net:u_pool/g_bank\[1\].u_bank.read_data\[0\]
      bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

The upper bank's first read data pin (``rd_out[0]``) lies 0.048 um above
its bottom edge, and the banks of a column abutted, so the wire leaving that
pin could not keep the end-of-line spacing to the lower bank's obstruction.
The floorplan now stands the upper bank one row (0.27 um) above the lower
one. The stage stopped with its error and wrote ``route_failed.odb``, which
served to try the repair stage that now follows routing.

Route 5
-------

Route 5 is the partition of commit 3b27775: the upper pool bank one row
above the lower one, and the chains stitched again by clock arrival in the
clock tree stage (10 threads from the tree on). The tree stage inserted
3,416 hold buffers (6,100 in route 4), with SS at -1.5 ps and FF hold at
+7.7 ps. Global routing left no overflow (363 mm of wire), and repair on the
global routes took SS from -37.9 to -8.3 ps and FF hold from -47.2 to
+0.2 ps, with 488 hold buffers.

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it
     - elapsed
   * - 0
     - 12,372
     - 12 min
   * - 1
     - 1,584
     - 18 min
   * - 2
     - 965
     - 11 min
   * - 3
     - 24
     - 6 min
   * - 4 to 7
     - 4, 3, 3, 0
     - 1 min

The stage took 61 minutes from the clock tree on. With the routing
extracted, SS is at -10.8 ps (TNS -56.9 ps) and FF hold at -7.9 ps, which the
repair stage after routing is for.

Repair and sign-off of route 5
------------------------------

The repair stage of commit 292ca1f read route 5 with its extracted
parasitics at SS, TT and FF. Four clock drivers saw more than 55 ps of slew
at TT; one round resized five drivers, and three of the four were then the
largest buffer (BUFx24) with their slew still over 55 ps, so the slew is in
the wire of the leaf. ``repair_design`` fixed 2 slew violations, setup
repair worked on 42 endpoints and hold repair on 13. The detailed router
then rerouted the partition in five iterations (698, 420, 419, 5 and 0
markers, 33 minutes on 12 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - route 5
     - after repair (flow)
     - sign-off
   * - WNS at SS
     - -22.7 ps
     - -27.0 ps
     - -30.6 ps (13 endpoints)
   * - worst hold at FF
     - -7.9 ps
     - -15.7 ps
     - -15.7 ps (36 endpoints)
   * - worst hold at TT
     -
     -
     - -6.7 ps (6 endpoints)
   * - cells, utilization
     -
     - 39,956 cells, 54.5%
     -

The whole ``signoff run`` of the finished route 5 (``make signoff-port``,
12 threads, 15 minutes) passed 16 checks and wrote 24 figures to
``runs/signoff.csv``. Routing, LVS, gate-level simulation, equivalence, the
RTL check, power, IR drop and the electrical check now pass; they failed
only because their rows in ``signoff/pending`` were left from route 3, and
the rows are removed. Three checks stay open:

- drc: one V1.S.2 violation (corner-to-corner spacing of two V1 cuts with
  M2 end-caps, 23 nm) at (115.27, 55.99), which the detailed router did not
  report.
- slack: the worst setup paths start at ``upd_valid``. Their input delay is
  660 ps after the reference register, and they carry up to six hold
  buffers (about 200 ps), which the hold repair at FF put there for the
  port's 0 ps minimum delay. The worst hold paths are scan links inside
  ``u_registers`` (``drops[673]`` to ``drops[289]``), which were not among
  the 13 that the repair stage saw, so they come from the full reroute, or
  from the resized clock drivers.
- clocks: four egress data registers (``u_egress/eg_data[105]`` and three
  more) see 90 ps of clock slew at TT against 60 ps, and arrive 90 ps after
  the mean at SS, against 60 ps for port registers. Their leaf is long and
  its driver is already the largest buffer, so the leaf has to be split in
  the clock tree stage.

Lines from the run::

    fail setup/func/SS: -0.030627 ns (at least 0), upd_valid to u_intake/hold_mask[7]$_DFFE_PP_/D; 13 of 15721 endpoints miss
    fail hold/func/FF: -0.015676 ns (at least 0), u_registers/drops[673]$_DFF_P_/QN to u_registers/drops[289]$_DFF_P_/SI; 36 of 15721 endpoints miss
    fail slew/func/TT: 90.26 ps (at most 60), u_egress/eg_data[105]$_DFF_P_/CLK; 4 of 7634 pins over
    fail port_skew/func/SS/clk: 0.089759 ns (at most 0.06), u_egress/eg_data[105]$_DFF_P_/CLK at 0.3438, mean 0.254
    SIGNOFF FAIL ceq_port (not signed off): 16 passed; failed: gatesim, equiv, rtl, routing, power, ir, lvs, electrical, record; open: drc, slack, clocks

The route stage reported -10.8 ps for route 5 and the repair stage -22.7 ps
for the same database. The port budgets take their reference register from
the clock arrivals that the timer sees when the constraints are read: the
route stage read them before global routing, and the repair stage before
the parasitics. Sign-off reads the parasitics first. The repair and
finishing stages now do the same (commit 8e38c31); on the repaired database
that reads -28.0 ps against sign-off's -30.6 ps. The route stage's own
report still uses the reference of its global routes.


Sign-off 3 repeated the whole run from ``make signoff-port`` at commit
8e38c31, whose repair and finishing stages read the parasitics before the
constraints. The repair made the same 30 changes, and the router the same
five iterations, so every figure above stands. With the pending list
brought up to date the verdict is::

    SIGNOFF OPEN ceq_port (not signed off): 24 passed; open: drc, slack, clocks

The port skew item also counts 46 of 653 port registers more than 60 ps
from the mean at SS, the worst again ``eg_data[105]``.


Sign-off of route 3
-------------------

The whole ``signoff run signoff/ceq_port.toml`` on the finished route 3 gave
SIGNOFF FAIL with 14 checks passed (lock, design, bench, coverage, size,
placement, macros, grid, parasitics, corners, sdc, constrained, exceptions,
crossings). Setup passed at SS in both modes. Every miss is in
``signoff/pending`` with its figure and cause. By class:

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - cause
   * - unfinished routing
     - routing (669 rule violations, 43 shorts), drc (25), lvs (43 shorts)
     - the detailed router stopped after three iterations
   * - SRAM clocks below clock gates
     - gatesim (every run on the final netlist), equiv, rtl, and power and
       ir, which need the workload to pass on the final netlist
     - the clock stage took pool bank 1 and the low index bank from gated
       tree nets; fixed in the flow (commit 731b9ff), not rebuilt
   * - no repair after detailed routing
     - slack (hold -1.9 ps at FF, 3 scan paths), clocks (slew 73 ps against
       60 ps at TT on 14 clock pins), electrical (two nets over 320 ps)
     - the flow has no post-route repair step yet
   * - tests
     - mutants (24 of 30 over the partition's own modules)
     - four survivors not yet answered
   * - bookkeeping
     - structure (16 unread inputs, now listed under ``[[allow]]``), record
       (no ``runs/signoff.csv`` yet)
     - 

The structure miss was answered in ``signoff/ceq_port.toml``: bits 24 to 31
of ``eg_pause`` and ``upd_mask`` have no queue with ``QUEUES`` at 24. The top
has had no whole run.
