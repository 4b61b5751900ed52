Partition route 10: port register clock balance (balance stage)
===============================================================

Route 10 (``runs/ceq_port_route10.rst``) passed slack, electrical, routing
and placement in sign-off 12 and failed clocks: port skew 97.3 ps at SS,
74.5 ps at TT and 61.8 ps at FF against 60 ps, and clock slew 60.9 ps at TT
on 3 register clock pins against 60 ps. This record finds the cause and
the repair of both, in a new stage (``flow/balance.tcl``) between the repair
stage and the threshold swaps.

Cause
-----

Clock arrivals were read on route 10's finished database with its extracted
parasitics at SS, in the functional mode, with the constraints read as the
repair stage reads them. The measure below is the mean of each register's
earliest and latest propagated rising arrival; it gives the same mean
(250.6 ps) and the same worst register (``u_egress/eg_data[0]`` at
+97.3 ps) as sign-off 12.

- The late port registers are the 128 ``eg_data`` registers, the whole
  group below the egress's beat gate ``u_egress/u_beat_gate``: 52.2 to
  97.3 ps after the mean.
- They were as late on the routed database before the repair stage (326.9
  to 377.5 ps latest arrival, against 326.8 to 374.9 ps finished), so
  neither the repair stage's two moved clock drivers nor its marker round
  made them late.
- Placement put 90 of them along the north edge by their pins (y 120 to
  146 um), 33 among the egress rows in the south (y 10 to 50 um) and 5 in
  between. No gap between them is wider than the tree stage's 50 um split
  (``CTS_CLUSTER_DIAMETER``), so the gate got one tree of four buffer levels
  (``clkbuf_0`` to ``clkbuf_4_*``) across 130 um.
- The tree stage balanced the gate's branch on placement parasitics
  (``clock_gates_3_buf6129``, 284.4 ps against 285.3 ps for the ungated
  registers). On the routed wires the gate's tree takes about 170 ps from
  the gate's clock pin to its registers, against about 105 ps on placement
  parasitics: the first ``eg_data[0]`` arrival read 203 ps at the tree stage
  and 321 ps routed, on the same path.
- Within the group, the two leaves in the south-west
  (``clkbuf_4_2__f`` and ``clkbuf_4_3__f``, 18 registers) are another 24 ps
  late: their parent ``clkbuf_3_1_0`` stands by the gate at (92.7, 88.3) um
  and drives them 75 um away.
- The clock slew miss is one leaf of ``u_egress/g_row[2].row_clock``
  (``clkbuf_leaf_6``, BUFx12): 60.8 to 60.9 ps at TT on three of its
  registers. The repair stage's own search stops at 55 ps and found that
  leaf's driver among the three drivers it had already moved, which it does
  not resize.

Trials on the finished database
-------------------------------

The gate's clock pin was moved, in the timer only, to each net further up
its branch. The fed net's parasitics are then missing, so these are
estimates.

.. list-table:: Beat gate fed from each net of its branch (SS, estimates)
   :header-rows: 1

   * - net feeding ``u_beat_gate``
     - ``eg_data`` from the mean
     - setup at SS
     - hold at FF
   * - ``clock_gates_36124`` (as routed)
     - +52.2 to +97.3 ps
     - +3.5 ps
     - +4.1 ps
   * - ``clock_delay6130`` (before one buffer)
     - +7.6 to +52.7 ps
     - +5.8 ps
     - +0.1 ps
   * - ``clock_registers6128`` (before two)
     - -25.4 to +19.7 ps
     - -5.4 ps (``eg_data[95]``)
     - -18.4 ps (a scan link from an ``eg_data`` register)
   * - ``clock_root6121`` (before three)
     - -54.2 to -9.1 ps
     - -36.2 ps
     - -36.3 ps

Resizing ``clkbuf_3_1_0`` to BUFx24 gained 2 ps on the south-west leaves
and was not taken. The net before two buffers centres the group; the
setup and hold misses it brings are a few paths, which the stage repairs.

The stage
---------

``flow/balance.tcl`` (``doc/backend.rst``, *Port register clock balance*)
finds the port registers by their paths to and from the ports (653, the
count that sign-off reports), moves a gate whose port registers come more
than 40 ps after the mean to the net of its branch that centres them best,
gives a register clock pin over 55 ps at TT a larger driver, repairs setup
and hold, legalizes the changed cells and routes the changed nets again.

Its run on route 10's repaired database (6 threads):

