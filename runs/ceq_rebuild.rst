Rebuild from the repository: partition route 8 and the top's run 24
==================================================================

The build results of earlier sessions (every stage of both levels, sign-off
6 and 7) were gone at the start of this session, since the machine had been
replaced. Both levels are built again by make from the committed files.
Before the rebuild, the changes that sign-off 7 called for and that touch
the partition went in, so that the partition is built and signed off once.

Changes ahead of the rebuild
----------------------------

- RTL (commit bd10d43, reason: sign-off 7's gate-level simulation of the
  top). Every run failed at the first edge on an assertion of
  ``u_port0.u_release``. The top resets its partitions through a
  synchronizer and a pipeline register (``u_reset``), which start at random
  in that check, and the partition saw a false reset pulse in the first
  cycles. A first version armed the assertions at the first reset (commit
  c6c01c9): the synthesised top then passed from two random starts and from
  all ones, and failed from the third start at 2 ns in
  ``u_port0.u_egress`` (read return without a request), after a one-cycle
  false pulse. The assertions now start after four cycles of reset in a row
  (``ceq_port_checks_on``); the top's gate-level simulation of its
  synthesised netlist then passes all 12 runs from every start (``signoff
  run --only gatesim`` on the top's synthesised netlist; its final netlist
  did not exist yet, which that run reports as open). The bench passes at
  both levels; coverage and mutants of the whole design pass (``--only
  coverage,mutants``, 830 s); ``make xprop`` and ``make xprop-fault`` pass.
  Synthesis removes the new registers, but ABC maps the partition
  differently: 32,191 cells against 32,126 from the RTL at 3b4679c, with
  the same 7,634 flops.
- Scan order at the top (commit 322b3e4, reason: sign-off 7's equivalence
  and RTL checks). Each core chain enters its partition first and then runs
  through its share of top flops to its ``scan_out`` port, so the
  partitions' ``scan_in`` pins stay on the top's ``scan_in`` ports as the RTL
  connects them. The chain check fails a core chain that passes a top flop
  before its partition, and ``make LEVEL=ceq scan-check-fault`` shows it
  failing on a copy of the stitched top with one flop moved ahead.
- The shared stage scripts call a level's own steps (``flow/steps.tcl``,
  commit 550aaf3), which only that level's stamps hash, so that the top's
  later changes do not rebuild the partition.
- Clock nets of the top from M5 up (probe 23c of ``runs/ceq_route.rst``).
- Crossing entries for the top (sign-off 7 found 81 unlisted crossings):
  the two resets, the register port's request and acknowledge
  synchronizers, and the request fields and read data that each side holds
  while the other samples them.
- Own check of the top ports that meet only partition pins (``make
  partition-ports``), see below.

Ports on partition pins
-----------------------

