# CEQ: conflating egress queue

The CEQ is a four-port conflating egress queue for a market-data
distribution switch. Feed updates arrive as 256-bit beats, are stored once in
a shared message buffer of 1,024 slots, and are queued by reference for up to
96 subscribers, 24 on each egress port. A subscriber queue holds at most one
waiting message per instrument key: a newer update replaces the older one in
place. Each egress port sends 128 bits a cycle. The block is built in ASAP7
at 833.3 MHz as a top level `ceq` with four hardened partitions `ceq_port`,
40 SRAM macros in all.

![routed partition](runs/ceq_port_balance.png)

The routed, repaired and balanced partition `ceq_port` (route 10 with the
balance stage, finished, of `runs/ceq_port_balance.rst`, on the changed
RTL): pool banks in the west and east columns, the two index banks back to
back in the centre, queue registers and the egress buffer in the north
part. It draws 37.73 mW at TT on the workload run (sign-off 14's power
check, an estimate, since the SRAM models are typical only).

The design is **not signed off**: the partition is, the top is not. The
RTL changed after the layouts of the earlier sessions (commits deb4e0f and
e106628, `runs/rtl_rates.rst`): the port's round robin no longer passes
over a queue held for one cycle, and the ingress takes one update every two
cycles with each port's queue drawn at random, through eight update
records and six write buffer entries.

The partition was built again on the changed RTL (`runs/ceq_port_route10.rst`)
and its clocks balanced by a new stage (`runs/ceq_port_balance.rst`). Its
whole sign-off run, sign-off 14 (`runs/ceq_port_signoff14.txt`), gives
SIGNOFF PASS with 27 checks: +2.3 ps of setup at SS, +4.1 ps of hold at FF,
port registers within 30.7 ps of the mean clock arrival at SS (limit 60),
clock slew 54.3 ps at TT (limit 60), IR drop 0.47%, 39,145 cells at 54.2%
utilization, and the bench, coverage, mutants and gate-level runs.

The top has been routed and repaired on the changed RTL but not finished
or signed off. Its rebuild on the partition's final views
(`runs/ceq_run28.rst`) reached its global route with no overflow, and its
detailed route converged to no marker at -133.2 ps of setup at SS and
-27.6 ps of hold at FF. Its repair stage ended, on its own extraction, at
-31.3 ps of setup at SS, -12.5 ps of hold at SS and -19.9 ps at FF, with
293 pins over the slew limit at SS; these are flow figures, not sign-off
figures. Its balance stage, which now keeps from its repairs the nets whose
global routes RSZ-0074 rejects, ends with no router marker at -4.6 ps of
setup at SS, +10.6 ps of hold at SS and +2.0 ps at FF on its own
extraction, with the port registers within -28.9 to +33.4 ps of the mean
clock arrival at SS (flow figures). Its figures below (run 27 and the partial sign-off 11,
`runs/ceq_run27.rst`; run 26 and sign-off 10, `runs/ceq_run26.rst`) are of
the RTL before the change, with three update records and four write buffer
entries, and stand until the top's rebuild reaches them again.

## Targets and results

Figures are from the runs named. "Placed" means timing at SS with placement
parasitics and an ideal clock, which is not a sign-off figure.

