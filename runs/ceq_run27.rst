Top run 27: the top's grid, and repair on the global routes
===========================================================

Session of 2026-12-23. The machine and its build folders were kept from
the last session of 2026-12-22 (the partition of route 9, run 26's top and
sign-off 10's output). Run 27 builds the top again from its power grid,
with the partition's views of sign-off 9 and the synthesis and floorplan
of run 26 (their inputs are unchanged, so their stamps hold).

The IR drop of sign-off 10
--------------------------

Sign-off 10 read 4.14% on VDD and 4.04% on VSS (29.0 and 28.3 mV at
0.7 V) against the top's 2.0% share; the mean drop was 1.3 mV. Its
``ir/NET.voltage.csv`` and ``ir/NET.current.csv`` were read:

- VDD: the eight regfiles of ``u_slot_manager`` are the eight worst nodes
  (20 to 29 mV), while the cells beside them read 9 to 10 mV. A regfile
  draws 5.62 mW on the workload (4.62 mW from its Liberty view and the
  specification's 1.0 mW added by sign-off), over 8.36 by 33.6 um. Its
  8.0 mA entered through 4 M5-M6 and 2 M6-M7 via arrays inside its
  outline, since the memories' grid put its M6 straps 16.2 um apart; from
  there it ran up to 8 um along M5 straps 0.12 um wide (3.9 ohm/um with
  the sheet resistance sign-off uses).
- VSS: the worst nodes are one row of cells at y 48.06 um, below the buffer
  banks 2/3 and 4/5 (x 200 to 280 um and 340 to 420 um), at 25 to 28 mV,
  while the rows below read 4 to 7 mV. The rail at y 48.06 um had no via
  to M5 from x 213 to 286 um and from 354 to 427 um (``final/ceq.def``):
  the memories' grid covered the memory and its whole 2 um halo, which
  ends at y 48.088 um, so the core's M5 straps stopped 28 nm above the
  rail, too short for its via stack. The cells of that row were fed along
  73 um of bare rail.

IR probes
~~~~~~~~~

An own OpenROAD script (not committed: it served this choice only) loads
a database, sets each layer's sheet resistance to the figures sign-off's
IR script uses (the kit's per-um resistances times the minimum width; M8
and M9 as M7), gives each instance its power from sign-off 10's
``power/instances.tsv`` plus the specification's macro powers (5.0 mW a
buffer bank, 1.0 mW a regfile) and 37.0 mW to each partition, and runs
``analyze_power_grid`` on VDD with the bump pins as sources. On sign-off
10's own ``layout/final.odb`` it read 4.14% and 29.0 mV, sign-off's
figures to the digit, and 4.13% on run 26's tree-stage database.

Grids for the comparison were built on run 27's placed top by stripping
both supply nets and running a variant of the top's grid script, then
written and read again. (Analysis in the session that had built the grid
read far lower figures, 2.73% for the unchanged grid, and was not used.)

.. list-table:: VDD drop on run 27's placed top, by grid
   :header-rows: 1

   * - grid
     - drop
     - worst regfile
     - worst partition pin
     - cells beside the regfiles
   * - run 26's (sign-off 10), on run 26's tree
     - 4.13%
     - 28.9 mV
     - 12.0 mV
     - 11.0 mV
   * - commit 33dec9e: memories' grid 1 um inside the halo, regfiles with M6 every 5.4 um
     - 2.04%
     - 14.3 mV
     - 11.9 mV
     - 9.3 mV
   * - and regfiles with M5 every 1.35 um and M6 every 2.7 um (A)
     - 1.73%
     - 12.1 mV
     - 11.9 mV
     - 9.1 mV
   * - A with M8 and M9 straps 2.0 um wide (B)
     - 1.50%
     - 10.1 mV
     - 10.5 mV
     - 7.4 mV
   * - A with an M8 pair every 5 um, 1.5 um wide (D)
     - 1.25%
     - 7.5 mV
     - 8.7 mV
     - 5.5 mV
   * - D with M9 2.0 um wide (E)
     - 1.21%
     - 7.1 mV
     - 8.5 mV
     - 5.1 mV
   * - the M8 of D on the grid of 33dec9e (commit dc98cc1, run 27)
     - 1.36%
     - 9.5 mV
     - 8.7 mV
     - 5.6 mV

The drop is the static one of sign-off's method on the placed cells only
(the repair's buffers and the fillers are not yet placed), so sign-off's
own figure on the finished top decides. Run 27 takes the last row: the
two macro-grid faults are mended, the regfiles keep M5 at 2.7 um and M6 at
5.4 um (the lighter of the two regfile grids, since their M5 and M6 carry
signals too), and M8, which carries no signal, has a pair every 5 um, the
closest its spacing rule allows at 1.5 um (1.0 um beside straps of 1 um and
more; a first try at 1.6 um with 0.9 um broke that rule in the technology
LEF and was not built). The partition pins read 8.7 mV: sign-off feeds a
partition's 37 mW through its pin shapes, and that figure follows the top's
upper mesh.

Stages
------

Run 27 ran in a clone of main at dc98cc1 (grid), then a04d737 from the
global route on (repair rounds), with ``THREADS=8`` up to the tree stage and
``THREADS=14`` from the global route on. Synthesis and floorplan were
taken from run 26, whose inputs are the same.

- Grid, placement, scan: the placement is run 26's to the figure (-60.2 ps
  after placement repair, 58.3% utilization, 45,942 cells), since the grid
  does not enter placement.
- Tree: with SLVT open to combinational cells the setup repair met setup
  within the repair (471 resizings, 423 of them threshold swaps, 85
  buffers), and the stage ended at -68.2 ps and -1,457.8 ps TNS at SS after
  its 3,113 hold buffers were placed (run 26: -121.9 ps and -5,456.6 ps).
  The stage took about 13 minutes (run 26: an hour). Insertion delays and
  arrivals are run 26's: 417.7 ps to the partition pins and 698.3 ps mean
  at the top's registers at SS (placement estimate).

Probe 27a: one round of repair on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build of run 27 (at 33dec9e, on the grid that read 2.04%) was
taken through the global route stage with one round of repair and stopped
before the detailed route, since the grid was changed once more:

- global route 24 minutes, 1,103.4 mm; on its routes -67.4 ps of setup and
  -4.8 ps of hold;
- ``repair_design``: 326 buffers on 310 nets (352 slew misses), 42
  resizings;
- setup repair: met on the routes it started from in about 5 minutes (273
  resizings, 244 of them threshold swaps, 51 buffers, 2 clones);
- hold repair: 120 buffers;
- once the moved cells' nets were routed again: -48.9 ps of setup and
  -6.1 ps of hold.

So the stage now repairs in up to three rounds (``ceq_ROUTE_REPAIR_ROUNDS``,
commit a04d737).

Flat hold on the ingress inputs
-------------------------------

The own flat timing of sign-off 10's data read -12.5 ps of hold at SS and
-6.0 ps at FF from ``in_data`` to the top's registers, where sign-off's
timing of the top read +31.1 ps and -1.1 ps on the same path
(``in_data[177]`` to ``u_ingress.cut_mask[113]``). Both were run again
this session on the same netlist, parasitics and constraints, and the path
was reported both ways. The data path, the capture clock, the uncertainty
and the derates are equal to 0.1 ps. The two differ only in the reference
pin that ``at_mean_arrival clk`` gives the ingress input delays. Sign-off
reads the partitions as timing views and takes the mean over the top's
4,373 registers (607.1 ps at SS), so its reference is a top register. The
flat script runs in ``sta``, where the mean also takes the 30,536 registers
inside the partitions and the 40 memory clock pins (560.5 ps), so its
reference is a partition register that the clock reaches 43.6 ps earlier at
SS and 4.8 ps earlier at FF.

.. list-table:: in_data[177] to u_ingress.cut_mask[113], hold
   :header-rows: 1

   * - 
     - flat, SS
     - sign-off, SS
     - flat, FF
     - sign-off, FF
   * - reference pin, early clock arrival (ps)
     - 517.4
     - 561.0
     - 352.4
     - 357.2
   * - port to D (ps)
     - 183.3
     - 183.3
     - 93.1
     - 93.1
   * - slack (ps)
     - -12.5
     - +31.1
     - -6.0
     - -1.1

The port budgets of the specification count from the mean arrival at the
block's registers, which sign-off measures on the top, so sign-off's
figure is the one that holds them; the flat script's budgets start from the
wrong register, which also makes its ingress setup 49.5 ps optimistic at
SS. The flat script is still to take its reference from the top's own
registers. The -1.1 ps at FF is one of sign-off 10's three hold misses.

The global route of run 27
~~~~~~~~~~~~~~~~~~~~~~~~~~

The build at a04d737 repaired in rounds. Its global route matched probe
27a's (27 minutes, -67.4 ps and -5.0 ps of hold on the routes), but its
first round left -103.6 ps of setup (write data into the banks of
``u_message_buffer``) and -20.8 ps of hold, and the second round stopped
in the incremental global route:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (832, 158) usage=65535 limit=3300

Run 20 had stopped on the same error. The top now repairs in one round
(be90b23), which is what probe 27a ran. So that the detailed route could
start within the session, run 27 takes probe 27a's global-route database
and rebuilds both supply nets on it with the grid script of dc98cc1 (an
own script: supply wires and bump pins removed, the grid script and
``pdngen`` run, ``check_power_grid`` passed on both nets). The global
router and the detailed router route M2 to M7, and the two grids differ
only in M8, so the routes are those the committed flow gives. The two
trees differ in one cell: ``clock_delay_2_4_buf24172`` is mirrored (MY) in
the build at dc98cc1 and not in probe 27a's (compared cell by cell, name,
master, place and orientation, on both tree-stage databases). The stage's
stamp was written again from the committed files.