672 top ports (the egress data, ready and pause bits of the four ports)
are wired straight to partition pins 4 um below them, through a strip that
has no rows, by the plan's floorplan (*Floorplan*, section *Pins*).
Sign-off's electrical check requires a buffer or pad at every port that
switches, and at the top it reads each partition as a macro, so it cannot
see the partition's own port buffers, which the partition's sign-off holds
to the same rule. ``make partition-ports`` checks that each such port meets
one partition pin, within 5 um, and that the partition's port has a buffer
as its only driver or load, or nothing at all for an input that the
partition leaves unread. On the trial placement of this session (the top
placed on views written from the partition's placement) it read::

    top ports that meet only partition pins: 672, 32 of them inputs that the partition leaves unread
    longest wire from port to partition pin: 4.07 um (at most 5)
    PASS partition ports

``make measure-faults`` runs it on a copy of the partition's record in which
every port buffer is named as an AND gate, and the check fails on the item
``buffer``. The item stays open in ``signoff/pending`` with a reason that
starts with 'tool:'.

A buffer at the top was tried first: ``insert_buffer`` cannot start at a
partition pin (RSZ-3003), and the top's floorplan marks these nets
dont_touch and keeps rows out of the strip, so a buffer there needs rows
inside the partitions' halo.

Trial of the top's scan stage
-----------------------------

The top was synthesised, placed and stitched on views written from the
partition's placement, to try the new chain order ahead of the partition's
final views. The chain check passed (4,458 of 4,458 flops in 9 chains, core
chains 4,363 or 4,364 flops long through the partitions) and the shift
simulation passed all 9 chains (``make LEVEL=ceq scan-sim``). The trial's
clock tree stage was stopped during its repair, which worked against
partition arcs without clock latency (placement views have an ideal clock)
and is no finding.

Crossings of the trial top
--------------------------

``signoff run signoff/ceq.toml --only crossings`` on the trial's stitched
placement (given to the check as the top's final database, in the trial's
own checkout) matched all 81 crossings of the functional mode to the new
entries: the two resets, the two synchronizers, 46 request field bits into
``clk`` and 32 read data bits into ``reg_clk`` (7 of 8 items passed; the
eighth was the pending row, which is removed). The register port's request
fields are registers of the top-level nets ``request_we``,
``request_address`` and ``request_wdata``, and the names in the entries
follow the netlist. The check runs again on the final top at sign-off.

Equivalence and RTL match of the trial top
------------------------------------------

With the new chain order, ``--only equiv`` and ``--only rtl`` on the trial's
stitched placement pass every item but the pending rows, which are removed:
the partitions' ``scan_in`` pins are on the ``scan_in`` ports as in the RTL,
and the ``scan_out`` ports are not compared (``[[inserted]]``). In the RTL
match 32 of 19,066 compare points rest on 20,000 random cycles, as the check
notes (``u_ingress.g_offer[0].mask[24]`` and 31 more); in equivalence every
point is proved. Both run again on the final top at sign-off.

Partition route 8
-----------------

The partition was built by ``make LEVEL=ceq_port views`` on 8 threads at
commit bd10d43 (stage inputs unchanged since), in a checkout of its own.

.. list-table:: Stage figures, flow's own reports (SS setup, FF hold)
   :header-rows: 1

   * - stage
     - route 7 (sign-off 6)
     - route 8
   * - placement: WNS, cells, utilization
     - as in ``runs/ceq_port_route7.rst``
     - +4.4 ps, 37,402 cells, 52.5%
   * - scan: WNS after stitching, stitch wiring
     -
     - -4.5 ps, 11,699 um (1.53 um a flop)
   * - tree: WNS, worst hold, mean arrival SS and FF
     - +3.2, +6.0, 288.8 ps
     - -8.8, +8.0 ps, 297.0 and 187.0 ps
   * - global route: WNS before and after its repair
     -
     - -41.8 and -1.9 ps
   * - detailed route: markers by iteration
     -
     - 7,375, 842, 590, 16, 0
   * - route: markers, WNS, worst hold
     - 0, +21.2, -0.9 ps
     - 0, -28.5, +0.3 ps
   * - wire
     -
     - 281 mm

The route stage took 95 minutes (12:35 to 14:10). Its one setup miss is the
output ``rd_req_valid`` (-28.5 ps, TNS the same): a BUFx3 placement buffer
drives 35.6 fF of wire to the output buffer at 200 ps of slew, where route 7
read +21.2 ps on the whole partition. The new gate mapping of synthesis is
the only change of input, so the miss is of this build, and the repair stage
resizes such drivers.

Repair stage of route 8
-----------------------

The repair stage changed 9 cells (one clock driver and two data drivers
resized) and rerouted 14 nets, and its detailed route then stopped with
DRT-1231 (a pin without an access point) on flops that the repair had not
touched:

.. list-table::
   :header-rows: 1

   * - router run
     - markers by iteration
     - stopped on
   * - 1
     - (first iteration)
     - ``u_registers/drops[400]`` D
   * - 2, after the nets of that flop lost their wires
     - (first iteration)
     - ``u_enqueue/key4[1]`` SE
   * - 3, the same for that flop (``scan_en`` among its nets)
     - 707, 596
     - ``u_registers/drops[704]`` SE
   * - 4, the same
     - 1,141, 1,009, 1,005, 595, then 594 for 60 more iterations
     - no DRT-1231; the stage failed on the 594 markers left

Of the 594 markers left, 575 are metal spacing on M1 and M2, nearly all
between the supply rails and gated clock nets: the root nets behind the
queue and drop clock gates (``clknet_0_u_queues/g_queue[N].head_clock``,
``clknet_0_u_registers/g_queue[N].drops_clock``), which carry the tree's
double-spacing rule, and the gates' outputs. Runs 2 to 4 had stripped the
wires of every net of the named flops, their gated clock nets among them,
and the router did not route those again cleanly beside the rails, where
the route stage had routed them from scratch without a marker.

The stage first stopped at once: in this OpenROAD the error of
``detailed_route`` names only its ID (``DRT-1231``), and the stage looked for
the pin in it. It now captures the router's output to find the pin (commit
35c210b of this session, which gave runs 2 to 4). Since each rerun met
another pin, and its marker counts did not fall the way the route stage's
did, the stage now takes the other cure of *signoff help closing*: after a
DRT-1231 every signal net loses its wires and the level is routed anew on
the kept global routes (commit 11f0bf9). The stage was started again at
commit 30a052e, 8 threads: its first router run stopped with DRT-1231 on the
same pin (``u_registers/drops[400]`` D) after the same 9 changes, so the
stage repeats exactly, and the reroute of every signal net began at 17:26.
The session ended before it finished. The partition's repair stage, its
finishing stage, its views and sign-off 8 are the first work of the next
session, and the top waits for them.

