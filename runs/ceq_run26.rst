Top run 26: the first routed top of the rebuild
===============================================

Run 26 is run 25's top (sign-off 9's partition views, the 34 um strip, run
25's placement and tree) routed on the global routes of the trial at the
end of ``runs/ceq_run25.rst``: one M6 track in three held back over the
read-data pins of each bank and also over y 33 to 50 um of each bank. That
setting is now the committed one (``ceq_GRT_PIN_BAND_BLOCKAGES``, commit
edb3b6f). Session of 2026-12-22, fourth; the machine and its build folders
were kept from the third session.

The global route and the detailed route ran in a copy of the repository at
6987891 with the band form of ``flow/grt.tcl`` applied by hand and the
setting given on make's command line. That ``flow/grt.tcl`` differs from
the committed one (e8bc41d) only in a comment line, so the stage's stamp
was written again from the committed files before the later stages ran in
a checkout of main, and the global route was not run again.

Detailed route
--------------

``make LEVEL=ceq THREADS=14 route``, 20 passes at most, from 21:26:

.. list-table:: Markers after each pass (the router's log)
   :header-rows: 1

   * - pass
     - run 25 (read-data pins only)
     - run 26 (and y 83 to 100 um)
   * - 0
     - 21,882
     - 21,654 (14 minutes)
   * - 1
     - 3,993
     - 4,049 (21 minutes)
   * - 2
     - 3,070
     - 2,930
   * - 3
     - 227
     - 127
   * - 4
     - 159
     - 8 (all passes 2 to 4: 19 minutes)
   * - 5 to 9
     - 141, 140, 130, 129, 129
     - 4, 4, 2, 2, 1
   * - 10 and 11
     - 92, 88 (stopped in pass 12)
     - 1, 0

The route ended with no marker at 22:42, after 76 minutes; the stage's
extraction and timing took 20 more. The 8 markers after pass 4 were M6
shorts at y 76 to 79 um beside bank 3, an M4 short at bank 3's edge, and M2
and M3 spacing at x 335 um, no longer in the band over the banks' M6
supply straps where run 25's stayed. 1,023.4 mm of wire and 492,869 vias:
M6 carries 358.4 mm, M4 245.6 mm, M2 172.3 mm, M3 141.7 mm, M5 84.5 mm and
M7 21.2 mm.

The route stage's report (``reports/route.rpt``, extracted parasitics, no
repair at the top yet)::

    router markers 0
    SS wns -140.1 ps
    SS tns -8789.5 ps
    SS worst hold 12.3 ps
    SS mean clock arrival 607.1 ps
    FF wns 316.2 ps
    FF worst hold -2.6 ps
    FF mean clock arrival 385.3 ps

The worst setup paths run from ``u_ingress.cut_mask[11]`` through the
popcount to ``u_slot_manager.allocate_count[3]`` (-140.1 ps; its launch
clock arrives at 705.4 ps and its capture clock at 541.6 ps, so 164 ps of
the path is clock skew) and from ``u_write_buffer.copy_bank[9]`` to the
write data of banks 0 and 1 (-123.6 ps). The worst hold paths end at bank
4's write data (-2.6 ps at FF). 1,470 pins are over the 320 ps slew limit
at SS (worst 779 ps, ``reports/route_electrical.rpt``).

The repair stage, first run at the top
--------------------------------------

