# CEQ: conflating egress queue

The CEQ is a four-port conflating egress queue for a market-data
distribution switch. Feed updates arrive as 256-bit beats, are stored once in
a shared message buffer of 1,024 slots, and are queued by reference for up to
96 subscribers, 24 on each egress port. A subscriber queue holds at most one
waiting message per instrument key: a newer update replaces the older one in
place. Each egress port sends 128 bits a cycle. The block is built in ASAP7
at 833.3 MHz as a top level `ceq` with four hardened partitions `ceq_port`,
40 SRAM macros in all.

![routed partition](runs/ceq_port_route.png)

The routed and repaired partition `ceq_port` (route 8, finished, of
`runs/ceq_rebuild.rst`): pool banks in the west and east columns, the two
index banks back to back in the centre, queue registers and the egress
buffer in the north part. It draws 37.0 mW at TT on the workload run
(sign-off 8's power check, an estimate, since the SRAM models are typical
only).

The design is **not signed off**. The machine was replaced again before
the third session of 2026-12-22, and both levels were rebuilt by make from
the repository (`runs/ceq_run25.rst`). The partition `ceq_port` (route 9,
the first run through the split route stages) repeats route 8 figure for
figure and passes its whole `signoff run`: **SIGNOFF PASS**, 27 checks,
setup +5.2 ps, hold +2.5 ps (sign-off 9, `runs/ceq_port_signoff9.txt`). Its
views are the ones the top reads. The top `ceq` was last routed in run 23
and failed its first whole sign-off run before any repair (sign-off 7,
`runs/ceq_route.rst`). Its strip between banks and partitions is now 34 um
(die 640 x 320 um), which took the global route of previews from 14 extra
rounds to 4. Top run 25 on sign-off 9's views has its tree (-121.9 ps of
setup at SS, +7.6 ps of hold at FF, placement parasitics) and global routes
(-107.1 ps, 1,097 mm). Its detailed route came down to 88 markers after
pass 11, nearly all on M6 over the centre banks at y 80 to 100 um, against
about 760 with the 24 um strip, and was stopped when a pass took 28
minutes, so no routed top of the rebuild exists yet. The RTL is frozen (*Specification*, section
*RTL freeze*, which lists the change since).

## Targets and results

Figures are from the runs named. "Placed" means timing at SS with placement
parasitics and an ideal clock, which is not a sign-off figure.