Preview of the top on the partition's route-stage views
-------------------------------------------------------

To see the top's new settings ahead of the partition's final views, the top
was built in a checkout of its own on views written from route 8's routed
database (``VIEW_STAGE=route``), 6 threads. It was stopped during the tree
stage's repair, after about 50 minutes, to free the cores. Figures read
from its logs:

- placement: -23.6 ps (-67.9 before repair), 45,440 cells, 60.2%;
- scan stage with the new chain order: -23.6 ps before stitching and -101.5
  ps after, with placement parasitics (the trial on placement views lost 5
  ps: -24.1 to -29.4). Read afterwards on the stage's database: the worst
  path is functional, from ``u_ingress.cut_mask[13]`` through 17 XNOR
  stages to ``u_slot_manager.allocate_count[5]``, and its launching flop's
  QN drives 15.5 fF at 199.8 ps of slew (135.7 ps to QN), the load of its
  stitch link included. The tree stage stitches the chains again by clock
  arrival and repairs after that, so the figure after stitching is not the
  one that counts, but a link that long on a critical flop is a finding
  for the chain order;
- tree, before its repair, with placement parasitics (the stage's own
  clock report, rising edges): the earliest sink is a partition pin,
  ``u_port0/clk``, at 389.5 ps, to which the partition adds its own
  latency, and the latest a top register, ``u_write_buffer.copy_bank[1]``,
  at 791.3 ps (falling edges: 415.3 and 843.3 ps). The latest register is
  far over the 595 ps limit and was not looked into before the run was
  stopped;
- the tree's setup repair had reached -28.3 ps after about 3,000 of its
  rounds when it was stopped.

These are no sign-off figures and decide nothing yet; the next top run is
on the partition's final views.

Preview of the top, read further (third session of the rebuild)
-----------------------------------------------------------------

The preview's tree stage was run again up to its setup repair, on the same
placed and stitched database, and its database and reports were read
before repair (placement parasitics, SS unless named):

- the worst setup paths (939 of 2,128 bank input pins failing, worst
  -189.9 ps) all end on the write data and address pins of the message
  buffer's banks, from ``u_write_buffer.copy_bank[N]``. The launching flop
  is clocked at 791.3 ps (late edge) behind a gated leaf of 30 registers
  that loads its BUFx8 with 39.9 fF and reaches its last register with
  120.3 ps of slew; the bank's own branch clocks it at 606.2 ps (early
  edge). The data path itself takes 1,167 ps, about 400 ps of it in
  buffers along the wires to banks 6 and 7, so it misses even on an ideal
  clock (place: -23.6 ps);
- mean arrivals (midway between early and late) of the top's registers by
  branch lie between 650.8 and 695.5 ps, the banks between 642.3 and 660.9
  ps, the partitions' pins at 415.5 ps; the on-chip-variation derating of
  the constraints (5% on cells and nets) falls on every branch after
  ``clock_leaves_delay_0`` at 334 ps, where the branches part;
- the banks' outputs meet setup with 401 to 669 ps to spare, and their
  inputs meet hold at FF with -10.2 to 39.4 ps: of the 2,128 input pins 311
  have less than 25 ps of hold slack, so clocking the banks later, which
  the output slack would allow, would send several hundred input pins to
  hold repair. The banks' clocks were left as they are;
- the unbounded setup repair of the first preview reached -50.9 ps after
  812 iterations and -28.3 ps after 3,071 (32 minutes), the last 300 with
  no gain.

Two changes of the top's tree stage follow (commit f16e57f): the top's
leaves take at most 16 registers within 30 um (30 within 50 um before,
the partition keeps those), and the setup repair is given
``-max_iterations 2500``, to leave the rest to the repair stage on
extracted parasitics. The bound did not act as read: the repair logged
3,100 iterations and its final pass, about 45 minutes, so it does not
shorten the stage.
The tree stage of the preview was run again with them, 6 threads:

.. list-table::
   :header-rows: 1

   * - figure (placement parasitics)
     - before
     - with f16e57f
   * - WNS after the tree, before stitching and repair
     - -184.4 ps
     - -152.4 ps
   * - WNS before repair (stitched again by arrival)
     - -189.9 ps
     - -196.9 ps
   * - latest register clock (late edge, SS)
     - 791.3 ps
     - 781.5 ps
   * - register clock pins over 80 ps of slew at SS
     - a leaf at 120.3 ps (not counted)
     - none
   * - end of setup repair
     - -28.3 ps, stopped after 3,071 iterations
     - -39.3 ps at iteration 2,370 (``bank_busy[1]``), -32.7 ps at 3,100,
       -24.9 ps after the final pass (23 endpoints)
   * - after hold repair (2,515 hold buffers)
     - not reached
     - SS WNS -21.6 ps, TNS -248.1 ps, FF hold +7.7 ps