``make LEVEL=ceq THREADS=8 eco trim finish`` in a checkout of a272b90 (the
setup repair bounded at 2,500 iterations, SLVT allowed for combinational
cells), from 23:02 on the routed database. What the stage's log shows
(kept with the run's build, not committed):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock leaves over 55 ps at TT
     - 8 drivers resized in two rounds; three BUFx24 drivers of
       ``u_ingress.header_clk``'s gated branches have no larger size
   * - data drivers over the slew limit less 10%, extracted parasitics
     - 4,366 resizings over five rounds (1,161 in the first, 721 in the
       fifth, so not settled)
   * - ``repair_design``
     - 638 buffers on 688 nets
   * - setup repair (377 endpoints)
     - WNS 0 after about 845 iterations: 383 cells resized (367 of them a
       threshold swap), 33 pin swaps, no buffer
   * - hold repair (11 endpoints)
     - 12 buffers, +3.2 ps
   * - legalization
     - 2,183 new or resized cells, at most 31.6 um moved; 3,214 nets lose
       their wires
   * - detailed route
     - DRT-1231 on ``u_write_buffer.entry_data[471]``'s SE pin after about
       an hour (a flop the repair had not touched), so every signal net lost
       its wires and the level was routed again on the kept global routes:
       41,429 and 22,390 markers after passes 0 and 1, against 21,654 and
       4,049 in the route stage

The stage was stopped at 01:03 in pass 2, since at that pace it would not
have ended, nor the trim and finishing stages and a sign-off run after
it, before the session's landing, and the machine was needed for the
whole sign-off run below. No repaired top exists.

What the run shows for the next one: the top reaches the repair stage with
1,470 pins over the slew limit and 377 setup misses, because its route
stage repairs nothing on the global routes (``ceq_ROUTE_REPAIR = 0``, set
when runs 19 and 20 stalled or overflowed there on the old floorplan), so
the repair changes 2,183 cells and then needs a full detailed route. Why
that full route starts with twice the route stage's markers was not found;
one difference is that the repair's incremental global route routes the
3,214 changed nets without the held-back M6 bands, which exist only while
the global route stage runs (``flow/grt.tcl``).

Sign-off 10: the routed top without repair
------------------------------------------

Since no repaired top could be finished in the session, run 26's routed
database was taken through the finishing stage as it stands (the route
stage's database put in place of the trim stage's, in a checkout of a272b90
of its own, finishing stage only: fill, netlist, GDS with each partition's
own GDS streamed in, picture, extraction), as sign-off 7 did for run 23.
The finished top reads the route stage's figures: -140.1 ps at SS, -2.6
ps of hold at FF, 34,552 cells (fillers and taps aside), 4,785 um2 of
cells, 58.3% with the macros.

A first whole run beside the repair stage was killed by the kernel for
memory after 19 checks; its results equal those below. The whole run was
then started again on its own: ``signoff run signoff/ceq.toml -j 10
--record`` in the main checkout (a272b90) with this build linked in, with
the partition's sign-off 9 beside it, 01:03 to 02:16::

    SIGNOFF FAIL ceq (not signed off): 23 passed; failed: gatesim, ir, drc;
    open: slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, size, structure, design, equiv, bench, coverage, rtl,
       crossings, grid, mutants, placement, lvs, macros, parasitics,
       corners, power, exceptions, constrained, sdc, routing, levels, goals
     - pass
     - top power 269.6 mW on the workload, each partition at the 37.0 mW of
       its own run
   * - gatesim, drc
     - fail only on the pending list
     - nothing fails under the rows ``ceq:gatesim`` and ``ceq:drc`` any
       more: the gate-level runs pass on the final netlist, and the deck
       (410 of 2,048 windows, the partitions' layout inside) finds only
       markers of rules that stock blocks break. Both rows are removed.
   * - ir
     - fail
     - 4.14% on VDD (29 mV, at the regfile of ``u_slot_manager``'s bank 3,
       x 310 um, y 29 um) and 4.04% on VSS (x 385 um, y 48 um), against
       the top's 2.0%; a new pending row, cause not analysed
   * - slack
     - open
     - setup -140.1 ps at SS (377 endpoints, -8.79 ns), hold -2.6 ps at FF
       (3 endpoints), as in the route stage's report
   * - clocks
     - open
     - clock slew at TT 72.6 ps on 25 of 4,458 register pins (sign-off 7:
       447 ps on 642); port skew 60.2 ps at SS against 60
       (``u_reset.core_synced``)
   * - electrical
     - open
     - 1,470 pins over the 320 ps slew limit at SS (worst 779 ps); the
       port-buffer rule again finds the 672 ports that meet partition pins
       (the 'tool:' row, tried again with signoff 1.6d, unchanged)

Own measurements on the same data
---------------------------------

``make flat-timing clock-tree-report slvt-share floorplan-figures
partition-ports`` (3 threads) read the finished top and partition with the
parasitics that sign-offs 10 and 9 extracted. This is the first run of the
flat checks on a finished top.

.. list-table::
   :header-rows: 1

   * - measurement
     - result
   * - flat timing, func at SS
     - setup -140.1 ps (TNS -8,845.5 ps); hold -12.5 ps (TNS -212.5 ps), from
       ``in_data`` to ``u_ingress.cut_mask`` and ``u_write_buffer.entry_data``:
       FAIL
   * - flat timing, func at FF
     - setup +324.2 ps; hold -6.0 ps, the same input paths: FAIL
   * - flat timing, shift at SS and FF
     - setup met; hold -6.9 and -4.4 ps: FAIL
   * - clock insertion delay and skew, clk at SS
     - 678.1 ps over 34,909 registers (limit 595), skew 161.6 ps (516.5 to
       678.1 ps, limit 100): FAIL. Top registers 531.1 to 678.1 ps,
       partitions 516.5 to 612.8 ps, memories 530.9 to 645.8 ps
   * - clk at FF
     - 429.5 ps, skew 80.6 ps: PASS
   * - reg_clk at SS and FF
     - 156.7 and 96.4 ps, skew 15.2 and 12.8 ps: PASS
   * - SLVT share
     - 0% at both levels (no repair stage has added any): PASS
   * - partition utilization, channels
     - 52.5% placed; channels 10.008 um: PASS
   * - top ports on partition pins
     - PASS

The flat hold misses at SS (-12.5 ps) are on top-level paths from the
``in_data`` ports, which sign-off timed without a miss at SS; the
difference was not analysed. The clock's spread at SS is mostly inside the
top's own registers (147 ps), the launch of the worst setup path being one
of the latest.

.. image:: ceq_run26.png

Run 26's routed top as the finishing stage draws it (``make pictures``,
copied to this name), without repair: partitions in the north row, the
banks in the middle, the regfiles below them and the clock entry in the
southwest corner.