Detailed route
--------------

``make LEVEL=ceq THREADS=14 route`` from 05:04, at be90b23:

.. list-table:: Markers after each pass (the router's log)
   :header-rows: 1

   * - pass
     - run 26
     - run 27
   * - 0
     - 21,654
     - 33,503
   * - 1
     - 4,049
     - 4,885
   * - 2
     - 2,930
     - 3,225
   * - 3
     - 127
     - 66
   * - 4 to 6
     - 8, 4, 4
     - 3, 3, 0

The route ended with no marker after 87.5 minutes (peak 27.3 GB); the
stage's extraction and timing took about 20 more. 1,067.5 mm of wire
(run 26: 1,023.4 mm) and 614,534 vias: M6 425.3 mm, M4 238.2 mm, M2 120.4
mm, M5 96.4 mm, M3 95.7 mm and M7 91.5 mm.

.. list-table:: The route stage's report (extracted parasitics, before the repair stage)
   :header-rows: 1

   * - 
     - run 26
     - run 27
   * - setup at SS
     - -140.1 ps
     - -102.0 ps
   * - TNS at SS
     - -8,789.5 ps
     - -8,737.6 ps
   * - hold at FF
     - -2.6 ps
     - -11.8 ps
   * - hold at SS
     - not read
     - +14.9 ps
   * - slew misses at SS
     - 1,470
     - 1,099
   * - mean clock arrival at SS
     - 607.1 ps
     - 618.6 ps

The worst setup path now runs from ``u_write_buffer.copy_bank[3]`` to the
write data of bank 1 (``wd_in[131]``): the register is clocked at 665.2
ps and the bank at 522.5 ps (44.8 ps of it given back as reconvergence
pessimism), and the last 247 ps are four buffers of a long wire, one
BUFx3 driving 25.8 fF at 146.3 ps of slew. The global route read -48.9 ps
on the same netlist, so its estimate of that wire was 50 ps short. The
one round of repair on the global routes took the slew misses from 1,470
to 1,099 only: most of them are on long nets that the global routes did not
show as long.

The own drop analysis (as above, sign-off 10's instance powers) on the
routed database reads 1.38% on VDD (9.65 mV at the regfile of bank 2)
and 1.47% on VSS (10.3 mV), against 4.14% on VDD on run 26's routed top.

Repair stage
------------

Three changes went into the repair stage before it ran on run 27
(097670e, f0a4aeb, c868738). A threshold swap keeps its place and its
wires, since the kit's flavours of a cell differ only in their implant
layers (compared in the three cell LEFs: every macro's text is the same
but for the implant layer names). A clock driver over the TT slew limit
that stands more than 20 um from the centre of its loads is moved there
instead of resized: on run 26's route the leaf buffers of
``u_ingress.header_clk`` stood 69 to 83 um from their registers, with 16.4
ps of slew at the buffer and 72.6 ps at the far pins, and the repair's first
run had made them BUFx24 to no avail. A register clocked more than 45 ps
before the mean arrival at SS gets delay buffers on its own clock pin.

A trial of the stage on run 26's route (the committed script, stopped
before its detailed route) moved 6 clock drivers, added 5 delay buffers
(``port_rst_n``, ``u_reset.core_synced`` and the core reset synchronizer's
first stage), and left 346 threshold swaps in place, so it sent 1,836
cells and 2,459 nets to the router against 2,183 and 3,214 in run 26's
repair.

On run 27's route, from 06:35:

- 9 clock drivers moved (30 to 83 um; three of ``reg_clk``'s tree and six
  leaf buffers of ``u_ingress.header_clk``), 4 delay buffers
  (``port_rst_n`` and ``u_reset.core_synced`` at 568 ps, 50 ps before the
  mean of 618.6 ps, and two for the synchronizer's first stage at 538 ps);
- data drivers resized over five rounds, then ``repair_design``: 571
  buffers on 602 slew misses;
- setup repair: met on its own parasitics (+0.2 ps) after about 505
  iterations, 159 resizings, 151 of them threshold swaps, 10 pin swaps;
- hold repair: 92 buffers (from -11.9 ps);
- 1,753 new, resized or moved cells and 149 threshold swaps in place;
  2,287 nets rerouted.

The repair took about 10 minutes before its detailed route started at
06:45.

Its detailed route, which again passed over the whole level, converged in
8 passes and 63 minutes (31,207, 1,548, 809, 8, 5, 4, 4, 0 markers; peak
32.1 GB), with no DRT-1231: 1,117.3 mm of wire and 652,536 vias. The
stage's report on its own extraction (``reports/eco.rpt``; its line of
slack before the repair was overwritten by a name clash in the script, fixed
in the next commit, and the stage's log gives it):

.. list-table:: The repair stage of run 27
   :header-rows: 1

   * - 
     - before (route stage)
     - after (extracted)
   * - setup at SS
     - -102.0 ps
     - -78.1 ps
   * - hold at SS
     - +14.9 ps
     - +23.1 ps
   * - hold at FF
     - -11.9 ps
     - +0.1 ps
   * - slew misses at SS
     - 1,099
     - 518
   * - clock drivers over 55 ps at TT
     - 9
     - 1

Setup met on the parasitics the repair started from and lost 78 ps once
the changed nets were routed again. Of the 518 slew misses 289 are partition
input pins (``rd_rsp_data`` from the banks to the partitions, up to 604
ps) and 114 the inputs of ``repair_design``'s own wire buffers (up to 711
ps): on the routed database ``repair_design`` sees no extracted parasitics
(EST-0027) and places those buffers by its own estimate of the wire, which
the detailed route does not follow. The repaired top was taken on to the
trim and finishing stages from 07:54; it is not signed off.

The worst path after the repair (own timing of ``eco.odb`` with
``eco.spef`` at SS) runs from ``u_bank_schedule.pointer[14]`` to the
address of bank 7 (``addr_in[2]``). Its register is clocked at 652.6 ps
and the bank at 522.7 ps (44.9 ps given back as reconvergence
pessimism), and its last stage is one of ``repair_design``'s wire buffers,
a BUFx3 driving 27.9 fF, with 198 ps of slew at the bank pin. The tree
stage meant the banks to lead the registers by 20 ps (``CTS_BANK_LEAD``)
and its placement estimate put bank 7 at 688.5 ps, but on the routes the
banks come about 95 ps before the registers' mean (618.6 ps), so every path
into a bank loses that much. Both run 26's and run 27's worst paths end at
a bank. A repair that delays the bank clock pins to the intended lead, as
this stage now does for early registers, was not run in the session.

Trim and finishing stages
-------------------------

``make LEVEL=ceq THREADS=14 finish`` from 07:54 (both stages took about 9
minutes). The trim stage swapped one cell's threshold for a hold miss of
+0.14 ps against its 1 ps margin (``_36173_`` to RVT, 0.14 to 3.07 ps at a
regfile's write address) and left one endpoint, ``u_ingress.cut_mask[2]``'s
SI pin, to its margin. The finished top's report (own extraction):

.. list-table:: The finished top of run 27
   :header-rows: 1

   * - 
     - run 27
   * - setup at SS
     - -78.1 ps, -230.2 ps TNS
   * - hold at SS and FF
     - +23.1 ps and +0.9 ps
   * - mean clock arrival, SS and FF
     - 618.9 ps and 394.1 ps
   * - cells (fillers and taps aside)
     - 35,689, 5,032 um2, utilization 58.4%

.. image:: ceq_run27.png

Run 27's finished top as the finishing stage draws it (``final/ceq.png``,
reduced to this size).

Partial sign-off of run 27 (sign-off 11)
----------------------------------------

With the time left, ``signoff run --only`` (no sign-off) ran on run 27's
finished top from 08:04, in two runs of 6 cores beside each other:
``slack,clocks,electrical`` and ``power,ir``. The first ``power,ir`` run
found no sign-off output of the partition in that checkout, so it gave each
partition no power; it was stopped, and the second run, with the
partition's sign-off 9 output in place, gave each partition the 37.02 mW of
its own run, as sign-off 10 did.

- slack: 35 of 36 items pass. Every hold item passes, in both modes at
  every corner (sign-off 10: hold failed at FF). Setup at SS misses by
  78.1 ps on 22 of 12,907 endpoints, 230.2 ps in all, worst
  ``u_bank_schedule.pointer[14]`` to bank 7's ``addr_in[2]`` (sign-off 10:
  -140.1 ps on 377 endpoints, -8.79 ns).
- electrical: slew over 320 ps on 229 pins at SS, 143 at TT and 130 at
  FF, worst the input of ``repair_design``'s wire buffer ``wire28386`` at
  711 ps (sign-off 10: 1,470 at SS); the port-buffer item fails as before
  (672 ports, the 'tool:' row).
- clocks: 12 of 16 items pass. Port skew at SS is 78.2 ps against 60
  (43 of 1,191 port registers over, worst ``u_ingress.cut_mask[2]`` at
  697.1 ps against a mean of 618.9 ps), and 61.2 ps at TT; the repair stage
  delays early registers but not late ones, and the ingress registers are
  the late side. Clock slew at TT reaches 77.1 ps on 6 pins, worst
  ``u_reset.u_reg_sync.stage1`` (sign-off 10: 72.6 ps on 25 pins, and
  60.2 ps of port skew).
- power and ir (second run): 270.9 mW on the workload, each partition at
  37.02 mW. The drop is 1.38% on VDD and 1.48% on VSS against the top's
  2.0% share, so both nets pass; the check failed only on the pending row
  ceq:ir, which had nothing left under it and was removed.