The stage's own report puts the partitions' registers at 665.5 ps (pins
415.0 ps and latency 250.5 ps) and the top's at 682.7 ps, trunk 274.0 ps at
SS. These are preview figures on route-stage views; the run that counts is
the one on the partition's final views.

Partition repair stage, second run, and finishing
--------------------------------------------------

The repair stage was run again at commit 30a052e, 8 threads. Its first
router run stopped with DRT-1231 on ``u_registers/drops[400]`` D after the
same 9 changes as before, so the stage repeats exactly; every signal net then
lost its wires and the router routed the level anew on the kept global
routes in five iterations (11,379, 1,326, 859, 19 and 0 markers, about two
hours from the stage's start at 18:00 to 20:15). The stage's report
(``reports/eco.rpt``)::

    before: SS wns -28.5 ps, worst hold 22.1 ps; FF wns 140.2 ps, worst hold 0.3 ps
    after: SS wns 5.4 ps, worst hold 26.2 ps; FF wns 154.2 ps, worst hold -0.4 ps
    9 new or resized cells, 1 clock drivers and 2 data drivers resized, 14 nets rerouted
    clock drivers over 55 ps at TT after: 0
    cells in V1 conflict: 0 before, 0 after 1 rounds

("14 nets rerouted" counts the nets of the changed cells; the router then
rerouted all signal nets.) Wire length 280.9 mm, 433,739 vias. The finishing
stage first stopped since ``xvfb-run`` was missing on the replaced machine
(the README lists it; Debian's ``xvfb`` was installed) and then gave
(``reports/final.rpt``): SS WNS +4.6 ps, TNS 0, FF WNS +153.7 ps, worst hold
-0.4 ps at FF, 5,872 um2 in cells, 38,862 cells, 54.0%. The views were
written one corner per run. Layout picture: ``runs/ceq_port_route.png``
(route 8, finished).

The hold miss of -0.4 ps at FF is the repair stage's own figure after the
full reroute: the stage repairs on the routes it starts from and does not
repair again after rerouting the level.

Sign-off 8, first run (partition, before the trim stage)
--------------------------------------------------------

A whole ``signoff run`` of the finished partition (route 8), 4 jobs,
``--record``, from the main checkout with the partition's build folder
linked in: **SIGNOFF FAIL**, 26 checks pass and one fails, ``slack``::

    fail hold/func/FF: -0.000391 ns (at least 0), u_pool/slip_word[18]$_DFFE_PP_/QN
      to u_pool/g_bank[0].u_bank.u_macro/wd_in[18]; 1 of 15721 endpoints miss
    fail hold/shift/FF: the same path

Every other check passes, among them equivalence, LVS, crossings, grid,
electrical, parasitics, corners, clocks, power (37.0 mW), IR, routing,
bench, coverage, RTL match, gate-level simulation (24 of 24), DRC (on 45 of
225 windows; 17,998 markers in 15 rules that stock blocks break too, not
judged) and mutants. Figures: setup +5.2 ps, hold -0.39 ps, 31,832 timed
endpoints, 280.9 mm of wire, 5,871.8 um2 of cells (about 58 minutes).

The miss is the one that the repair stage's own report showed after its
full reroute. The trim stage (commit ee8605d and its notes in
``doc/backend.rst``) swaps ``u_pool/_1206_`` from AO22x1 LVT to RVT, which
has the same metal and cut shapes, and puts that pin at +4.93 ps; worst
hold at FF +2.51 ps on the repair stage's parasitics, setup unchanged. The
partition was finished again from the trimmed database and its views
rewritten for the second run of sign-off 8.

Preview of the top, routing
---------------------------

The preview's route stage on the new tree (6 threads, beside other runs):
the global route needed 14 extra rounds (about 30 minutes, 1,140 mm), and
timing on the global routes read -246.1 ps of setup and -134.1 ps of hold
(the tree stage had -21.6 ps and +7.7 ps with placement parasitics). The
first pass of the detailed router had reached 80% of the die with 13,976
markers after about 70 minutes when the preview was stopped, to give the
cores to the top's own run on the partition's final views. As in runs 19 to
23 (``runs/ceq_route.rst``), the gap between the tree stage's estimate and
the global routes is the top's main timing problem; the top skips repair on
the global routes (it stalled or overflowed there in runs 19 and 20) and
leaves it to its repair stage, which has not run yet.

The top on the partition's final views
--------------------------------------

The top's own build (a checkout of its own with the partition's build folder
linked in, commit 7bf3fbc) started at 20:40 on the partition's views of
20:34, 6 threads: placement -12.4 ps (-52.9 ps before repair), 45,357 cells,
60.2%, worst hold +38.4 ps. Its tree stage was stopped at 21:45 by mistake,
together with the preview, whose command line it shared; it had not
finished its setup repair. The trim stage changed one cell inside the
partition and the rewritten views are byte for byte those of 20:34, so the
top's placement stands. The tree stage was started again at 22:23, 10
threads, and the route stage follows it in the same run.

Sign-off 8 (partition, after the trim stage)
--------------------------------------------

The second whole ``signoff run`` of the partition, on the database finished
from the trim stage (4 jobs, ``--record``, 57 minutes, beside a CI run):
**SIGNOFF PASS ceq_port: 27 passed**; not applicable: frozen, antenna,
rebuilt, levels, goals, faults, record (``runs/ceq_port_signoff8.txt``,
figures in ``runs/signoff.csv``). Setup +5.2 ps at SS, hold +2.5 ps at FF
(31,832 timed endpoints), power 37.0 mW at TT, static IR drop 0.37% on VDD
(2.58 mV) and 2.55 mV on VSS, 280.9 mm of wire, 5,871.8 um2 of cells.
Gate-level simulation passes 24 of 24 runs, DRC passes on 45 of 225
windows with only the markers of rules that stock blocks break, and the
mutants check passes (survivors 14 and 19 as in the specification). This
is the partition's sign-off for the RTL of bd10d43, and the views that the
top reads come from this database.

The top's tree stage on the final views finished at 23:15 (52 minutes, 10
threads). Its report (``reports/cts.rpt``, placement parasitics)::

    SS wns -16.4 ps, tns -153.8 ps, worst hold 24.3 ps, mean clock arrival 678.8 ps
    FF wns 290.0 ps, tns 0.0 ps, worst hold 7.2 ps, mean clock arrival 450.3 ps
    SS partition pins 411.4 to 413.8 ps (trunk 271.9, H-tree 139.5 to 141.9)
    SS partition registers 663.7 ps (pins 412.5 and latency 251.2), top registers 678.8 ps
    FF partition registers 466.5 ps (pins 304.1 and latency 162.5), top registers 450.3 ps
    delay buffers 1 shared, 316 in front of branches; hold buffers 2698

