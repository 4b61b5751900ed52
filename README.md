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

The routed and repaired partition `ceq_port` (route 5 of
`runs/ceq_port_route.rst`): pool banks in the west and east columns, the two
index banks back to back in the centre, queue registers and the egress
buffer in the north part. It draws 37.2 mW at TT on the workload run, 28.4
mW of it in the SRAMs (sign-off's power check, an estimate, since the SRAM
models are typical only).

The design is **not signed off**. The partition is rebuilt from this
repository to GDS with no router marker (route 5 of
`runs/ceq_port_route.rst`), repaired after routing, and its whole `signoff
run` gives SIGNOFF OPEN: 24 checks pass, and DRC (one violation), slack and
clocks are open, each listed with its figure in `signoff/pending`. The top is
placed and its clock tree is built by make on views of the partition's tree
stage (`runs/ceq_clock_trial.rst`); it misses setup by 141 ps on the read
request path, which needs an RTL or budget change, and has no routed
database, GDS or whole sign-off run yet.

## Targets and results

Figures are from the runs named. "Placed" means timing at SS with placement
parasitics and an ideal clock, which is not a sign-off figure.

| target (the specification's) | measured | run | state |
|---|---|---|---|
| core clock 833.3 MHz (1.2 ns) at SS, 0.63 V, 100 C | partition: sign-off setup -30.6 ps on 13 input paths from `upd_valid`; top: -140.7 ps after its trial tree (read request into `bank_busy`) | partition: sign-off 2 and 3 (`runs/ceq_port_route.rst`); top: run 15 (`runs/ceq_clock_trial.rst`) | open |
| hold also at FF | partition: -15.7 ps at FF on 36 scan links in `u_registers`; top: -48.2 ps on the egress pause inputs | sign-off 2; run 15 | open |
| register clock 125 MHz, asynchronous; scan shift 100 MHz | constrained in both modes; sign-off's sdc, constrained, exceptions and crossings checks pass on the routed partition | sign-off 2 | open at the top |
| uncertainty 36 ps setup, 8 ps hold | in both SDC files | sign-off sdc check | held |
| ingress 480/540 ps, egress 600/420 ps, register port 3.6 ns | port budgets by `at_mean_arrival`; 46 of 653 partition port registers more than 60 ps from the mean at SS (worst 90 ps, egress data) | sign-off 2 | open |
| insertion delay at most 595 ps, skew at most 100 ps | partition registers 253 ps behind the partition pin at SS (budget 180); top trial tree: 670 ps at SS to the partitions' registers, 686 ps to the top's | `runs/ceq_clock_trial.rst` (run 15) | open: over the limit |
| modes func and shift, full scan, clock gating | 2 chains in each partition, 9 at the top; partition chains ordered by clock arrival after the tree; shift simulation passes every chain | `make scan-check scan-sim` (`doc/scan.rst`) | held at placement |
| SLVT at most 35% of cells | 0% at both levels | `make slvt-share` on the placed databases | held |
| outline about twice as wide as tall, partitions in a row on the north edge | die 640 x 310 um; partitions 147.96 um square, 4 um from the north edge | `runs/ceq_placement.rst` | held |
| partition utilization 52% | 52.5% at placement, 54.5% routed and repaired (39,956 cells) | CI flow; route 5 | held at placement |
| channels at most 12 um | 10.008 um | `make floorplan-figures` | held |
| layers: partition M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, sign-off routing check passes | sign-off 2 | open at the top |
| static IR drop at most 3% (top 2.0%, partition 1.0%) | partition: 0.49% VDD and 0.55% VSS, static, at sign-off; top: estimates only, 1.70% VDD and 2.09% VSS | sign-off 2; OpenROAD estimates at placement | held in the partition, open at the top |
| 128 bits a cycle per port | 128.000 (slowest port), also in the bank-0 pattern of DR-16 | bench `test=workload`, `test=banks`, `test=single_queue` | met on RTL |
| one commit every two cycles | 2.000 cycles per commit | bench `test=workload`, `test=hot_key`, `test=limits` | met on RTL |
| acceptance to commit at most 7 cycles | 5 cycles, RTL assertion in every run | bench, all runs | met on RTL |
| decision to first beat at most 12 cycles | at most 12, RTL assertion in every run | bench, all runs | met on RTL |
| planned size 24,000 cells a partition, 15,000 at the top | 31,713 and 20,032 at first synthesis (plan corrected, `QUEUES` = 24); the partition routed and repaired has 39,956 cells | `runs/first_synthesis.rst`, route 5 | reported |

## Status

As of the commit that last changed this file.

Closed: the specification and interface (`doc/`), the protocol models and
the reference model (`make model`), the RTL of both levels, the
self-checking bench (twelve runs, all passing on RTL; lines 99.5%, branches
99.0%; mutants 29 of 30 and 19 of 20 over the whole design, 26 of 30 and 19
of 20 over the partition), the constraints of both modes, synthesis,
floorplans, power grids, placement and scan stitching of both levels, the
partition's clock tree with measured balancing and its chains ordered by
clock arrival, the partition's routing without markers and its repair
stage after routing, the top's clock tree stage under make, and CI
(`make ci`, which runs coverage with the bench).

Open, in the order they block sign-off:

- The top misses setup by 141 ps after its clock tree, on the path from a
  partition's `rd_req_valid` through the bank schedule to `bank_busy`: the
  top needs about 790 ps after the partition pin, and the partition's
  output budget leaves it 660 ps. This calls for an RTL change (the bank
  schedule's depth, or where the read request is registered) or a new
  budget split, so **RTL freeze is not declared**.
- Clock insertion delay is 686 ps at SS to the top's registers on the trial
  tree, over the 595 ps limit (trunk 273 ps against 200, partition 253 ps
  against 180).
- The top's hold at FF misses by 48 ps on the egress pause inputs, which
  reach the partitions with no buffer at the top's ports.
- The top's global route after the tree needed more than 17 extra rounds
  and was stopped; the top has no detailed route, GDS or sign-off run.
- The top's estimated VSS drop (2.09%) is over its 2.0% share.
- Flat timing and the clock report across the hierarchy need both levels'
  final data and have not run.
- Partition sign-off misses, listed with their figures in `signoff/pending`.
- Mutants that no test at the ports can see: two over the whole design and
  four over the partition (*Specification*, section *Verification*).
- Four ports that release a different slot of one regfile bank with every
  message share one bank operation a cycle (DR-16, open).
- The interface does not state the outcome of a register read that meets a
  counter event in the same cycle.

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
| `make LEVEL=ceq_port finish` | repair after routing, fill, netlist, GDS and picture of the partition |
| `make signoff` | both levels to GDS, their whole sign-off runs and the own checks (hours) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level under `build/handoff/` |

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11, and
`rumur` from Debian's packages for `make model`, and `xvfb-run` (Debian's `xvfb`) and ImageMagick's `convert` for the layout pictures of the finishing stage and `make pictures`. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is not
part of the repository.

The documents are in `doc/` (reStructuredText, starting at `doc/index.rst`):
the specification, the interface, the partition and top-level design, the
protocol models, the floorplan, the flow, the integration notes and the
design review. Run records are in `runs/`.
