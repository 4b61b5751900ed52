Scan
====

The CEQ is full scan. Synthesis maps every flop to ``DFFHQNx1_ASAP7_75t_L``,
and the floorplan stage swaps each one for the scan flop
``SDFHx1_ASAP7_75t_L`` with its SE pin on ``scan_en``. The clock gates are
``ICGx1_ASAP7_75t_L`` cells whose SE pin takes ``scan_en`` in the RTL, so every
gated register is clocked while shifting. The chains are stitched after
placement by ``flow/scan.tcl``, which orders the flops of each chain by their
placed location, and the chains of the clk domain are ordered again by
clock arrival once each level's tree is built. The stage reads ``build/LEVEL/place.odb`` and writes
``build/LEVEL/scan.odb``, which the clock tree stage reads, and the netlist
``build/LEVEL/scan/LEVEL.v``.

The scan flop has only an inverted output (QN), so every flop of a chain
inverts. A chain of L flops delivers at ``scan_out`` the bit that entered at
``scan_in`` L shift cycles earlier, inverted when L is odd. No flop has an
asynchronous reset, so a chain needs no reset control while shifting.
``test_mode`` holds both synchronized resets inactive.

Chains
------

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - runs from, to
     - contents
     - clock
   * - ``ceq_port``
     - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - the western half of the partition's flops
     - ``clk``
   * - ``ceq_port``
     - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - the eastern half
     - ``clk``
   * - ``ceq``
     - i (0 to 7)
     - ``scan_in[i]``, ``scan_out[i]``
     - chain i mod 2 of partition ``u_port``\ (i / 2), then an eighth of the
       top's ``clk`` flops
     - ``clk``
   * - ``ceq``
     - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - every ``reg_clk`` flop
     - ``reg_clk``

Every chain stays in one clock domain, so no chain needs a lockup latch. A
flop belongs to the clock port that its CLK pin reaches through buffers and
clock gates, so the registers behind a clock gate join the ``clk`` chains. The
flops of a domain are shared out equally among its chains, so the two chains
of a partition, and the eight core chains of the top, are of nearly equal
length.

Ordering
--------

The flops of a domain are sorted by x and cut into equal shares, one for each
chain. The shares are handed to the chains in the order of their anchor pins
from west to east. The anchor is the chain's ``scan_in`` pin in the partition
and the partition pin that the chain enters at the top, so the westmost top
share follows ``u_port0``.

Within a share the flops are taken in horizontal bands, west to east in one
band and east to west in the next. For n flops spread evenly over an area A,
a band of height h costs about 1/(ρh) of horizontal and h/3 of vertical wire
per flop, where ρ = n/A. The sum is smallest at h = √(3A/n), which the stage
uses, with one row as the least height. This gives about 1.6 um of wire per
flop in the partition. At the top it is about 3 um. There the scan pins sit in
the southwest corner, far from most shares, and a share can hold two groups
of flops in different channels, which every band then joins. The nets from
the top's ``scan_in`` pins to the partitions' ``scan_in`` pins, and from the
last flop of each share back to the ``scan_out`` pins, run between the
southwest corner and the partitions.

Both partition chains have their ports on the south edge (``scan_in[0]`` and
``scan_out[0]`` at the west end of the western pin row, ``scan_in[1]`` and
``scan_out[1]`` at the east end of the eastern one). Each partition chain
therefore runs north through one column of its share and south through the
other, starting in the column nearer its ``scan_in`` pin. The top's core
chains enter their partition first, as the RTL connects the partition's
``scan_in`` pins to the top's ``scan_in`` ports, leave it at its ``scan_out``
pin on the partition's south edge, and run south through their share to the
``scan_out`` port. Until sign-off 7 they ran through the share first and into
the partition last; the partitions' ``scan_in`` pins were then fed by top
flops, which the equivalence and RTL checks of sign-off take as a change of
the design, since ``[[inserted]]`` names top ports only (runs/ceq_route.rst). Chain 8 turns like a partition chain, since its ports
and the register block are both in the southwest.

The first stage of a two-flop synchronizer (``stage1`` in ``ceq_sync``) is
always put in the chain directly ahead of its second stage, so that its
output reaches only that flop and no chain ends on it. The second stage is
found as the flop whose D input the first stage's output reaches through
inverters and buffers.

Order by clock arrival
----------------------

Once a level's clock tree is built and balanced, and before hold repair,
``flow/scan_order.tcl`` stitches its chains again: both partition chains,
and the top's part of core chains 0 to 7, which starts at a partition's
``scan_out`` pin instead of a port. Chain 8 runs in ``reg_clk`` and keeps its
location order. Each
chain keeps its flops, its ports and its synchronizer pairs. It is grown from
its ``scan_in`` pin (at the top, from the partition's ``scan_out`` pin), one
flop at a time: the next flop is the one within
15 um of the last whose cost is lowest. The cost is the link's length in um
plus 1 um for every picosecond of derated skew over 3 ps, where the derated
skew is the capture flop's clock arrival at FF less the launch flop's, plus
the 5% derate of both clock paths below the net where they part. Links inside
one leaf net are therefore nearly free, and links between branches that part
near the root are avoided.

In the location order, 3,484 of the partition's 4,771 hold buffer chains
ended on an SI pin, because neighbouring flops often hang on different
branches. On the same tree the new order needs 3,241 hold buffers instead of
6,100, for 16.6 mm of stitch wiring instead of 11.8 mm, and the global
route's wire length stays the same (357 mm). A weight of 2 um a picosecond
saves about 500 more hold buffers for 2.5 mm more wiring. A strict tree order
removed nearly every shift hold buffer but detoured through the channels
beside the index banks, and global routing then lost 250 ps of setup.

Stitching
---------

Each flop's SI pin is connected to the QN net of the flop before it. The
chain's first SI pin takes the net that the ``scan_in`` port drives (through
its input buffer where placement added one). At the top, the partition's
``scan_in`` pin keeps the port's net, the partition's ``scan_out`` pin drives
the first top flop of chain i, and the last one drives ``scan_out[i]``.

