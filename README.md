# CEQ: conflating egress queue

The CEQ is a four-port conflating egress queue for a market-data
distribution switch. Feed updates arrive as 256-bit beats, are stored once in
a shared message buffer of 1,024 slots, and are queued by reference for up to
96 subscribers, 24 on each egress port. A subscriber queue holds at most one
waiting message per instrument key: a newer update replaces the older one in
place. Each egress port sends 128 bits a cycle. The block is built in ASAP7
at 833.3 MHz as a top level `ceq` with four hardened partitions `ceq_port`,
40 SRAM macros in all.

![placed top level](runs/ceq_place.png)

The placed top level `ceq` (run 9 of `runs/ceq_placement.rst`): the four
partitions in a row on the north edge, the eight buffer banks in back-to-back
pairs across the middle, the slot manager's regfiles in the south centre.

The design is **not signed off**. Both levels are synthesized, scan-stitched
and placed; the partition's clock tree is built and its routing has started;
no level has a routed database, GDS or whole sign-off run yet.

## Targets and results

Figures are from the runs named; "placed" means timing at SS with
placement parasitics and an ideal clock, which is not a sign-off figure.

| target (the specification's) | measured | run | state |
|---|---|---|---|
| core clock 833.3 MHz (1.2 ns) at SS, 0.63 V, 100 C | partition placed WNS +6.6 ps; top placed WNS -55.3 ps | partition: CI flow at commit 6b87c79; top: `runs/ceq_placement.rst` run 9, repeated with the committed flow | open: no routed timing |
| hold also at FF | partition after clock tree: worst hold +4.6 ps at FF, after 6,698 hold buffers | partition cts run 5 (`doc/backend.rst`) | open: no routed timing |
| register clock 125 MHz, asynchronous; scan shift 100 MHz | constrained in both modes; early sign-off passes sdc, constrained and exceptions at both levels | CI `early`, `early-port` | open: not timed after routing |
| uncertainty 36 ps setup, 8 ps hold | in both SDC files | CI `early`, `early-port` | held |
| ingress 480/540 ps, egress 600/420 ps, register port 3.6 ns | port budgets by `at_mean_arrival` | CI `early` | open: not timed after routing |
| insertion delay at most 595 ps, skew at most 100 ps | partition alone: mean insertion about 296 ps at SS from its clock pin, registers spread over about 90 ps | partition cts run 5 (`doc/backend.rst`) | open: over the 180 ps and 40 ps partition budgets; top tree not built |
| modes func and shift, full scan, clock gating | 2 chains in each partition, 9 at the top, every flop a scan flop; shift simulation passes every chain | `make scan-check scan-sim` (`doc/scan.rst`) | held at placement |
| SLVT at most 35% of cells | 0% at both levels (no SLVT repair yet) | `make slvt-share` on the placed databases | held at placement |
| outline about twice as wide as tall, partitions in a row on the north edge | die 640 x 310 um; partitions 147.96 um square, 4 um from the north edge | `runs/ceq_placement.rst` | held |
| partition utilization 52% | 52.5% | CI flow at commit 6b87c79 (52.3% in `make floorplan-figures` on run 7) | held |
| channels at most 12 um | 10.008 um | `make floorplan-figures` | held |
| layers: partition M1-M6, top M1-M7, M8-M9 power | set in the flow; checked on the placed partition | `make check-floorplan` | open: nothing routed at the top |
| static IR drop at most 3% (top 2.0%, partition 1.0%) | estimates only: partition 0.5%, top 1.70% VDD and 2.09% VSS | OpenROAD estimates at placement (`doc/flow.rst`, `runs/ceq_placement.rst`) | open: top VSS over its share; no sign-off figure |
| 128 bits a cycle per port | 128.000 (slowest port) | bench `test=workload`, also `test=banks` and `test=single_queue` | met |
| one commit every two cycles | 2.000 cycles per commit | bench `test=workload`, `test=hot_key` | met |
| acceptance to commit at most 7 cycles | 5 cycles, RTL assertion in every run | bench, all runs | met |
| decision to first beat at most 12 cycles | 6 cycles without a bank wait, at most 12, RTL assertion in every run | bench, all runs | met |
| planned size 24,000 cells a partition, 15,000 at the top | 31,713 and 20,032 at synthesis (plan corrected, `QUEUES` = 24) | `runs/first_synthesis.rst` | reported |

## Status

As of the commit that last changed this file.

Closed: the specification and interface (`doc/`), the two protocol models
and the reference model (`make model`), the RTL of both levels, the
self-checking bench (twelve runs, all passing; line coverage 99.8%, branch
coverage 99.1%; mutants 27 of 30 and 19 of 20 caught), the constraints of both
modes, synthesis, floorplans, power grids, placement and scan stitching of
both levels, and CI (`make ci`).

Open, in the order they block sign-off:

- The top does not route yet: 4,672 global-route overflows where the read
  crossbar, the write bus and the partition signals cross the middle bank
  pairs (design review DR-13). The fix is a crossbar built by bank pairs, an
  RTL change.
- The top's worst placed path (-55.3 ps) is the write buffer's bank select to
  the outer banks' write data; it needs a register stage or an earlier decode.
- The partition's clock tree spreads its registers over about 90 ps with a
  mean insertion of about 296 ps, against 40 ps and 180 ps in the budget;
  the early small gated groups also cost 6,698 hold buffers. The top's trunk and
  H-tree are designed (`doc/floorplan.rst`) but not built.
- Routing, finishing, GDS, views from the routed partition, the whole
  `signoff run` of both levels, flat timing and the clock report across the
  hierarchy have not run to the end. `make flat-timing` and
  `make clock-tree-report` fail for want of final netlists and parasitics.
- The top's estimated VSS drop (2.09%) is over its 2.0% share.
- Four mutants survive (a write-buffer entry that no run fills, the reset
  value of a release slot, the top's read forecast for one port, and a ring
  row rewrite that looks equivalent); the bars are met, and each still wants
  a better test.
- The bench's random-slot phase sends one-row messages only; full throughput
  with two-row messages mixed in was shown on a variant of the bench
  (`runs/bench_throughput.rst`), not in the committed runs.
- RTL freeze is not declared, since the top's routing needs an RTL change.

CI (`make ci`) took about 22 minutes on a clean checkout
(`runs/ci.rst`), slightly more than the 20 aimed at.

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

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11, and
`rumur` from Debian's packages for `make model`. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is not
part of the repository.

The documents are in `doc/` (reStructuredText, starting at `doc/index.rst`):
the specification, the interface, the partition and top-level design, the
protocol models, the floorplan, the flow, the integration notes and the
design review. Run records are in `runs/`.