Before repair the stage read -117.1 ps of setup and -85.9 ps of hold; the
chains were stitched again by arrival (12,081 um of stitch wire against
11,385 um); the setup repair ended at -19.6 ps (18 endpoints) before hold
repair. Insertion delay stays over the 595 ps limit (trunk 271.9 ps against
its 200 ps share). The route stage started at once in the same run, 10
threads: its global route needed 16 extra rounds (about 30 minutes, 1,147.5
mm), and timing on the global routes reads -187.5 ps of setup and -121.3 ps
of hold (the preview: -246.1 and -134.1 ps). The detailed route had started
and was still running at this landing.

The top's global route, probes of the router's options (session of 2026-12-22)
------------------------------------------------------------------------------

The route stage of the top on sign-off 8's views had been started before the
last landing; the session ended in its first detailed-routing pass, and no
routed database was left. Before routing it again, three probes ran the
route stage's global route from the same tree database (``cts.odb`` of
23:15), each with 2 threads, and read timing on the global routes as the
stage does (a probe script outside the repository: the stage's commands,
then the worst paths with their clock paths):

.. list-table::
   :header-rows: 1

   * - probe
     - ``global_route`` options
     - time
     - wire
     - SS WNS / TNS
     - FF hold
   * - A
     - the stage's own (none)
     - 24 min
     - 1,147.5 mm
     - -187.5 ps / -60.5 ns
     - -121.3 ps
   * - B
     - ``-critical_nets_percentage 10``
     - 24 min
     - 1,147.5 mm
     - -187.5 ps / -60.5 ns
     - -121.3 ps
   * - C
     - ``-critical_nets_percentage 10 -resistance_aware``
     - 44 min
     - 1,083.6 mm
     - -58.4 ps / -4.9 ns
     - -11.6 ps

