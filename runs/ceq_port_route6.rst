Partition route 6: egress output clock, route-stage references, V1 spacing
==========================================================================

Route 6 rebuilds the partition of route 5 (``runs/ceq_port_route.rst``)
from its scan database, with changes to the clock tree, routing and repair
stages only. Every stage ran with 6 threads.

Egress output registers
-----------------------

The 128 ``eg_data`` registers share one clock gate (``u_beat_gate``), but
placement put 103 of them along the north edge by their pins, 23 among the
egress rows in the south and 2 in between, with a gap of 65 um between the
two groups. The tree builder gave this net a four-level tree rooted at the
gate, and one leaf (``clkbuf_4_8__f_u_egress/beat_clock``) drove six
registers from 10 um to 146 um. The gate also sat in the group of the 24
queue head gates, whose small trees had moved the group behind a delay
buffer. At the tree stage::

    network latency u_egress/eg_data[105]$_DFF_P_/CLK   406.3 (SS, max)
    port skew SS: 78 over 60, worst +92.4 at u_egress/eg_data[105]
    clock slew TT: worst 107.1 u_egress/eg_data[105]$_DFF_P_/CLK, over 60: 5

The clock tree stage now splits the registers of a gate into places wherever
they lie more than one leaf diameter (``CTS_CLUSTER_DIAMETER``, 50 um) apart.
Each place gets a buffer of its own, and within a place every group more than
half a diameter from the rest gets a leaf, cut into runs of
``CTS_CLUSTER_SIZE`` registers along its longer side. Such a gate keeps a gate
buffer of its own, so that the balancing moves its branch alone. Only the
beat gate is split on this placement. Two trials came first. A split at 30
um also split the egress rows and the enqueue word gates, and left those
branches 34 to 83 ps late, because the tree builder adds a root buffer and
two levels below every place buffer. Place buffers without leaves left two
isolated registers in the south with 88 and 75 ps of slew.

.. list-table:: Tree stage, placement parasitics (flow's own measurement)
   :header-rows: 1

   * - figure
     - route 5 tree
     - route 6 tree
   * - WNS SS, worst hold FF after repair
     - -1.5 ps, +7.7 ps
     - +6.4 ps, +7.8 ps
   * - mean clock arrival SS, TT, FF
     - 284.3, 215.2, 177.4 ps
     - 286.8, 216.9, 178.7 ps
   * - ``eg_data`` registers from the mean, SS
     - +56 to +92 ps
     - -15 to +7 ps
   * - port registers more than 60 ps from the mean, SS, TT, FF
     - 78, 2, 2 (worst +92.4)
     - 0, 0, 0 (worst +47.4, ``u_registers/queue[0]``)
   * - register clock pins over 60 ps at TT (worst)
     - 5 (107.1 ps)
     - 0 (54 ps; clock gate pins 57 ps)
   * - hold buffers of the tree stage
     - 3,416
     - 3,245

The latency is unchanged at the tree stage (287 ps at SS against the 180 ps
of the plan). No change that would lower it was tried in this run.

Reference register at the route stage
-------------------------------------

The route stage read the constraints before any parasitics, so the port
budgets took their reference register from arrivals without wires, while
the repair stage and sign-off take it from routed arrivals (commit 8e38c31).
On the global routes of the route 6 tree, before repair::

    constraints, then parasitics: FF hold -17.7 ps, 112 endpoints under 0
    parasitics, then constraints: FF hold -17.2 ps, 38 endpoints under 0

Of the 75 endpoints that only the first order sees, 68 capture input ports,
29 of them ``upd_key`` and 23 ``cfg_wdata``. Route 5 repaired them with its
10 ps margin, and its sign-off path from ``upd_valid`` into
``u_intake/hold_mask[7]`` carried five hold buffers added after the tree
stage (220 ps at SS), with 86 ps of hold slack left at FF. The route stage now estimates the global routes, reads
the constraints again and estimates once more.

Repair after routing
--------------------

Sign-off's hold miss of route 5 (-15.7 ps at FF, ``u_registers/drops[673]``
to ``drops[289]``) came from the repair stage itself. It resized the gate
buffer ``u_registers/clock_gates_26246`` (BUFx16f to BUFx24) because its 24
clock gates saw more than 55 ps of slew at TT, and the rerouted net then
delayed the gated registers::

    route 5 routed:   u_registers/g_queue[9].u_drops_gate.u_icg/GCLK  24.7  141.9 (FF)
    route 5 repaired: u_registers/g_queue[9].u_drops_gate.u_icg/GCLK  48.5  166.1 (FF)

Sign-off holds only register clock pins to 60 ps, so the repair stage now
resizes only the drivers of register pins.

The V1.S.2 marker of route 5 lies between a router V1 on the CLK pin of the
clock gate ``u_registers/g_queue[10].u_drops_gate.u_icg`` and one of the
gate's own V1 cuts, 18 nm apart corner to corner against 23 nm. Every ICG
and a few XOR cells have V1 cuts in their pins or obstructions, and the
router only holds the technology file's 18 nm. The repair stage now looks for
routed V1 cuts within 23 nm, corner to corner, of a cell's own cuts (the
finished route 5 has exactly this one on the whole die), mirrors each such
cell in its row so that the router reaches it from other tracks, and counts
them again after its detailed route.

Results
-------

