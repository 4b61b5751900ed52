Runs
====

One row for each run that decided something. Timing is at SS (0.63 V,
100 C) with 5% derates and 36 ps of setup uncertainty; before the clock tree
the clock is ideal and hold is not a finding. Overflow is global-route
overflow, DRC the detailed router's count. Each run has a record in this
folder. ``signoff.csv`` holds the figures of the last whole sign-off run
of each level, written by ``signoff run --record`` (the partition's from
``make signoff-port``, sign-off 14 on the changed RTL; the top's from
sign-off 10, on the top finished without repair and on the RTL before the
change).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, cells)
     - record
   * - first synthesis, 32 queues
     - ``ceq_port``
     - synthesis
     -
     -
     -
     -
     -
     - 5,228
     - first_synthesis
   * - first synthesis, 24 queues
     - ``ceq_port``
     - synthesis
     -
     -
     -
     -
     -
     - 4,531
     - first_synthesis
   * - first synthesis
     - ``ceq``
     - synthesis
     -
     -
     -
     -
     -
     -
     - first_synthesis
   * - place 1
     - ``ceq_port``
     - placement
     - -472.7
     - -161,521
     - 18.2
     -
     -
     - 6,435
     - ceq_port_placement
   * - place flat
     - ``ceq_port``
     - placement
     - -1,111.2
     - -3,452,720
     - 18.8
     -
     -
     - 6,371
     - ceq_port_placement
   * - place 4
     - ``ceq_port``
     - placement
     - -79.0
     - -842
     - 18.6
     -
     -
     - 5,413
     - ceq_port_placement
   * - place 7
     - ``ceq_port``
     - placement
     - +12.4
     - 0
     - 18.6
     - 0
     -
     - 5,502
     - ceq_port_placement
   * - CI flow, commit 6b87c79
     - ``ceq_port``
     - placement
     - +6.6
     - 0
     - 19.2
     -
     -
     - 5,535
     - ceq_port_placement
   * - place 9
     - ``ceq``
     - placement
     - -55.3
     - -302.8
     - 35.8
     - 4,672
     -
     - 4,289
     - ceq_placement
   * - cts 5
     - ``ceq_port``
     - clock tree, 6,698 hold buffers
     - +0.6
     - 0
     - +4.6 (FF)
     -
     -
     -
     - backend (``doc/backend.rst``)
   * - route 1
     - ``ceq_port``
     - detailed routing, stopped
     -
     -
     -
     -
     - 1,396 after 2 iterations
     -
     - backend (``doc/backend.rst``)
   * - cts 6
     - ``ceq_port``
     - clock tree, balanced, 6,101 hold buffers
     - +1.2
     - 0
     - +4.7 (FF)
     -
     -
     -
     - ceq_port_clock_balance
   * - route 2
     - ``ceq_port``
     - detailed routing, stopped in iteration 3
     - -7.1 (global route)
     -
     - +3.2 (FF, global route)
     - 0
     - 922 after 3 iterations
     -
     - ceq_port_route
   * - route 3
     - ``ceq_port``
     - routed with markers, finished, GDS
     - +6.4
     - 0
     - -1.9 (FF)
     - 0
     - 922
     - 6,108, 42,007
     - ceq_port_route
   * - place 10
     - ``ceq``
     - placement and full global route
     - -35.8
     - -237.6
     -
     - 0 (5,917 in the quick estimate)
     -
     - 45,749 cells
     - ceq_placement_pairs
   * - place 11
     - ``ceq``
     - placement and full global route, crossbar by channels (not kept)
     - -65.1
     - -612.8
     -
     - 0 (16,715 in the quick estimate)
     -
     - 45,975 cells
     - ceq_placement_pairs
   * - sign-off 1
     - ``ceq_port``
     - whole sign-off run of route 3: 14 checks pass, misses in ``signoff/pending``
     - setup passes at SS
     -
     - -1.9 (FF)
     -
     - 669 rule violations, 43 shorts
     - 6,108, 42,007
     - ceq_port_route
   * - route 4
     - ``ceq_port``
     - detailed routing to its limit, 2 markers left (abutted pool banks)
     - -7.5
     -
     - -1.2 (FF)
     - 0
     - 2
     -
     - ceq_port_route
   * - route 5
     - ``ceq_port``
     - chains by clock arrival, pool banks a row apart, routed clean
     - -10.8
     - -56.9
     - -7.9 (FF)
     - 0
     - 0
     -
     - ceq_port_route
   * - run 14
     - ``ceq``
     - placement and top clock tree on the partition's tree views
     - -128.6
     - -8,140
     - -42.9 (FF)
     -
     -
     - 45,228 cells placed
     - ceq_clock_trial
   * - run 15
     - ``ceq``
     - top clock tree, every SRAM clock on its own branch
     - -140.7
     - -1,512
     - -48.2 (FF)
     -
     -
     -
     - ceq_clock_trial
   * - sign-off 2
     - ``ceq_port``
     - route 5 repaired (commit 292ca1f), whole sign-off run: 16 checks pass, open drc, slack, clocks
     - -30.6
     - -197.7
     - -15.7 (FF)
     - 0
     - 1 (V1.S.2)
     - 5,958, 39,956
     - ceq_port_route
   * - sign-off 3
     - ``ceq_port``
     - the same database rebuilt at commit 8e38c31: SIGNOFF OPEN, 24 checks pass, open drc, slack, clocks
     - -30.6
     - -197.7
     - -15.7 (FF)
     - 0
     - 1 (V1.S.2)
     - 5,958, 39,956
     - ceq_port_route
   * - route 6
     - ``ceq_port``
     - gate registers split into places, route-stage reference from routed arrivals, repair of register clock slew only and V1 spacing; routed clean
     - +17.4
     - 0
     - -6.4 (FF)
     - 0
     - 0
     -
     - ceq_port_route6
   * - run 16a
     - ``ceq``
     - placement on the finished partition's views, one ABC mapping (comparison)
     - -133.8
     - -411.4
     -
     -
     -
     - 4,794, 45,230
     - ceq_route
   * - run 16
     - ``ceq``
     - partition outputs' logic mapped for delay first; tree; global route stopped, not converging
     - -103.5
     - -3,022
     - -13.5 (FF)
     - 59,670 (first pass)
     -
     - 4,810, 45,413 placed
     - ceq_route
   * - run 17
     - ``ceq``
     - top chains by clock arrival, scan ports 10% outside in the functional mode; tree
     - -81.1
     - -1,926
     - -13.2 (FF)
     - 60,960 (first pass)
     -
     -
     - ceq_route
   * - sign-off 4
     - ``ceq_port``
     - route 6 at commit 40fc5f0, whole sign-off run: SIGNOFF PASS, 27 checks pass
     - +19.2
     - 0
     - +3.9 (FF)
     - 0
     - 0 (45 of 225 windows)
     - 5,892, 39,114
     - ceq_port_route6
   * - run 18
     - ``ceq``
     - delay buffers at the branch ends; global route converged (28 extra rounds); repair and detailed route not finished
     - -79.6
     - -2,207
     - -12.5 (FF)
     - 0
     -
     -
     - ceq_route
   * - run 19
     - ``ceq``
     - run 18's tree, constraints read before the global route (766 clock nets); global route converged (19 extra rounds); repair on the global routes stopped at -167.4 ps after 80 minutes
     - -526.3 (global routes)
     -
     - -247.9 (FF, global routes)
     - 0
     -
     -
     - ceq_route
   * - probe 19p
     - ``ceq``
     - run 19 without the repair on the global routes; detailed route stopped at once (DRT-0255): every bank pin off the M4 tracks
     - -496.6 (global routes)
     -
     - -232.3 (FF, global routes)
     - 0
     - not run
     -
     - ceq_route
   * - sign-off 5
     - ``ceq_port``
     - route 7 at commit c5745ef (read request and egress budgets), whole sign-off run: SIGNOFF FAIL, 26 checks pass, electrical fails on slew (7 pins, worst 434 ps)
     - +21.1
     - 0
     - +3.0 (FF)
     - 0
     - 0 (sampled windows)
     - 5,862, 38,680
     - ceq_port_route7
   * - sign-off 6
     - ``ceq_port``
     - route 7 with the repair stage of commit 578b108, whole sign-off run: SIGNOFF PASS, 27 checks pass
     - +21.1
     - 0
     - +2.6 (FF)
     - 0
     - 0 (sampled windows)
     - 5,862, 38,680
     - ceq_port_route7
   * - run 20
     - ``ceq``
     - route 7 views, banks on the M4 tracks; tree
     - -45.1
     - -1,467
     - +5.2 (FF)
     -
     -
     - 4,795, 45,292 (placed)
     - ceq_route
   * - probe 20p
     - ``ceq``
     - run 20's tree routed without the repair on the global routes; global route converged after 31 extra rounds, 52 minutes, 1,393 mm
     - -1,276.3 (global routes)
     -
     - -381.8 (FF, global routes)
     - 0
     -
     -
     - ceq_route
   * - run 20 route stage
     - ``ceq``
     - repair on the global routes: 2,148 buffers for slew, then GRT-0228 (edge usage overflow) in setup repair; no routed database
     - -1,276.3 (global routes)
     -
     - -381.8 (FF, global routes)
     - 0
     -
     -
     - ceq_route
   * - run 21
     - ``ceq``
     - run 20's tree, M6 kept whole in the global route; global route 21 minutes, 1,194 mm; detailed route stopped in its first pass for run 22
     - -392.3 (global routes)
     -
     - -182.2 (FF, global routes)
     - 0
     -
     -
     - ceq_route
   * - run 22
     - ``ceq``
     - as run 21, M6 straps over the memories 16.2 um apart; global route 20 minutes, 1,161 mm
     - -167.6 (global routes)
     -
     - -124.5 (FF, global routes)
     - 0
     -
     - 4,795, 45,292 (placed)
     - ceq_route
   * - run 22 detailed route
     - ``ceq``
     - 28,786 markers after iteration 0, 156 after iteration 9, all but three Rect Only on double-width clock wires; stopped without a database
     -
     -
     -
     - 0
     - 156
     -
     - ceq_route
   * - run 23
     - ``ceq``
     - as run 22, clock wires at the minimum width with double spacing; global route 10 minutes, 1,133 mm
     - -167.8 (global routes)
     -
     - -119.7 (FF, global routes)
     - 0
     -
     - 4,795, 45,292 (placed)
     - ceq_route
   * - run 23 route
     - ``ceq``
     - detailed route, 5 iterations, 80 minutes on 14 threads; extracted, before repair; about 1,450 slew violations
     - -178.9
     - -41,539
     - -114.7 (FF)
     - 0
     - 0
     -
     - ceq_route
   * - sign-off 7
     - ``ceq``
     - whole ``signoff run`` of run 23 as routed, through the finishing stage without repair; fails on equiv, rtl, gatesim, lvs, drc, slack, clocks, crossings and electrical (the rest in ``ceq_route``)
     - -178.9
     - -41,540
     - -114.7 (FF)
     - 0
     - 0 (router); deck: stock rules only
     - 4,761, 34,303 (routed, without fill and taps)
     - ceq_route
   * - trial top (rebuild)
     - ``ceq``
     - placed and stitched on views from the partition's placement; chain check, shift simulation, crossings, equivalence and RTL match of the new chain order pass
     - -29.4 (placed, after stitching)
     -
     -
     -
     -
     - 45,333 cells (placed)
     - ceq_rebuild
   * - route 8
     - ``ceq_port``
     - detailed route, 5 iterations; rebuilt from the repository with the RTL of bd10d43
     - -28.5
     - -28.5
     - +0.3 (FF)
     - 0
     - 0
     - 37,402 cells (placed)
     - ceq_rebuild
   * - route 8 repair
     - ``ceq_port``
     - repair stage: 9 cells changed, then three router runs stopped by DRT-1231 on untouched flops and a fourth stalled at 594 markers after 65 iterations; no repaired database
     -
     -
     -
     -
     - 594 (fourth run)
     -
     - ceq_rebuild
   * - run 24 preview
     - ``ceq``
     - on views from route 8's routed database; stopped in the tree stage's repair
     - -101.5 (placed, after stitching); -28.3 in the tree's repair when stopped
     -
     -
     -
     -
     - 45,440 cells (placed)
     - ceq_rebuild
   * - route 8 repair, second run
     - ``ceq_port``
     - repair stage (9 cells changed), DRT-1231 on the same pin, then every signal net routed anew on the kept global routes: 11,379, 1,326, 859, 19, 0 markers; finishing and views
     - +4.6 (finished)
     - 0.0
     - -0.4 (FF)
     - 0
     - 0
     - 5,872 in cells, 38,862 cells, 54.0%
     - ceq_rebuild
   * - run 24 preview, tree again
     - ``ceq``
     - on route 8's route-stage views; tree stage with leaves of 16 registers within 30 um; global route after 14 extra rounds; detailed route started
     - -21.6 (tree, placement parasitics); -246.1 on the global routes
     - -248.1 (tree)
     - +7.7 (tree, FF); -134.1 on the global routes
     -
     -
     -
     - ceq_rebuild
   * - sign-off 8, first run
     - ``ceq_port``
     - whole ``signoff run`` of route 8 finished after its repair stage: 26 checks pass, ``slack`` fails on one hold endpoint at FF (both modes)
     - +5.2
     - 0
     - -0.39 (FF)
     - 0
     - 0 (router); deck: stock rules only
     - 5,871.8, 38,862
     - ceq_rebuild
   * - sign-off 8
     - ``ceq_port``
     - whole ``signoff run`` of route 8 after the trim stage: **SIGNOFF PASS**, 27 checks (``runs/ceq_port_signoff8.txt``)
     - +5.2
     - 0
     - +2.5 (FF)
     - 0
     - 0 (router); deck: stock rules only
     - 5,871.8, 38,862
     - ceq_rebuild
   * - top on sign-off 8's views
     - ``ceq``
     - placed (-12.4 ps, -52.9 before repair), tree stage with the smaller leaves; route stage: global route after 16 extra rounds, detailed route ended by the session's end in its first pass
     - -16.4 (tree, placement parasitics); -187.5 on the global routes
     - -153.8 (tree)
     - +7.2 (tree, FF)
     -
     -
     - 45,357 cells (placed)
     - ceq_rebuild
   * - gr probes A to C
     - ``ceq``
     - global route only, from the top's tree: stock, 10% critical nets, and critical nets with resistance-aware routing (C chosen)
     - -187.5 (A, B); -58.4 (C)
     - -60,476.6 (A, B); -4,943.5 (C)
     - -121.3 (A, B); -11.6 (C), FF
     - 0
     -
     -
     - ceq_rebuild
   * - top, resistance-aware global route
     - ``ceq``
     - route stage from the same tree with ``-critical_nets_percentage 10 -resistance_aware`` (gr probes A to C first); detailed route not converged after 7 passes (766 markers after pass 6, on M6 over the centre banks), stopped by the landing
     - -58.4 on the global routes
     - -4,943.5 (global routes)
     - -11.6 (FF, global routes)
     - 0
     - 766 (router, pass 6)
     - 45,357 cells (placed)
     - ceq_rebuild
   * - top, global route stage with M6 held back over the read-data pins
     - ``ceq``
     - ``make LEVEL=ceq grt`` from the same tree, one M6 track in three (committed), one in four, one in two (stopped) held back over each bank's ``rd_out`` pins; detailed route of the first started in the second session of 2026-12-22
     - -57.7 (one in three), -56.9 (one in four), global routes
     - not read
     - -12.1, -6.6 (FF, global routes)
     - 0
     - see ceq_rebuild
     - 45,357 cells (placed)
     - ceq_rebuild
   * - partition route 9 and sign-off 9
     - ``ceq_port``
     - rebuilt on a replaced machine through the split route stages, finished and trimmed; whole ``signoff run``: SIGNOFF PASS, 27 checks
     - +5.2 (sign-off)
     - 0
     - +2.5 (FF, sign-off)
     - 0
     - 0
     - 5,871.8 um2, 38,862 cells
     - ceq_run25
   * - top run 25, 34 um strip
     - ``ceq``
     - placed, tree and global routes on sign-off 9's views; detailed route stopped in pass 12 (88 markers after pass 11, on M6 over the centre banks)
     - -121.9 (tree), -107.1 (global routes)
     - -5,456.6 (tree)
     - +7.6 (FF, tree), -2.0 (FF, global routes)
     - 0
     - 88 (router, pass 11)
     - 4,821 um2, 45,942 cells (placed)
     - ceq_run25
   * - top, global route trial with M6 held back over y 83 to 100 um
     - ``ceq``
     - from run 25's tree; the band over the centre banks at 5.2 to 5.8 nets a row; detailed route started, not ended at the landing
     - -109.5 (global routes)
     - not read
     - -0.5 (FF, global routes)
     - 0
     - not ended
     - as run 25
     - ceq_run25
   * - top run 26: the trial's global routes routed
     - ``ceq``
     - detailed route converged in 12 passes (76 minutes); repair stage's first run at the top (2,183 cells changed, setup met on its own parasitics) stopped in the full detailed route after a DRT-1231
     - -140.1 (routed, extracted)
     - -8,789.5
     - -2.6 (FF)
     - 0
     - 0
     - 4,785 um2, 34,552 cells (finished without repair)
     - ceq_run26
   * - sign-off 10 (top, run 26 without repair)
     - ``ceq``
     - whole ``signoff run``: SIGNOFF FAIL, 23 passed; ir fails (4.14% VDD, 4.04% VSS); slack, clocks, electrical open; gatesim and drc fail only on stale pending rows, now removed
     - -140.1 (sign-off)
     - -8,789 (sign-off)
     - -2.6 (FF, sign-off)
     - 0
     - deck: only rules that stock blocks break (410 of 2,048 windows)
     - 4,785.3 um2
     - ceq_run26
   * - top, IR probes (run 26's and run 27's grids)
     - ``ceq``
     - own static drop with sign-off's method (4.14% on sign-off 10's database, to the digit); run 27's placed top: 2.04% with the macro grids mended, 1.36% with an M8 pair every 5 um
     - 
     - 
     - 
     - 
     - 
     - 
     - ceq_run27
   * - probe 27a: one round of repair on the global routes
     - ``ceq``
     - tree with SLVT (-68.2 ps, 13 minutes); global route and one round of repair; stopped before the detailed route for the grid change
     - -67.4 (global routes), -48.9 (after repair)
     - -1,457.8 (tree)
     - -6.1 (global routes, after repair)
     - 0
     - not run
     - as run 26
     - ceq_run27
   * - top, three rounds of repair on the global routes
     - ``ceq``
     - round 1: -103.6 ps, -20.8 ps of hold; round 2 stopped in the incremental global route (GRT-0228)
     - -103.6
     - not read
     - -20.8
     - GRT-0228
     - not run
     - as run 26
     - ceq_run27
   * - top run 27
     - ``ceq``
     - probe 27a's global routes on the grid of dc98cc1; detailed route converged in 7 passes (87.5 minutes); repair stage converged in 8 passes (63 minutes), 518 slew misses after it; finished
     - -102.0 (routed), -78.1 (finished)
     - -8,737.6 (routed), -230.2 (finished)
     - -11.8 (FF, routed), +0.9 (FF, finished)
     - 0
     - 0
     - 5,032 um2, 35,689 cells (finished)
     - ceq_run27
   * - sign-off 11, partial (top, run 27)
     - ``ceq``
     - ``--only slack,clocks,electrical`` and ``--only power,ir``: every hold item passes; setup, slew, port skew and clock slew open; VDD drop 1.38%
     - -78.1 (sign-off)
     - -230.2 (sign-off)
     - +0.9 (FF, sign-off)
     - 0
     - not run
     - as run 27
     - ceq_run27
   * - partition route 10 (changed RTL)
     - ``ceq_port``
     - routed with no marker; repair stage met setup on its own parasitics, its full route after a DRT-1231 stopped at 230 markers; one marker round closed them; trimmed, finished, views written
     - -49.7 (routed), +3.5 (finished)
     - -640.1 (routed), 0 (finished)
     - +1.7 (FF, routed), +4.1 (FF, finished)
     - 0
     - 0 (after the marker round)
     - 5,913 um2, 39,138 cells (finished)
     - ceq_port_route10
   * - sign-off 12, partial (partition, route 10)
     - ``ceq_port``
     - ``--only slack,clocks,electrical,routing,placement``: slack, electrical, routing and placement pass; port skew at SS, TT and FF and clock slew at TT fail
     - +3.5 (sign-off)
     - 0
     - +4.1 (FF, sign-off)
     - 0
     - not run
     - as route 10
     - ceq_port_route10
   * - partition balance (route 10)
     - ``ceq_port``
     - balance stage on route 10's repaired database: the egress beat gate fed from before two tree buffers, one clock leaf resized, 7 hold buffers; detailed route in 4 passes (66.5 minutes); trimmed (no swap), finished, views written
     - +2.3 (finished)
     - 0 (finished)
     - +4.1 (FF, finished)
     - 0
     - 0
     - 5,913 um2, 39,145 cells (finished)
     - ceq_port_balance
   * - sign-off 13a (partition, balance)
     - ``ceq_port``
     - whole run (``make signoff-port``): clocks, slack, electrical, routing, drc, lvs, power, ir and the rest pass; bench open (fresh_port); coverage, mutants and gatesim failed for want of pending rows for the same miss, clocks on its stale pending row; lock not compared (run outside the project's folder)
     - +2.3 (sign-off)
     - 0
     - +4.1 (FF, sign-off)
     - 0
     - 0 (sampled windows)
     - as the balance run
     - ceq_port_balance
   * - sign-off 13b (partition, balance)
     - ``ceq_port``
     - whole run (``make signoff-port``) with the pending list brought up to date: SIGNOFF OPEN, 23 checks pass; bench, coverage, mutants and gatesim open on the fresh_port miss alone
     - +2.3 (sign-off)
     - 0
     - +4.1 (FF, sign-off)
     - 0
     - 0 (sampled windows)
     - as the balance run
     - ceq_port_balance
   * - sign-off 14 (partition, balance)
     - ``ceq_port``
     - whole run (``make signoff-port``) with the bench of commit 6f4f373, whose ``fresh_port`` phase judges the fresh-fed port over 16,000 cycles: SIGNOFF PASS, 27 checks pass (bench, coverage, mutants and gatesim included)
     - +2.3 (sign-off)
     - 0
     - +4.1 (FF, sign-off)
     - 0
     - 0 (sampled windows)
     - as the balance run
     - ceq_port_signoff14 (excerpt), rtl_rates
   * - top run 28 (changed RTL)
     - ``ceq``
     - 28a on route 10's views stopped in the repair on the global routes (held at -31.7 ps); 28b on the balanced partition's views: placed, tree, global route with no overflow, one bounded repair round, detailed route in 8 passes (3 h 58 min on a shared machine), repair stage (4 h 13 min, its detailed route in 7 passes); balance stage stopped in its setup repair (RSZ-0074), then, with the named nets kept from its repairs (commit 44dbce0), met setup (+0.66 ps) and hold (+3.03 ps) on its own parasitics; its detailed route converged in 7 passes (1,771 to 0 markers) to -4.6 ps of setup at SS and +2.0 ps of hold at FF on its own extraction; trimmed (no swap) and finished; sign-off 15 (whole run) stopped before its end, 16 finished checks passing
     - -39.0 (global routes), -63.3 (saved routes after the repair round), -133.2 (routed, extracted), -31.3 (repaired, own extraction)
     - -3,190.7 (routed)
     - -6.2 (global routes), -49.7 (FF, saved routes), -27.6 (FF, routed), -19.9 (FF, repaired)
     - 0
     - 0
     - 49,373 cells (placed)
     - ceq_run28