All three needed 16 extra rounds and ended with no overflow in the final
congestion table (C's congestion report still lists two gcells with one
track over, from a round before the last). A reproduces the figures of the
stage's own run; B changed nothing at all, so the critical nets alone do not
change the routes. In A the worst setup paths are
``u_write_buffer.copy_bank[6]`` to the write data of banks 6 and 7 (-187.5
ps), and the worst hold paths are ``in_data`` to ``u_ingress.header_key``
(-121.3 ps), a capture clock that arrives late on its global routes. In C
the mean register clock arrival at SS falls from 668.6 to 634.2 ps (FF:
438.6 to 407.5 ps), M5 carries 4.8% of its tracks against 7.3%, M6 and M7
more; the bank write paths are off the top of the list, whose worst are
now deep logic in the slot manager (``u_slot_manager.head_slot[20]`` to
``g_bank[7].u_queue.entry_amount[23]``, about 30 cells and 1,135 ps of data
path) and the read crossbar's ``source`` registers, and the worst hold is
-11.6 ps on ``u_ingress.g_record[1].mask[44]`` to ``g_offer[0].mask[7]``.

The route stage of the top now gives its global router C's options
(``ceq_GLOBAL_ROUTE_ARGS`` in ``mk/backend.mk``; the partition's options
stay empty, so its commands are unchanged), and the stage was started again
with them, 12 threads. The stopped run had reached half of its first
detailed-routing pass with 11,777 markers in 20 minutes.

The top's route stage with resistance-aware routes (session of 2026-12-22)
--------------------------------------------------------------------------

The route stage (commit 90ea6d0, 12 threads, from the tree database of
23:15) reproduced probe C exactly: 1,083,638 um of global routes, -58.4 ps
of setup and -11.6 ps of hold at FF on them. Its detailed route did not
converge within this session. Markers after each pass of the router (the
stage's per-pass reports, ``reports/route_drc.rpt-N.rpt``):

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - time
   * - 0
     - 24,525
     - 44 min
   * - 1
     - 5,182
     - 56 min
   * - 2
     - 4,267
     - 37 min
   * - 3
     - 1,013
     - 31 min
   * - 4
     - 821
     - 13 min
   * - 5
     - 787
     - 11 min
   * - 6
     - 766
     - 11 min

After the first passes the markers lay in the middle of the die, in the
dense logic between the centre bank pairs (x 280 to 360 um, up to 55% of
each 20 um bin in cells) and in the channel under the partitions' south
edges. After pass 6, 586 of the 766 lie on M6 (367 shorts, 183 end-of-line
keep-outs) and 80 on V5, and all but 28 stand over the four centre banks
(311 over bank 4, 161 over bank 3, 138 over bank 2, 128 over bank 5). The
shorts seen are between the nets of one bank's outputs (for instance
``u_message_buffer.g_bank[2].u_bank.read_data`` bits crossing bank 3 on
their way to the logic in the centre): M6 is the only east-west layer over
a bank, and each pair stands back to back, so one bank of each centre pair
sends its 256 read bits and takes its 256 write bits across the other. The
resistance-aware global route put more of the wire on M6 (661,523 tracks of
demand against 610,432 with the stock router).

The global routes were then read over the banks (the guides of probes A
and C, distinct nets on M6 in each 0.57 um gcell row at the middle of each
bank, from y 50 to 134 um):

.. list-table::
   :header-rows: 1

   * - bank
     - stock router (A): nets, mean and most in a row
     - resistance-aware (C): nets, mean and most in a row
   * - 1 (west pair)
     - 445, 3.0, 6
     - 464, 3.2, 6
   * - 2
     - 830, 5.5, 8
     - 988, 6.6, 9 (45 rows at 9)
   * - 3
     - 832, 5.6, 8
     - 999, 6.7, 9 (47 rows at 9)
   * - 4
     - 794, 5.3, 8
     - 893, 6.0, 9 (40 rows at 9)
   * - 5
     - 783, 5.2, 8
     - 885, 6.0, 9 (43 rows at 9)
   * - 6 (east pair)
     - 443, 3.0, 6
     - 453, 3.1, 6

No row reaches 9 in A, while in C about a third of the rows over each centre
bank carry 9 nets on M6, every track of the row (0.57 um at M6's pitch of
64 nm is 8.9 tracks; M6 is kept whole at the top, ``ceq_LAYER_ADJUSTMENTS``). So the
resistance-aware routes fill M6 over the centre banks, where the detailed
router's markers stay; the outer pairs are not crowded in either. A probe D
holds back a quarter of M6 over the centre banks only
(``set_global_routing_region_adjustment`` over x 216 to 424 um, y 50 to 134.5
um) with C's options; it was started before the landing and had not ended
its global route when the landing stopped it (21 extra rounds after 48
minutes, against 16 rounds without the region adjustment), so it decided
nothing.

The session's landing stopped the run in its seventh pass, so the top still
has no routed database of this rebuild (pass 7 ended at 760 markers). Next: judge probe D (or a region
adjustment like it) at the global route, for timing and for M6 over the
centre banks, then on the first passes of the detailed router before routing
the top in full again.

