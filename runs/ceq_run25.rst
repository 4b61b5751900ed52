Top run 25: the wider strip, rebuilt on a replaced machine
==========================================================

The build results of the earlier sessions (the partition's route 8 and
sign-off 8, the top's tree and global routes of run 24) were gone at the
start of the session of 2026-12-22 (third), since the machine had been
replaced again. Both levels were built again by make from the repository.
The new machine runs the flow several times faster than the old one: the
partition took 90 minutes from synthesis to its views, on 10 threads.

Partition route 9: the split stages
-----------------------------------

``make LEVEL=ceq_port views`` at commit a71368b, 10 threads. This is the
first run of the partition through the split route stages: repair on the
global routes in the global route stage (``flow/grt.tcl``), then the
detailed route from the saved global routes (``flow/route.tcl``).

.. list-table:: Stage figures, flow's own reports (SS setup, FF hold)
   :header-rows: 1

   * - stage
     - route 8 (one route stage)
     - route 9 (split stages)
   * - placement: WNS, cells, utilization
     - +4.4 ps, 37,402 cells, 52.5%
     - the same
   * - scan: WNS after stitching
     - -4.5 ps
     - the same
   * - global route: WNS before and after its repair
     - -41.8 and -1.9 ps
     - the same
   * - detailed route: markers by iteration
     - 7,375, 842, 590, 16, 0
     - 11,643, 1,139, 770, 26, 0
   * - route: markers, WNS, worst hold
     - 0, -28.5, +0.3 ps
     - the same
   * - repair stage: DRT-1231, then every signal net routed anew
     - on ``u_registers/drops[400]`` D; 11,379, 1,326, 859, 19, 0
     - the same
   * - repair stage: after (``reports/eco.rpt``)
     - SS +5.4 ps, FF hold -0.4 ps, 9 cells changed
     - the same
   * - trim stage
     - ``u_pool/_1206_`` to RVT, FF hold +2.5 ps
     - the same
   * - finished: SS WNS, FF hold, cells, utilization
     - +4.6 ps, +2.5 ps, 38,862 cells, 54.0%
     - the same

Every figure repeats route 8 except the detailed router's counts in the
route stage: the router now starts from global routes read back from the
database, and reached the same zero in five iterations. The stage took 34
minutes, the repair stage with its full reroute 43 minutes.

Sign-off 9 (partition, route 9)
-------------------------------

``make signoff-port`` (4 jobs) in the main checkout with route 9's build
linked in found every stage up to date and ran the whole ``signoff run``:
**SIGNOFF PASS ceq_port: 27 passed**; not applicable: frozen, antenna,
rebuilt, levels, goals, faults, record (``runs/ceq_port_signoff9.txt``, 31
minutes). The 24 recorded figures equal sign-off 8's, so
``runs/signoff.csv`` is unchanged: setup +5.2 ps at SS, hold +2.5 ps at FF,
31,832 timed endpoints, 37.0 mW, 280.9 mm of wire, 5,871.8 um2 of cells.
DRC passes on 45 of 225 windows, with 17,998 markers in the 15 rules that
stock blocks break. The views that the top reads come from this database.

The strip between banks and partitions
--------------------------------------

Run 24's detailed route stuck on M6 over the centre banks, where M6 is the
only east-west layer (``runs/ceq_rebuild.rst``). The nets that cross a bank
pair can also go round it through the strip between the banks and the
partitions, which was 24 um tall. To see what a taller strip gives, the top
was placed twice on views written from route 9's placement (``VIEW_STAGE =
place``, a preview only), once as committed and once with a 34 um strip
(the die grows from 310 to 320 um), and each was routed globally with the
route stage's settings (one M6 track in three held back over the read-data
pins), 3 threads each.

.. list-table:: Previews on the partition's placement views (no clock tree)
   :header-rows: 1

   * - figure
     - 24 um strip
     - 34 um strip
   * - placement: WNS (before repair), TNS
     - -11.8 ps (-116.1), -34.2 ps
     - -21.2 ps (-158.4), -136.9 ps
   * - global route: extra rounds, time
     - 14, 22 minutes
     - 4, 7 minutes
   * - global route: wire
     - 1,079.7 mm
     - 1,040.0 mm
   * - setup and hold on the global routes
     - -179.1 ps, -5.1 ps
     - -93.5 ps, -7.5 ps
   * - M6 nets a 0.57 um row over the centre banks (banks 2 to 5), most in a 7 um band
     - 8.4 (y 92 to 99 um), 8.1 in the strip
     - 8.5 (y 85 to 92 um), 8.4 in the strip

The taller strip took the global route's detours from 14 rounds to 4 and
its routes 4% shorter, while M6 over the centre banks stays as full in the
band of the write-data pins. The placement is worse by 9 ps on these
views. The strip is committed at 34 um (commit 3b57da2).

A third global route of the 34 um preview also held back one M6 track in
three over the write-data pins: the most in a row over the centre banks
fell to 7.0, but it needed 11 extra rounds and 1,057.9 mm and read -145.7
ps, so the write-data band is left open.

Top run 25 on the partition's final views
-----------------------------------------

``make LEVEL=ceq grt`` at commit 3b57da2 (34 um strip), 8 threads, on
sign-off 9's views, then the route stage at commit 5ee3b83, 14 threads.

