Partition placement runs
========================

Each run is ``make LEVEL=ceq_port place`` (synthesis, floorplan with the scan
swap, grid, timing-driven global placement, port buffers, repair of design
rules, setup repair, detailed placement). Timing is at SS with placement
parasitics, an ideal clock, 5% derates and 36 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core (um)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
     - cell area (um2)
   * - 1
     - first full RTL, 32 queues
     - 149.04
     - -472.7
     - -161,521
     - 18.2
     - 54.3%
     - 6,435
   * - flat
     - same RTL, hierarchy flattened
     - 149.04
     - -1,111.2
     - -3,452,720
     - 18.8
     - 54.0%
     - 6,371
   * - 2
     - finished partition RTL
     - 152.28
     - -51.6
     - -558
     - 19.5
     - 50.9%
     - 6,183
   * - 3
     - 24 queues
     - 152.28
     - -73.3
     - -791
     - 19.2
     - 47.6%
     - 5,420
   * - 4
     - outline derived again from the 24-queue area
     - 145.80
     - -79.0
     - -842
     - 18.6
     - 51.9%
     - 5,413
   * - 5
     - setup repair in placement, driver on ``clk``
     - 145.80
     - +1.3
     - 0
     - 18.6
     - 51.9%
     - 5,413
   * - 7
     - egress decision rule restructured
     - 145.80
     - +12.4
     - 0
     - 18.6
     - 52.3%
     - 5,502

Run 1 failed by 473 ps on one path: the egress decision drove the queue round
robin and then the pool bank address in the same cycle, about 40 gate levels
from ``u_egress/allocate_pointer`` to ``u_pool/g_bank[0].u_bank.u_macro/addr_in``.
Run 2 took the finished partition RTL, in which that path no longer passes
the round robin in the same cycle as the space check. Flattening the same netlist made it worse
(-1,111 ps), because the placer then spread each unit, so the seven partition
units stay modules in synthesis.

In runs 2 to 4 the worst paths started at the ``rd_req_ready`` input port
(about 9 levels of handshake logic behind a port wire). Setup repair after
placement closed them by sizing the port buffer (run 5). Run 3 also showed
6,090 tie and buffer cells without a supply connection: ``global_connect``
now runs after every step that adds cells, and the design check would have
failed on it.

A run between 5 and 7 (run 6) placed an intermediate egress RTL at -577 ps
(``allocate_pointer`` to ``two_rows_open``, 45 levels); it is left out of the
table because that RTL never landed.

Run 7 lines from ``build/ceq_port/reports/place.rpt``::

    wns 12.4 ps (13.2 ps before setup repair)
    tns 0.0 ps
    worst hold 18.6 ps
    utilization 52.3 %
    design area 5502 um2 in cells, 5618 um2 in macros, 21258 um2 of core, 36817 cells

Its worst path is the pool's slipped write (``slip_entry``) to the address of
pool bank 0, at +12.4 ps. Global routing of run 7 showed no overflow at 19%
usage. One slew violation of 0.33 ps remained at placement. Hold at placement
is with an ideal clock, so it is not a finding; shift-mode hold is not
repaired at this stage.

Picture: ``ceq_port_place.png`` (units coloured, macros grey).

The CI flow on a clean checkout of commit 6b87c79 (with the two-row decision
rule fix) placed the partition at::

    wns 6.6 ps (11.5 ps before setup repair)
    tns 0.0 ps
    worst hold 19.2 ps
    utilization 52.5 %
    design area 5535 um2 in cells, 5618 um2 in macros, 21258 um2 of core, 37224 cells