Where the top's detailed route stuck, and a fix at the global route (second session of 2026-12-22)
----------------------------------------------------------------------------------------------------

The marker report of the stopped run after pass 7 (756 markers,
``reports/route_drc.rpt-8.rpt`` of that run) was read by position. On M6 the
markers cluster at the pin edges of the centre banks (x 215 to 225, 270 to
285, 355 to 365 and 405 to 425 um) and, in height, at y 115 to 130 um
(y 120 to 125 alone: 351), with few below y 100. A bank has its 256
``rd_out`` pins along one edge from y 97.25 to 133.99 um (the floorplan
turns each bank so that its read data lie in its upper half, next to the
strip and the partitions), and its ``wd_in`` pins from y 57.6 to 94.3 um.

The global routes of probe C (the routes of that run) were counted again by
band of height: distinct nets with an M6 guide at a cut through the bank,
per 0.57 um row, in 7 um bands from y 50 um (probe script outside the
repository):

.. list-table::
   :header-rows: 1

   * - cut
     - y 50 to 92 um (bands of 7 um)
     - y 92 to 134 um
   * - bank 1 (x 124.7)
     - 0.2, 3.8, 4.0, 3.8, 4.2, 3.1
     - 3.3, 3.6, 4.0, 3.7, 2.4, 1.7
   * - bank 2 (x 232.7)
     - 1.8, 4.6, 4.9, 5.5, 7.0, 6.4
     - 8.3, 8.4, 8.1, 8.5, 7.7, 9.0
   * - bank 3 (x 266.0)
     - 2.0, 4.7, 5.4, 5.7, 7.6, 6.2
     - 8.5, 8.5, 8.1, 8.3, 7.6, 9.0
   * - bank 3, by its pins (x 281.0)
     - 2.5, 4.8, 5.5, 5.9, 8.1, 6.4
     - 8.7, 8.7, 8.5, 9.1, 7.8, 10.6
   * - bank 4, by its pins (x 359.0)
     - 2.4, 3.4, 2.8, 4.2, 4.6, 7.0
     - 8.7, 8.9, 9.0, 9.1, 10.4, 11.2
   * - bank 4 (x 374.0)
     - 2.2, 3.4, 2.5, 4.1, 4.5, 6.5
     - 8.5, 8.1, 8.2, 8.2, 7.6, 8.6
   * - bank 5 (x 407.2)
     - 2.0, 3.3, 2.4, 4.1, 4.4, 6.4
     - 8.3, 8.5, 8.2, 8.3, 7.7, 8.7
   * - bank 6 (x 515.3)
     - 1.7, 2.4, 3.9, 3.8, 4.2, 3.9
     - 2.8, 3.4, 4.1, 3.8, 2.0, 0.9

A row of gcells holds 8.9 M6 tracks, less the memory grid's M6 straps (a
pair every 16.2 um). Over the upper half of the centre banks the global
router used M6 to its capacity, and the lower half kept room: the read data
of the outer bank of each centre pair cross its partner at the height of
their pins, and meet there the partner's own read-data pins at its edge.

A share of M6 held back over the banks with
``set_global_routing_region_adjustment`` was tried first. The router's own
resource report (read at the start of ``global_route`` from the tree
database, the run then stopped) did not follow the request:

.. list-table::
   :header-rows: 1

   * - regions on M6 (um)
     - share
     - M6 capacity in the report (2,768,784 without)
   * - bank 2, {216 50 249 134}
     - 10% / 50%
     - 2,759,685 / 2,728,690 (lower, as asked)
   * - banks 2 and 3, {216 50 249 134} and {249.4 50 282.6 134}
     - 10%
     - 2,750,586 (lower)
   * - bank 2 on its outline, {216.108 50.04 249.358 134.04}; bank 0 likewise
     - 10%
     - 2,825,224 (higher)
   * - all eight banks on their outlines
     - 10% / 50%
     - 2,826,778 (higher) / 2,579,066
   * - all eight, 0.3 um inside the outlines
     - 10%
     - 2,945,372 (higher)
   * - all eight, snapped inward to whole microns / to 0.54 um
     - 10%
     - 2,957,551 / 3,072,112 (higher)
   * - x 216 to 424, y 50 to 134.5 (probe D)
     - 25%
     - 2,619,733 (lower)