.. list-table:: Stage figures, flow's own reports (SS setup, FF hold)
   :header-rows: 1

   * - stage
     - run 24 (24 um strip, the rebuild record)
     - run 25 (34 um strip)
   * - placement: WNS (before repair), TNS, cells, utilization
     - -12.4 ps (-52.9), 45,357 cells, 60.2%
     - -60.2 ps (-114.0), -214.7 ps, 45,942 cells, 58.3%
   * - scan: WNS after stitching, stitch wiring
     - not in the record
     - -60.4 ps, 11,788 um (2.64 um a flop)
   * - tree: WNS and TNS at SS, worst hold at FF (placement parasitics)
     - -16.4 ps, -153.8 ps, +7.2 ps
     - -121.9 ps, -5,456.6 ps, +7.6 ps
   * - tree: partition pins, partition and top registers at SS
     - 411.4 to 413.8 ps, 663.7 and 678.8 ps
     - 415.3 to 417.7 ps, 667.8 and 698.3 ps
   * - tree: hold buffers
     - 2,698
     - 3,110
   * - global route: extra rounds, wire, setup, hold at FF
     - 18 rounds, 1,124.9 mm, -57.7 ps, -12.1 ps
     - 20 rounds, 1,097.0 mm, -107.1 ps, -2.0 ps

Before its repair the tree stage read -155.9 ps of setup and -119.3 ps of
hold. Its bounded setup repair stayed at -127.6 ps on
``u_slot_manager.allocate_count[3]`` from its 41st iteration to its end
(about an hour), while the total fell from -13,110 to about -9,400 ps. The
worst paths after the tree (``reports/cts_setup.rpt``) are of three kinds,
none of them in the strip:

- ``u_ingress.cut_mask`` through the popcount of the cut mask (about 20
  XNOR stages) to ``u_slot_manager.allocate_count`` (-121.9 ps, six
  endpoints);
- ``u_slot_manager.priority_pointer`` to the ``entry_amount`` registers of
  the release queues (-63.1 ps);
- ``u_write_buffer.copy_bank`` to the write data of banks 0 and 1 (-60.2
  ps), the path that run 24 also had at the top of its list.

Placement is chaotic at this level: on the previews the 34 um strip cost 9
ps, on the final views 48 ps, and the paths that lost it lie in the south
centre, 80 um and more from the strip. The top's repair stage now may take
SLVT for combinational cells (``ceq_LATE_VT``, commit 5ee3b83), which the
plan leaves to timing repair under the 35% limit; flops, latches and clock
gates stay out of it.

On the global routes the band of y 85 to 99 um over the centre banks is
still full (8.3 to 8.5 nets a row on M6), as on the previews, and the
strip carries 5 to 8.

Detailed route of run 25
------------------------

The route stage (20 passes at most, 14 threads) from run 25's global
routes, against run 24's with the 24 um strip (rebuild record):

.. list-table:: Markers after each pass (the router's log)
   :header-rows: 1

   * - pass
     - run 24 (24 um strip)
     - run 25 (34 um strip)
   * - 0
     - 24,475
     - 21,882 (27 minutes)
   * - 1
     - 5,100
     - 3,993
   * - 2
     - 4,169
     - 3,070
   * - 3
     - 875
     - 227
   * - 4
     - 657
     - 159
   * - 5 to 9
     - (stopped)
     - 141, 140, 130, 129, 129
   * - 10 and 11
     -
     - 92, 88

Passes 3 to 9 took 3 to 8 minutes each, pass 10 nine and pass 11 28
minutes, with one core busy for most of it. The stage was stopped in pass
12, since at that pace its last eight passes would have ended after the
session. No routed database of run 25 exists. After pass 11
(``reports/route_drc.rpt-11.rpt``) 70 of the 88 markers lie on M6, 8 on V5
and 7 on M5: 50 over bank 3 at y 90 to 100 um, 18 over bank 4 at y 90 to
100 um, and the rest over banks 2 to 5 and channel 2 at y 80 to 100 um.
They are shorts and end-of-line keep-outs between nets that cross the
banks on M6, beside the memories' M6 supply straps at y 90.6 um, in the
band that the global routes fill (8.3 to 8.5 nets a row).

Global route trial: M6 held back over y 83 to 100 um
----------------------------------------------------

The global route stage was run again from run 25's tree (a copy of its
build) with one M6 track in three also held back over y 33 to 50 um of each
bank, that is y 83 to 100 um (``ceq_GRT_PIN_BAND_BLOCKAGES`` given on the
command line, with the band form of commit e8bc41d):

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 (read-data pins only)
     - trial (and y 83 to 100 um)
   * - extra rounds, time
     - 20, 19 minutes
     - 24, 26 minutes
   * - wire
     - 1,097.0 mm
     - 1,104.5 mm
   * - setup, hold at FF on the global routes
     - -107.1 ps, -2.0 ps
     - -109.5 ps, -0.5 ps
   * - M6 nets a row over banks 2 to 5, y 85 to 99 um
     - 7.4 to 8.5
     - 5.2 to 5.8
   * - most in a row over banks 2 to 5 elsewhere
     - 7.8 (strip edge, y 134 to 141 um)
     - 7.9 (strip edge), 7.6 (y 78 to 85 um)

No band over the banks is left at M6's capacity (about 8.4 a row), and
timing on the routes is unchanged. Its detailed route (the same stage, 14
threads) started at 20:14 and had not ended at the landing; the setting
stays uncommitted until that route shows whether it converges.