| target (the specification's) | measured | run | state |
|---|---|---|---|
| core clock 833.3 MHz (1.2 ns) at SS, 0.63 V, 100 C | partition: +5.2 ps at sign-off; top: -178.9 ps at sign-off on the routed top before repair (write data to banks 0 and 1) | partition: sign-off 8 (`runs/ceq_rebuild.rst`); top: sign-off 7 (`runs/ceq_route.rst`) | met in the partition, open at the top |
| hold also at FF | partition: +2.5 ps at sign-off; top: -114.7 ps at sign-off before repair | sign-off 8; sign-off 7 | met in the partition, open at the top |
| register clock 125 MHz, asynchronous; scan shift 100 MHz | constrained in both modes; sign-off's sdc, constrained, exceptions and crossings checks pass on the routed partition | sign-off 8 | open at the top |
| uncertainty 36 ps setup, 8 ps hold | in both SDC files | sign-off sdc check | held |
| ingress 480/540 ps, egress 600/420 ps, register port 3.6 ns | port budgets by `at_mean_arrival`; partition port registers within 47.1 ps of the mean at SS, none over 60 | sign-off 6 | met in the partition, open at the top |
| insertion delay at most 595 ps, skew at most 100 ps | partition registers 258 ps behind the partition pin at SS at sign-off (budget 180, 226 ps in its view); top tree: 640 ps at SS to the partitions' registers, 668 ps to the top's (trunk 273 ps against 200), on placement parasitics | sign-off 6; run 20 | open: over the limit |
| modes func and shift, full scan, clock gating | 2 chains in each partition, 9 at the top; chains of both levels ordered by clock arrival after the tree; shift simulation passes every chain | `make scan-check scan-sim` (`doc/scan.rst`) | held at placement |
| SLVT at most 35% of cells | 0% at both levels | `make slvt-share` on the placed databases | held |
| outline about twice as wide as tall, partitions in a row on the north edge | die 640 x 320 um; partitions 147.96 um square, 3.98 um from the north edge | `runs/ceq_placement.rst`, top run 25 | held |
| partition utilization 52% | 52.5% at placement, 54.0% routed, repaired and trimmed (38,862 cells) | CI flow; route 8 (`runs/ceq_rebuild.rst`) | held at placement |
| channels at most 12 um | 10.008 um | `make floorplan-figures` | held |
| layers: partition M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, sign-off routing check passes | sign-off 8 | open at the top |
| static IR drop at most 3% (top 2.0%, partition 1.0%) | partition: 0.37% (VDD) at sign-off; top: estimates only, 1.70% VDD and 2.09% VSS with 60 mW assumed for each partition | sign-off 8; OpenROAD estimates at placement (run 9) | held in the partition, open at the top |
| 128 bits a cycle per port | 128.000 (slowest port), also in the bank-0 pattern of DR-16 | bench `test=workload`, `test=banks`, `test=single_queue` | met on RTL |
| one commit every two cycles | 2.000 cycles per commit | bench `test=workload`, `test=hot_key`, `test=limits` | met on RTL |
| acceptance to commit at most 7 cycles | 5 cycles, RTL assertion in every run | bench, all runs | met on RTL |
| decision to first beat at most 12 cycles | at most 12, RTL assertion in every run | bench, all runs | met on RTL |
| planned size 24,000 cells a partition, 15,000 at the top | 31,713 and 20,032 at first synthesis (plan corrected, `QUEUES` = 24); the partition routed and repaired has 38,862 cells, the top 45,357 placed | `runs/first_synthesis.rst`, route 8, the top's rebuild (`runs/ceq_rebuild.rst`) | reported |

## Status

As of the commit that last changed this file.

Closed: the specification and interface (`doc/`), the protocol models and
the reference model (`make model`), the RTL of both levels, now frozen, the
self-checking bench (twelve runs, all passing on RTL; lines 99.5%, branches
99.0%; mutants 29 of 30 and 19 of 20 over the whole design, 27 of 30 and 19
of 20 over the partition), the constraints of both modes, synthesis,
floorplans, power grids, placement and scan stitching of both levels, the
partition to GDS with the top's budgets and a whole sign-off run that
passes (sign-off 9 on the partition rebuilt again, as sign-offs 6 and 8
before it), the
last hold misses of a repaired layout by threshold swaps that change no
wire (the trim stage, `doc/backend.rst`), the top's clock tree on the partition's final views
with hold met after it, and CI (`make ci`, which runs coverage with the
bench).

Open, in the order they block sign-off:

- The top's route (`runs/ceq_run25.rst`). With the 34 um strip its
  detailed route fell to 227 markers after pass 3, stayed at about 130
  through pass 9 and reached 88 after pass 11, where the 24 um strip of
  run 24 stalled at about 760. It was stopped in pass 12, since the late
  passes took up to 28 minutes. The markers lie on M6 (shorts and end-of-line
  keep-outs) and V5 over the centre banks and channel 2 at y 80 to 100
  um, the band in which the global routes fill M6 (8.3 to 8.5 nets a 0.57
  um row against 5 to 6 elsewhere over the banks), beside the memories' M6
  supply straps at y 90.6 um. A global route that also holds back one M6
  track in three over y 83 to 100 um brings that band to 5.2 to 5.8 nets
  a row with timing unchanged (-109.5 ps); its detailed route had not
  ended at the landing. The top's repair stage
  (never run at the top) now may take SLVT for combinational cells; its
  worst paths after the tree are deep logic in the south centre (the cut
  mask's popcount into `u_slot_manager.allocate_count`, -121.9 ps, and the
  release queues' `entry_amount`, -63.1 ps) and the bank write data from
  `u_write_buffer.copy_bank` (-60.2 ps).
- On previews and on the final views the 34 um strip cost placement timing
  (9 and 48 ps), in paths of the south centre away from the strip; no cause
  was found.
- The partition's repair stage routes the whole level again after a
  DRT-1231, which the repairs of routes 8 and 9 met on a flop they had not
  touched; it then took about two hours on the old machine (43 minutes in
  route 9), and the trim stage fixed the hold miss of
  -0.39 ps that the new routes left.
- The top: run 23 is routed without a marker and had its first whole
  sign-off run straight from the route (sign-off 7, `runs/ceq_route.rst`).
  Of its misses, these are fixed and pass on a trial top that was placed
  and stitched on views from the partition's placement: the chains now
  enter their partition first, so the partitions' `scan_in` pins stay on
  the top's ports (equivalence and RTL match pass), the crossings have
  entries (all 81 matched), and the gate-level simulation of the top's
  synthesised netlist passes all 12 runs from every start after the RTL
  change. Still open from sign-off 7, waiting for the top's repair stage,
  which has never run: setup (-178.9 ps), hold (-114.7 ps), slew (1,455
  pins), clock slew (up to 447 ps at TT) and port skew (75 ps); DRC with
  the partition's layout in the top's GDS; gate-level simulation of the
  final netlist. Port buffers: 672 top ports meet partition pins with no
  buffer at the top. Sign-off's electrical check reads each partition as a
  macro and cannot see the partition's own port buffers, so this item is a
  tool matter in `signoff/pending`, and `make partition-ports` stands in
  (one pin each, within 5 um, behind a buffer inside the partition or
  unread there; it fails on a record whose buffers are gates). A preview
  of the top on route 8's route-stage views read -101.5 ps after scan
  stitching against -23.6 before, with placement parasitics: a stitch link
  loads the QN of a critical flop (`u_ingress.cut_mask[13]`) with 15.5 fF;
  the tree stage stitches again by clock arrival, and its worst paths are
  then the bank write paths, not stitch links.
- The top's clock nets now run from M5 up (probe 23c); no tree of the top
  has been finished with that setting yet.
- Clock insertion delay is 668 ps at SS to the top's registers and 640 ps to
  the partitions' after the tree of run 20, over the 595 ps limit (trunk 273
  ps against 200, partition 226 ps in its view against 180). On the global
  routes of run 23, whose clock wires have the minimum width, the partition
  pins arrive at 452 to 478 ps (366 to 372 ps with the double width, which
  the kit's width tables do not allow). The global router puts the trunk on
  M4 and M5. Clock nets on M6 and M7 only stalled the global route twice
  (75 and 87 minutes unfinished); on M5 to M7 it converged, with the pins at
  400 to 402 ps and setup 42 ps worse (probe 23c), which the next run of the
  tree stage is to take up. SLVT clock buffers took 52 ps off the trunk and
  H-tree in a probe, but the plan keeps clock buffers LVT.
- The top's estimated VSS drop (2.09%, run 9, with 60 mW assumed for each
  partition against the 37 mW measured since) is over its 2.0% share.
- Flat timing and the clock report across the hierarchy need the top's
  final data and have not run. The partition holds hold at FF by 2.6 ps,
  and a flat run can read a few ps less.
- The design check runs in CI on the partition only, since CI places only
  the partition. On the placed top (run 20) it passes since it takes a macro
  input as an endpoint only where the macro's timing view checks it, and
  `make signoff` runs it at the top.
- Mutants that no test at the ports can see: two over the whole design and
  three over the partition (*Specification*, section *Verification*).
- Four ports that release a different slot of one regfile bank with every
  message share one bank operation a cycle (DR-16, not fixed, a limit of
  the slot manager's memories).

## Using the repository

The test command is `make ci` (it is what `.ci/run` calls). It runs the
reference model's tests, the four-state reset check and its fault case, the
lock, design and bench checks of both levels, the partition flow through
global placement with its design and floorplan checks and their fault cases,
and the early sign-off of the placed partition and of the synthesized top.

| command | what it does |
|---|---|
| `make ci` | the checks above, ending in `ci: N passed, N failed` |
| `make LEVEL=ceq_port place` | synthesis, floorplan with scan flops, grid and placement of the partition |
| `make LEVEL=ceq place` | the same for the top, with the partition's views |
| `make model` | the two Murphi models and the reference model's tests (outside CI) |
| `make xprop` | four-state simulation in Icarus: no control output unknown after reset |
| `make LEVEL=ceq_port route` | clock tree, chain order and routing of the partition (about 70 minutes on 10 threads) |
| `make LEVEL=ceq_port finish` | repair after routing, threshold swaps for the last hold misses (`trim`), fill, netlist, GDS and picture of the partition |
| `make LEVEL=ceq scan-check scan-sim` | chain check and shift simulation of the stitched top; `scan-check-fault` shows the check failing on a chain that passes a top flop before its partition |
| `make partition-ports` | own check of the top ports that meet only partition pins (stands in for sign-off's port-buffer rule at the top); `make measure-faults` includes its fault case |
| `make signoff` | both levels to GDS, their whole sign-off runs and the own checks (hours) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level under `build/handoff/` |

Tools: the machine's `signoff` command (the project's sign-off; where it
cannot serve the design, the item is a 'tool:' row of `signoff/pending`
and an own check stands in, as `make partition-ports` does for port
buffers at the top), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11, and
`rumur` from Debian's packages for `make model`, and `xvfb-run` (Debian's `xvfb`) and ImageMagick's `convert` for the layout pictures of the finishing stage and `make pictures`. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is not
part of the repository.

The documents are in `doc/` (reStructuredText, starting at `doc/index.rst`):
the specification, the interface, the partition and top-level design, the
protocol models, the floorplan, the flow, the integration notes and the
design review. Run records are in `runs/`.