The cause was not found; the first stage run with region adjustments (10%
on each bank's outline) was stopped once its report showed more M6 than
without. The stage now puts obstructions on one M6 track in three over the
band of each bank's ``rd_out`` pins (191 of 574 tracks a bank) before the
global route and removes them after it (``flow/grt.tcl``,
``ceq_GRT_PIN_BAND_BLOCKAGES``). The report then reads 2,678,097 (90,687
less, as counted), and the detailed router keeps every track.

Global route stage with the held-back band (second session of 2026-12-22)
-------------------------------------------------------------------------

The global route stage (``make LEVEL=ceq grt``, commit 7b3e6d5) ran from the
tree database of 2026-12-21 23:15 in three checkouts side by side, the
committed setting (one track in three) and two others given on the command
line (one in four, one in two). Timing as the stage reports it on the global
routes:

.. list-table::
   :header-rows: 1

   * - tracks held back over ``rd_out``
     - M6 capacity in the report
     - extra rounds, time
     - wire
     - SS WNS
     - FF hold
   * - none (probe C, the last route stage)
     - 2,768,784
     - 16, 44 min
     - 1,083.6 mm
     - -58.4 ps
     - -11.6 ps
   * - one in three (committed)
     - 2,678,097
     - 18, about 47 min
     - 1,124.9 mm
     - -57.7 ps
     - -12.1 ps
   * - one in four
     - 2,701,016
     - 20, about 49 min
     - 1,108.4 mm
     - -56.9 ps
     - -6.6 ps
   * - one in two
     - 2,633,159
     - stopped after 28 rounds, not ended
     -
     -
     -

Both ended with no overflow. Nets a 0.57 um row on M6 (as in the table of
probe C above), first the committed run, then one in four:

.. list-table::
   :header-rows: 1

   * - cut
     - one in three: y 50 to 92 um
     - y 92 to 134 um
     - one in four: y 50 to 92 um
     - y 92 to 134 um
   * - bank 2 (x 232.7)
     - 3.4, 4.6, 6.8, 6.4, 8.0, 7.1
     - 7.7, 5.3, 5.5, 5.4, 4.9, 6.6
     - 2.6, 4.8, 6.4, 6.5, 7.7, 7.0
     - 8.0, 6.4, 6.2, 6.3, 5.7, 7.2
   * - bank 3 (x 266.0)
     - 3.1, 4.8, 7.3, 6.7, 8.5, 7.7
     - 7.4, 5.5, 5.3, 5.6, 5.2, 5.7
     - 2.8, 4.8, 6.5, 6.4, 8.7, 7.1
     - 8.0, 6.0, 5.8, 6.1, 5.4, 6.3
   * - bank 3, by its pins (x 281.0)
     - 4.0, 5.0, 8.3, 8.3, 10.7, 8.5
     - 8.7, 5.9, 5.5, 5.5, 5.0, 8.2
     - 3.1, 5.0, 7.2, 6.8, 10.3, 7.9
     - 8.3, 6.4, 6.1, 6.4, 5.8, 8.0
   * - bank 4, by its pins (x 359.0)
     - 2.9, 3.7, 4.3, 8.4, 9.8, 8.5
     - 8.9, 5.5, 6.3, 6.9, 6.8, 9.4
     - 2.0, 4.1, 2.6, 5.9, 9.4, 9.9
     - 9.2, 6.8, 6.3, 6.7, 7.0, 9.5
   * - bank 4 (x 374.0)
     - 2.6, 3.8, 3.9, 6.4, 8.6, 7.3
     - 7.5, 5.4, 5.0, 5.5, 4.6, 5.8
     - 2.1, 3.6, 2.5, 5.3, 8.8, 7.6
     - 7.8, 6.4, 6.1, 6.2, 5.5, 6.5
   * - bank 5 (x 407.2)
     - 2.5, 3.5, 3.7, 6.2, 8.1, 7.2
     - 7.7, 5.1, 5.5, 5.2, 5.0, 6.1
     - 2.0, 3.4, 2.1, 5.0, 8.5, 7.0
     - 8.1, 6.3, 6.0, 6.2, 5.6, 6.5

The band of the read-data pins (y 99 to 127 um) falls from about 8.4 nets a
row to 5 to 6 with one track in three held back, and the nets move to the
bands just below it (y 64 to 99 um), where the row by bank 3's pins reaches
10.7 and the one by bank 4's pins 9.8. The hot rows are fewer and lower
than before (y 78 to 99 um against 92 to 134 um), but not gone; the
one-in-four run is much the same. Timing on the routes did not change. The
committed run (one in three) went on to the detailed route.

The detailed route on those routes (the iteration bound's commit; 14
threads) had, after each pass (the router's log): 24,475 (41 min), 5,100
(61 min), 4,169 (43 min), 875 (26 min) and 657 (9 min) markers, against
24,525, 5,182, 4,267, 1,013 and 821 after the same passes without the
held-back band. It was in pass 5 when the session ended, so the fix lowers
the plateau by about a fifth but is not shown to converge, and the top
still has no routed database. Where the 657 markers lie was not read.