The RTL ties every ``scan_out`` low. The stage follows each ``scan_out`` port
back through buffers to its tie cell, removes the tie and connects the chain
end to the tie's load. Where the tie drove the port directly, a
``BUFx2_ASAP7_75t_R`` takes the tie's place next to the pin.

The stage then runs ``repair_design`` with ``scan_en`` and ``test_mode``
released from case analysis, as placement does, so that the added SI loads
and the long top-level nets between the southwest scan pins and the
partitions are buffered. Detailed placement legalizes the new buffers.

``build/LEVEL/reports/scan.rpt`` gives the worst setup slack before and after
stitching, the stitch wiring and the cells added, and ``scan_electrical.rpt``
lists any slew, capacitance or fanout violation that is left. The added SI
loads on the QN nets cost a few picoseconds of setup slack, which the timing
repair after the clock tree recovers with the rest.

Chain check
-----------

``tests/scan/check_chains.tcl`` traces every chain in a database from its
``scan_in`` port, through buffers, SI pins and QN nets, to its ``scan_out``
port, and writes ``build/LEVEL/reports/scan_chains.rpt``. ``make scan`` runs
it after the stage. It fails when:

- a net on a chain reaches no scan load, or more than one;
- a chain ends at another output than its own ``scan_out``, or enters a flop
  twice;
- a top chain i does not pass through ``scan_in[i mod 2]`` of ``u_port``\ (i / 2),
  passes a top flop before it, or chain 8 enters a partition;
- a chain passes flops of two clock ports, or ends on a synchronizer's first
  stage;
- a flop is not a scan flop, or is in no chain;
- the SE pin of a scan flop or clock gate is not driven from ``scan_en``;
- the design holds a latch other than the clock gates.

``make LEVEL=ceq scan-check-fault`` moves the first top flop of chain 0
ahead of ``u_port0`` in a copy of the stitched top
(``tests/scan/late_partition.tcl``), and the target fails unless the check
reports that chain as entering its partition late.

The memories are macros and have no scan. They are counted in the report and
are outside every chain, as are the partitions at the top, whose chains are
traced through. No other exception is expected. At the top, the check reads
the partition's chain report and adds each partition chain's length to the
chain that passes through it.

Shift simulation
----------------

The bench (``tests/scan/scan_port_tb.sv`` and ``tests/scan/scan_top_tb.sv``)
simulates the stitched netlist with Verilator. It runs in shift mode, with
``test_mode`` and ``scan_en`` high, the resets inactive and every functional
input low. ``clk`` and ``reg_clk`` both run at 10 ns, ``reg_clk`` 2.5 ns
behind. Cells are modelled from the functions in the kit's Liberty
(``tests/scan/cell_models.tcl``), the clock gate, whose Liberty has no
function, by ``tests/scan/scan_models.v``, and the memories by stubs whose
outputs stay low. Taps and fill have no function and are left out of the
copy that is simulated. Every flop starts at a random value.

``tests/scan/scan_shift.sv`` drives each chain for its length plus 256 cycles
with 0, 0, 1, 1 followed by a pseudo-random sequence that differs from chain
to chain. From cycle L on, every output bit must equal the input bit of L
cycles before, inverted when L is odd, where L is the chain's length from the
chain report. The bench prints for every chain the length, the latency at
which the output actually repeats the input, and the bits compared, then
``scan: N passed, N failed``. ``make scan-sim`` passes only when every chain
passes.

``make scan-sim-fault`` swaps the SI nets of two scan flops in a copy of the
netlist (``tests/scan/break_chain.tcl``). Both chains through them change
length or content, so the simulation must report failures, and the target
fails if it does not.

The shift simulation shows that every chain is connected in the order and at
the length that the check found, that each flop inverts once, and that the
scan enables and the clock gates' test enables are wired. It does not show
capture, shift timing (cells have no delay), the logic around the memories,
or fault coverage, which needs an ATPG run that the project does not have.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make LEVEL=ceq_port scan``
     - stitches the level and checks the chains
   * - ``make LEVEL=ceq_port scan-check``
     - prints the chain report, and checks the database first when it or the
       check has changed
   * - ``make LEVEL=ceq_port scan-sim``
     - simulates the stitched netlist, at the top with the partition's
   * - ``make LEVEL=ceq_port scan-sim-fault``
     - simulates a copy with a broken chain and expects it to fail

``SCAN_STAGE=final`` points the check and the simulation at the finished
layout (``build/LEVEL/final/LEVEL.odb`` and ``LEVEL.v``), whose report is
``reports/scan_chains_final.rpt``. The top's targets need the partition's
chain report and netlist of the same stage.

Timing in shift mode
--------------------

The shift paths run from QN straight to the next SI pin, with no logic, so
they have little hold margin. With ideal clocks and placement parasitics the
worst SI hold slack of the partition at the fast corner is about 15 ps, less
than the 40 ps of skew allowed inside a partition. Once the tree is built,
the order by clock arrival keeps most links inside one leaf. In the functional mode the
SDC holds ``scan_en`` at 0, which leaves these paths untimed, so the hold
repair after the clock tree releases ``scan_en`` from case analysis to repair
them too. The ``scan_in`` inputs have a minimum input delay of 0 and are
repaired like every other input.

Sign-off
--------

The sign-off configuration of each level lists the scan ports as inserted at
layout, with ``scan_en`` and ``test_mode`` held at 0, so that equivalence
compares the functional mode and does not compare ``scan_out``.