The route stage took 73 minutes. Global routing left no overflow (363 mm of
wire), and repair on the global routes took SS from -83.6 to -14.8 ps and FF
hold from -17.2 to +1.0 ps with 467 hold buffers. The detailed router left
11,924, 1,339, 888, 8 and 0 markers in 16, 23, 16, 8 and 1 minutes. The
repair stage took 60 minutes. It resized register leaf drivers three times,
added 84 hold buffers and mirrored two clock gates, and its detailed route
left 708, 400, 399, 5 and 0 markers. Finishing took 3 minutes and the whole
``signoff run`` 24 minutes.

.. list-table:: Routed and repaired partition
   :header-rows: 1

   * - figure
     - route 5 (sign-off 3)
     - route 6 (sign-off)
   * - WNS at SS
     - -30.6 ps (13 endpoints, ``upd_valid``)
     - +19.2 ps (``u_pool/slip_entry[1]`` to a pool bank)
   * - worst hold at FF, TT
     - -15.7 ps (36 endpoints), -6.7 ps
     - +3.9 ps, +12.3 ps
   * - register clock slew at TT
     - 90.3 ps, 4 pins over 60
     - 52.1 ps, none over
   * - port registers from the mean, SS
     - 89.8 ps, 46 of 653 over 60
     - 42.9 ps (``u_registers/request_data[12]``), none over
   * - port registers from the mean, TT and FF
     - 72.8 and 64.4 ps
     - 37.5 and 37.6 ps (``eg_data`` early)
   * - mean clock arrival SS, FF
     - 254.0, 157.9 ps
     - 259.0, 160.0 ps
   * - hold buffers (tree, route, repair stages)
     - 3,416, 488, 13
     - 3,245, 467, 84
   * - DRC (45 of 225 windows)
     - 1 (V1.S.2)
     - 0
   * - cells, utilization
     - 39,956, 54.8%
     - 39,114, 54.5%

Lines from the run::

    PASS  equiv        6 of 6 items passed, 384 s
    FAIL  slack        36 of 37 items passed, 602 s
            fail pending/*: nothing fails under the pending row ceq_port:slack: remove the row
    FAIL  clocks       10 of 11 items passed, 1066 s
            fail pending/*: nothing fails under the pending row ceq_port:clocks: remove the row
    FAIL  drc          3 of 4 items passed, 1268 s
            fail pending/*: nothing fails under the pending row ceq_port:drc: remove the row
    FAIL  record       25 of 26 items passed, 0 s
            fail setup_slack_ns: 0.019212, recorded as -0.030627 (within 0.024)
    SIGNOFF FAIL ceq_port (not signed off): 23 passed; failed: drc, slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Every check that judges the layout passes. The four failures are
bookkeeping: the three rows of ``signoff/pending`` have nothing left under
them, and ``runs/signoff.csv`` still holds the figures of sign-off 3. The lock
check had nothing to compare from the working copy where the run was made.

Sign-off 4
----------

With the pending rows removed, ``make signoff-port`` (6 threads, ``--record``)
ran on the same database from a checkout of commit 40fc5f0, in which the
partition's flow files are those of route 6. Finishing was up to date and
only the views were written again. The run took 31 minutes::

    PASS  slack        36 of 36 items passed, 290 s
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 45 of the die's 225 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ceq_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off 4 figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS and TT and FF (functional)
     - +19.2, +150.0, +218.8 ps
   * - hold slack, FF and TT and SS
     - +3.9, +12.3, +22.5 ps
   * - clock latency at SS, skew, port skew
     - 259.0 ps, 85.4 ps, 42.9 ps
   * - clock slew at TT
     - 52.1 ps
   * - power at TT (workload), SRAM share
     - 37.1 mW, 28.4 mW
   * - static IR drop
     - 0.50% (3.5 mV)
   * - cells placed, utilization
     - 39,114, 54.5%
   * - lines and branches covered, mutants caught
     - 100.0%, 99.2%, 27 of 30 and 19 of 20

The partition is signed off at that commit. The later commit a2a98f8
changes its constraints (the read request leaves within 0.30 of the cycle,
the egress inputs are held 70 ps early), and those take effect at its next
build, which has not run.

Not settled
-----------

- The repair stage's own check still finds one V1 conflict on the die after
  its detailed route, at (77.364, 97.38) on the CLK pin of
  ``u_queues/g_queue[17].u_head_gate.u_icg``. The two cells that it mirrored
  were clean afterwards, but the full reroute made a new pair. Sign-off's
  deck ran on 45 of 225 windows and none of its stock markers lies in the
  window that holds that point (a 15 by 15 grid of the die), so the layout
  most likely still breaks V1.S.2 once where the sample does not look.
  Removing the last pair needs another detailed route after the check.
- Four place buffers of the clock tree stage took the names of nets of other
  place buffers (``clock_place_leaf6245`` and three more), because
  ``trunk_buffer`` gives a buffer and its net one base name. The route
  stage's SPEF reader then dropped nodes of those nets, so the route stage's
  figures rest on partly unread parasitics for four egress leaves. The repair
  stage renames such instances before it reads that SPEF, which then misses
  the renamed buffers' pins instead. Its own extraction and every later file
  are clean.
- The ``eg_data`` registers now lead the mean by 6 to 37 ps at SS (-15 to
  +7 ps at the tree stage), and the worst output hold at FF fell from 54 ps
  (``eg_last``) to 12 ps (``eg_data[20]``). The top's flat timing has not
  been run on these views.
- The latency is 259 ps at SS against the plan's 180 ps, as before.