| target (the specification's) | measured | run | state |
|---|---|---|---|
| core clock 833.3 MHz (1.2 ns) at SS, 0.63 V, 100 C | partition: +2.3 ps at sign-off (changed RTL); top: -78.1 ps (22 endpoints) in sign-off 11's partial run on run 27, -140.1 ps at sign-off on the routed top before repair (the cut mask's popcount into `u_slot_manager.allocate_count`, 164 ps of it clock skew); flat timing the same on run 26 | partition: sign-off 14 (`runs/ceq_port_balance.rst`); top: sign-off 11, partial (`runs/ceq_run27.rst`), sign-off 10 and `make flat-timing` (`runs/ceq_run26.rst`) | met in the partition, open at the top |
| hold also at FF | partition: +4.1 ps at sign-off (changed RTL); top: every hold item passes in sign-off 11's partial run on run 27, -2.6 ps at sign-off before repair; flat timing -6.0 ps at FF and -12.5 ps at SS (`in_data` to top registers, a reference-register artefact of the flat script, `runs/ceq_run27.rst`) | sign-off 14; sign-off 11, partial; sign-off 10 and `make flat-timing` | met in the partition, open at the top until a whole sign-off run |
| register clock 125 MHz, asynchronous; scan shift 100 MHz | constrained in both modes; sign-off's sdc, constrained, exceptions and crossings checks pass on the routed partition and on the routed top | sign-off 14; sign-off 10 | held |
| uncertainty 36 ps setup, 8 ps hold | in both SDC files | sign-off sdc check | held |
| ingress 480/540 ps, egress 600/420 ps, register port 3.6 ns | port budgets by `at_mean_arrival`; partition port registers within 30.7 ps of the mean at SS (25.6 at TT, 22.6 at FF), none over 60; top: 1 of 1,191 port registers at 60.2 ps (`u_reset.core_synced`) | sign-off 14; sign-off 10 | met in the partition, open at the top |
| insertion delay at most 595 ps, skew at most 100 ps | flat, every register at SS: 678.1 ps, skew 161.6 ps (top registers 531.1 to 678.1 ps, partitions 516.5 to 612.8 ps); at FF 429.5 ps, skew 80.6 ps | `make clock-tree-report` on sign-off 10's data (`runs/ceq_run26.rst`) | open: over the limit at SS |
| modes func and shift, full scan, clock gating | 2 chains in each partition, 9 at the top; chains of both levels ordered by clock arrival after the tree; shift simulation passes every chain | `make scan-check scan-sim` (`doc/scan.rst`) | held at placement |
| SLVT at most 35% of cells | 0% at both levels | `make slvt-share` on the finished netlists (sign-off 10's top, before any repair) | held |
| outline about twice as wide as tall, partitions in a row on the north edge | die 640 x 320 um; partitions 147.96 um square, 3.98 um from the north edge | `runs/ceq_placement.rst`, top run 25 | held |
| partition utilization 52% | 52.5% at placement, 54.2% routed, repaired, balanced and finished (39,145 cells, changed RTL) | CI flow; route 10 with the balance stage (`runs/ceq_port_balance.rst`) | held at placement |
| channels at most 12 um | 10.008 um | `make floorplan-figures` | held |
| layers: partition M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, top on M2-M7; sign-off routing check passes at both | sign-off 14; sign-off 10 | held |
| static IR drop at most 3% (top 2.0%, partition 1.0%) | partition: 0.47% (VSS) at sign-off, 37.73 mW; top: 4.14% VDD and 4.04% VSS at sign-off, at the workload's power (269.6 mW); 1.38% VDD and 1.48% VSS (270.9 mW) in sign-off 11's partial run on run 27 | sign-off 14; sign-off 10; sign-off 11, partial (`runs/ceq_run27.rst`) | held in the partition; at the top failed in sign-off 10, held in sign-off 11's partial run |
| 128 bits a cycle per port | 128.000 on the slowest backlogged port, with each port's queue drawn at random for every update, also in the bank-0 pattern of DR-16; a port with no backlog fed only by fresh updates sends 15,994 to 15,998 beats in 16,000 cycles (127.952 to 127.984 bits a cycle, at least 0.9995 beats a cycle asked), a lag of a few late messages and not a lower rate | bench `test=workload`, `test=banks`, `test=single_queue` (phase `fresh_port`) on commit 6f4f373, seeds 1 to 8 (`runs/rtl_rates.rst`); sign-off 14 | met on RTL |
| one commit every two cycles | 2.000 cycles per commit, 2,000 updates in 4,000 cycles with `in_ready` high in every cycle (queues drawn at random) | bench `test=workload`, `test=hot_key`, `test=limits` on commit 6f4f373 | met on RTL |
| acceptance to commit at most 7 cycles | 5 cycles, RTL assertion in every run | bench, all runs | met on RTL |
| decision to first beat at most 12 cycles | at most 12, RTL assertion in every run | bench, all runs | met on RTL |
| planned size 24,000 cells a partition, 15,000 at the top | 31,713 and 20,032 at first synthesis (plan corrected, `QUEUES` = 24); the partition routed and repaired has 38,862 cells, the top 45,357 placed | `runs/first_synthesis.rst`, route 8, the top's rebuild (`runs/ceq_rebuild.rst`) | reported |

## Status

As of the commit that last changed this file.

Closed: the specification and interface (`doc/`), the protocol models and
the reference model (`make model`), the RTL of both levels, the
self-checking bench (twelve runs, all passing on the changed RTL; lines
99.5%, branches 99.0%, mutants 29 of 30 and 19 of 20 over the whole design
in `make bench`, `runs/rtl_rates.rst`), the constraints of both modes,
synthesis, floorplans, power grids, placement and scan stitching of both
levels, the partition to GDS with the top's budgets and its whole sign-off
on the changed RTL (sign-off 14, SIGNOFF PASS), the clock balance of port
registers on the routed layout (the balance stage), the last hold misses of
a repaired layout by threshold swaps that change no wire (the trim stage,
`doc/backend.rst`), the top's clock tree on the partition's final views
with hold met after it, and CI (`make ci`, which runs coverage and mutants
with the bench).

Open, in the order they block sign-off:

- The top is built again on the changed RTL (the partition's final views,
  eight update records and six write buffer entries at the top). Its
  synthesis grew from 22,395 to 25,278 cells. Its rebuild
  (`runs/ceq_run28.rst`) is routed with no marker and repaired: -31.3 ps of
  setup at SS, -19.9 ps of hold at FF and 293 slew misses at SS on the
  repair stage's own extraction. The balance stage's setup repair stopped
  with RSZ-0074 (the global routes of a net it changes do not form a tree
  to all its pins). The stage now keeps each net that RSZ-0074 names, with
  its driver, from its repairs, and leaves out buffering, gate cloning and
  buffer removal in turn when a kept net is named again (commit 44dbce0);
  a new global route of the named nets did not mend them. On run 28 the
  setup repair then went from -31.3 ps to +0.66 ps on its own parasitics,
  with three nets kept and all three moves left out, and the hold repair
  added 161 buffers. Its detailed route ended with no marker after 7
  passes, and on the stage's own extraction the top reads -4.6 ps of setup
  at SS, +10.6 ps of hold at SS and +2.0 ps at FF. The trim stage found no
  hold miss, and the top is finished (`runs/ceq_run28.png`). Its whole
  sign-off run (sign-off 15) was stopped before its end, after 93 minutes,
  so it gave no verdict: the 16 checks that finished passed (among them
  bench, gatesim, mutants, lvs, drc and macros), and routing, power, ir,
  slack, clocks, electrical and the constraint checks did not finish.
  The top's sign-off, `make flat-timing` and `make clock-tree-report` on
  the finished top are still to run. Causes read on the repaired top: the
  write buffer's gated clock trees put its registers up to 80 ps after the
  mean (181 ps behind the gate), so write data into the outer banks lose
  that much; the data then cross to banks 7 and 0 through long strings of
  placement buffers; hold misses sit on write buffer registers whose clock
  the repair stage delayed; and the slew misses are long wires (driver
  resizing cannot shorten them, and `repair_design` buffers them without
  extracted parasitics) and the scan and test enables into partitions and
  the ingress header gate. Unlike run 27, the banks are not early on the
  routed tree (549.8 to 611.0 ps against a mean of 577.6 ps at SS).
- A port fed only by fresh updates lags by a few messages: each write of
  an ingress row that waits longer than every earlier one while reads hold
  its banks delays all later offers by two cycles, and a port with no
  backlog never makes them up (`runs/rtl_rates.rst`). Its rate over 16,000
  cycles is 0.99963 to 0.99988 beats a cycle, within the bench's bar.
- The top's repair (`runs/ceq_run27.rst`). Run 27 repairs once on the
  global routes, with SLVT for combinational cells from the tree stage on,
  and reached its repair stage at -102.0 ps of setup (SS), -11.8 ps of
  hold (FF) and 1,099 slew misses, against -140.1 ps, -2.6 ps and 1,470 in
  run 26. A second round on the global routes stopped with GRT-0228 in the
  incremental global route, and one round leaves the route stage 50 ps
  worse than the global routes showed. The repair stage now keeps
  threshold swaps in place, moves clock drivers that stand far from their
  loads and gives early registers clock delay buffers. On run 27 it met
  setup and hold on its own parasitics (1,753 cells changed, 149 swaps in
  place, 2,287 nets rerouted), and its detailed route converged with no
  DRT-1231 in 63 minutes, but on the new routes setup read -78.1 ps at SS,
  hold +0.1 ps at FF, and 518 pins missed the slew limit (289 partition
  input pins on `rd_rsp_data`, 114 inputs of `repair_design`'s own wire
  buffers, which it places without extracted parasitics). The worst paths
  end at the buffer banks, which run 27's routed tree clocks about 95 ps
  before the registers' mean where the tree stage meant a 20 ps lead (run
  28's routed tree clocks them at most 28 ps early).
- Sign-off 10 (`runs/ceq_signoff10.txt`) on the top finished without
  repair failed slack, slew, clock slew at TT and port skew. Sign-off 11's
  partial run on run 27 (`runs/ceq_run27.rst`) still fails setup at SS
  (-78.1 ps, 22 endpoints into the banks), slew (229 pins at SS), port
  skew at SS (78.2 ps against 60: the ingress registers now come late,
  and the repair stage delays only early registers) and clock slew at TT
  (77.1 ps on 6 pins, worst `u_reset.u_reg_sync.stage1`).
- The top's IR drop, 4.14% on VDD and 4.04% on VSS in sign-off 10, was
  mended in run 27 (`runs/ceq_run27.rst`): the regfiles fed from M6 straps
  16.2 um apart, a row of cells below the banks whose VSS rail had no via
  over 73 um, and M8 pairs 10 um apart. Sign-off 11's partial run on run 27
  reads 1.38% on VDD and 1.48% on VSS (270.9 mW), within the 2.0% share,
  and the pending row was removed; a whole run has still to confirm it.
- Clock insertion delay and skew at SS over every register of the flat
  design: 678.1 ps (limit 595) and 161.6 ps (limit 100), on sign-off 10's
  data; the top's own registers span 531.1 to 678.1 ps, the partitions'
  516.5 to 612.8 ps. At FF both pass (429.5 and 80.6 ps). Earlier
  attempts: trunk on M4 and M5 (run 20: 668 ps to the top's registers);
  clock nets from M5 up (probe 23c: partition pins 52 to 75 ps earlier,
  setup 42 ps worse), the setting used since; SLVT clock buffers (-52 ps
  in a probe, not taken, since the plan keeps clock buffers LVT).
- Flat timing (`make flat-timing`, first run, sign-off 10's data) reads hold
  -12.5 ps at SS and -6.0 ps at FF on paths from `in_data` to top
  registers, where sign-off's timing of the top reads +31.1 and -1.1 ps on
  the same path. Analysed in run 27's record: the two differ only in the
  reference register of the ingress input delays. The flat script runs in
  `sta`, where the mean clock arrival also takes the partitions' registers,
  so its reference was a partition register 43.6 ps earlier at SS. Sign-off's
  figure is the one that holds the specification's port budgets. The flat
  script now takes its reference over the top's own registers alone
  (*Measurements*, *Flat timing*); on run 28's routed top before repair it
  chose a register at the top's mean of 370.9 ps at FF, where the mean over
  every register is 395.9 ps. It has not yet run on a finished top.
  Shift mode missed hold by 6.9 and 4.4 ps on sign-off 10's data.
- Port buffers: 672 top ports meet partition pins with no buffer at the
  top. Sign-off's electrical check reads each partition as a macro and
  cannot see the partition's own port buffers, so this item is a tool
  matter in `signoff/pending` (tried again with signoff 1.6d in sign-off
  10, unchanged), and `make partition-ports` stands in (one pin each,
  within 5 um, behind a buffer inside the partition or unread there; it
  passes on run 26's top and fails on a record whose buffers are gates).
- On previews and on the final views the 34 um strip cost placement timing
  (9 and 48 ps), in paths of the south centre away from the strip; no cause
  was found.
- The partition's repair stage routes the whole level again after a
  DRT-1231, which the repairs of routes 8 and 9 met on a flop they had not
  touched; it then took about two hours on the old machine (43 minutes in
  route 9), and the trim stage fixed the hold miss of
  -0.39 ps that the new routes left.
- `make signoff` has not yet run clean from a checkout in one go: the
  partition's sign-offs 9 and 13 and the top's sign-off 10 ran on builds
  made stage by stage, the top's through the finishing stage without its
  repair stage. Route 10's repaired database came from its repair stage
  and one marker round run by hand, which the repair stage has scripted
  since; its stamp was written again for that script
  (`runs/ceq_port_balance.rst`).
- The design check runs in CI on the partition only, since CI places only
  the partition. On the placed top (run 20) it passes since it takes a macro
  input as an endpoint only where the macro's timing view checks it, and
  `make signoff` runs it at the top.
- Surviving mutants: two over the whole design (`make bench`) and five
  over the partition (sign-off 14), listed in `runs/rtl_rates.rst` and
  `runs/ceq_port_signoff14.txt`. Both checks pass their bars. Each
  survivor changes nothing at the top's ports, as argued in
  *Specification*, section *Verification*, and a copy of the bench that
  hashed every top output at every clock edge saw no difference with any
  of them (twelve runs, seeds 1 and 2), so no test is written for them.
- The bench's twelve runs took 45 s in all in sign-off 14, where the
  command asks under 40 s (a note, not a failure); that run shared the
  machine with the top's detailed route. Run alone, one after another,
  they took 27.2 to 28.0 s (seeds 1 and 2).
- Four ports that release a different slot of one regfile bank with every
  message share one bank operation a cycle (DR-16, not fixed, a limit of
  the slot manager's memories).
- The bench is written for any `QUEUES` from 24 to 32, but with 32 its
  `banks` run fails in phase `bank_pattern`, which puts more messages into
  one port than its pool holds (DR-22, a fault of the bench; the design is
  built with 24).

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
| `make LEVEL=ceq_port finish` | repair after routing, clock balance of the port registers (`balance`), threshold swaps for the last hold misses (`trim`), fill, netlist, GDS and picture of the partition |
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