::

    before: SS wns 3.5 ps, worst hold 21.6 ps; FF wns 152.7 ps, worst hold 4.1 ps
    balance: 653 port registers of 7634 registers
    balance: u_egress/u_beat_gate.u_icg on clock_delay6130, port registers +7.6 to +52.7 ps
    balance: u_egress/u_beat_gate.u_icg on clock_registers6128, port registers -25.4 to +19.7 ps
    balance: u_egress/u_beat_gate.u_icg on clock_root6121, port registers -54.2 to -9.1 ps
    balance: u_egress/u_beat_gate.u_icg, 128 port registers +52.2 to +97.3 ps from the mean, fed from clock_registers6128: -25.4 to +19.7 ps
    balance: clock pin u_egress/g_row[2].data[179]$_DFF_P_/CLK at 60.8 ps at TT, driver clkbuf_leaf_6_u_egress\/g_row\[2\].row_clock from BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 7 hold buffers.
    balance: 1 gates fed anew, 1 clock drivers resized, 10 new or resized cells, 0 nets rerouted

The count of rerouted nets reads 0 because the setup repair, with the
incremental global routes open, had already taken the wires of the nets it
changed (a copy of the stage with probes showed the two fed nets and the
resized leaf's net bare after ``repair_timing -setup``). The committed stage
counts the nets left to route instead; on the same database, up to the
global route, it reads 22. The run above was made with the stage of commit
f4099be but for that count, and its stamp was written again for the
committed script, whose only change is the message and its count.

Its input is route 10's repaired database: the repair stage of commit
deb4e0f and one marker round run by hand on its saved database
(``runs/ceq_port_route10.rst``), a round that the repair stage of commit
150ae0b runs itself. The repair stage's stamp was written again for that
script, so that ``make`` takes the database as it is.

The detailed router took four passes over the whole level (514, 296, 285
and 0 markers) in 66.5 minutes on 6 threads, peak 20.8 GB; no marker round
was needed.

.. list-table:: Route 10 before and after the balance stage (flow's figures, extracted parasitics)
   :header-rows: 1

   * - figure
     - repaired (``eco.odb``)
     - balanced, trimmed and finished
   * - setup at SS, hold at FF
     - +3.5 ps, +4.1 ps
     - +2.3 ps, +4.1 ps
   * - port registers from the mean at SS
     - up to +97.3 ps (``eg_data[0]``)
     - -30.6 to +30.7 ps
   * - mean clock arrival at SS
     - 250.6 ps
     - 250.1 ps
   * - cells, utilization
     - 39,138, 54.2%
     - 39,145, 54.2%

The trim stage made no swap (worst hold at FF +4.09 ps). The picture of the
finished partition is ``runs/ceq_port_balance.png``.

Sign-off 13
-----------

Sign-off 13a was the whole ``make signoff-port`` on this layout (commit
f4099be's checkout, 6 jobs, 53 minutes). Its figures:

.. list-table::
   :header-rows: 1

   * - item
     - sign-off 12 (route 10, partial)
     - sign-off 13a (balanced)
   * - port skew at SS, TT, FF (limit 60 ps)
     - 97.3, 74.5, 61.8 ps
     - 30.7, 25.6, 22.6 ps (worst ``u_registers/request_data[5]``)
   * - clock slew at TT (limit 60 ps)
     - 60.9 ps on 3 pins
     - 54.3 ps (``u_egress/eg_data[75]``)
   * - mean clock arrival at SS
     - 250.6 ps
     - 250.1 ps
   * - setup at SS, hold at FF
     - +3.5 ps, +4.1 ps
     - +2.3 ps, +4.1 ps
   * - power at TT on the workload run, IR drop
     - not run
     - 37.73 mW, 0.47% (VSS)

Every layout check passed (placement, grid, lvs, parasitics, electrical,
slack, corners, routing, drc in its sampled windows, power, ir, macros,
clocks' items), and so did design, structure, crossings, equiv, rtl, sdc,
constrained and exceptions. The verdict was SIGNOFF FAIL for reasons of the
pending list, not of the layout:

- bench: open, run ``test=single_queue`` in its ``fresh_port`` phase (the
  pending row of the RTL miss).
- coverage, mutants: errors, since both need every bench run to pass; the
  partition had no pending rows for them.
- gatesim: ``synth`` and ``final`` runs of ``test=single_queue`` fail in
  the same phase on the netlists, as on the RTL; no pending rows.
- clocks: every item passed, so its pending row ``ceq_port:clocks`` was
  stale.
- lock: not compared, since the run's checkout stood outside the folder
  where sign-off finds the locked limits.

The pending list now has rows for the partition's coverage, mutants and
the two gatesim runs, all of the same fresh_port miss, and no longer the
clocks row. Sign-off 13b repeats the whole run with that list.

Sign-off 13b, the same whole run (7 jobs, 50 minutes) from the checkout of
commit f4099be with that pending list, in a folder where sign-off finds the
locked limits (lock passed), ends in::

    SIGNOFF OPEN ceq_port (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

Every check passes but those four, and all four are open on the one
fresh_port miss of the RTL (``signoff/pending``). Its figures are those of
sign-off 13a and are in ``runs/signoff.csv``; an excerpt of its output is
``runs/ceq_port_signoff13.txt``.
