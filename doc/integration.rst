Integration notes
=================

The CEQ is handed over as one hard block, ``ceq``, in ASAP7. Its four
partitions (``ceq_port``, instanced as ``u_port0`` to ``u_port3``) are
hardened on their own and placed inside it. The chip sees only the top
level. A market-data switch carries six copies, each serving four egress
ports. The function, budgets and floorplan are in *Specification*, and the
port and register behaviour in *Interface*.

Views
-----

Every view is built by make from the checkout and the installed tools, and
none is committed. The partition's views serve the top only.

.. list-table::
   :header-rows: 1

   * - view
     - ``ceq`` (for the chip)
     - ``ceq_port`` (for the top)
   * - synthesized netlist
     - ``build/ceq/synth/ceq.v``
     - ``build/ceq_port/synth/ceq_port.v``
   * - routed database
     - ``build/ceq/final/ceq.odb``
     - ``build/ceq_port/final/ceq_port.odb``
   * - layout (GDS)
     - ``build/ceq/final/ceq.gds``
     - ``build/ceq_port/final/ceq_port.gds``
   * - abstract (LEF)
     - from the finishing stage
     - ``build/ceq_port/views/ceq_port.lef``
   * - timing model (Liberty, SS, TT and FF)
     - from the finishing stage
     - ``build/ceq_port/views/ceq_port_SS.lib`` and the same for TT and FF
   * - final netlist and parasitics (SPEF)
     - from the finishing stage
     - from the finishing stage
   * - constraints (SDC)
     - ``constraints/ceq.sdc``
     - ``constraints/ceq_port.sdc``

Each stage runs as ``make LEVEL=ceq_port STAGE`` or ``make LEVEL=ceq STAGE``,
and ``make views`` writes the partition's LEF and Liberty for the top. The
stages are described in *Flow*, section *Stages*. Each Liberty file is
written in a session with its one corner loaded, from constraints without a
driving cell on the clock. Written otherwise, every corner gets the slow
clock-to-output and the fast view hides hold misses at the next level up.
The macros' own views (``fakeram7_256x256``, ``fakeregfile_128x64``,
``fakeram_256x64`` and ``fakeram_256x128``) come from the PDK. The
regfile's simulation model is the project's own, because the one in the PDK
has the wrong ports.

The SDC reads the variable ``MODE`` (``func`` or ``shift``) and gives the
constraints of that mode. The block's timing paths begin and end at its own
registers and ports. Paths inside a partition are timed at the partition's
level and reach the top through its Liberty view.

Ports and timing
----------------

Every top port is timed with a ``BUFx4_ASAP7_75t_R`` driving it (for inputs)
and a 5 fF load on it (for outputs), in every mode. Each budget is the time
the chip takes outside the block, counted from the mean clock arrival at the
block's registers. The block's insertion delay is therefore not charged to
the chip. Minimum delays are 0 at every port, and hold is checked with no
help from outside.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside
     - inside
   * - ``in_valid``, ``in_data``
     - south
     - ``clk``
     - 480 ps
     - 720 ps
   * - ``in_ready``
     - south
     - ``clk``
     - 540 ps
     - 660 ps
   * - ``egP_ready``, ``egP_pause``
     - north
     - ``clk``
     - 420 ps
     - 780 ps
   * - ``egP_valid``, ``egP_data``, ``egP_last``, ``egP_queue``
     - north
     - ``clk``
     - 600 ps
     - 600 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - west
     - ``reg_clk``
     - 3.6 ns
     - 4.4 ns
   * - ``reg_ack``, ``reg_rdata``
     - west
     - ``reg_clk``
     - 3.6 ns
     - 4.4 ns

The egress pins of port P lie on the north edge directly above partition P.
``clk`` and ``rst_n`` are on the south edge at the southwest corner, with
the test ports beside them, and ``reg_clk`` and ``reg_rst_n`` are on the
west edge with the register port. The coordinates are in *Floorplan*,
section *Pins*. No path runs through the block from an input to an output,
because inputs reach only flops and outputs come from flops.

Clocks and resets
-----------------

``clk`` runs at 833.3 MHz and enters at the southwest corner. The insertion
delay from that pin to each core register is at most 595 ps at SS, which
lets the chip balance the block with the MACs that it feeds. The budget is
derived in *Specification*, section *Clocking*. ``reg_clk`` runs at 125 MHz
with no phase relation to ``clk`` and enters on the west edge by the
register port. ``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are low
and ``reg_rst_n`` is high.

``rst_n`` and ``reg_rst_n`` are active low and asynchronous. Either can be
asserted and released at any time, alone or together, and each is
synchronized inside in its own domain. A pulse is seen when it covers a
rising edge of the domain's clock. Every core flop leaves reset four ``clk``
cycles after ``rst_n`` rises, and the block is ready for traffic in the first
cycle after that. While ``reg_rst_n`` is low the master must hold
``reg_req`` low. The full behaviour is given in *Interface*, section
*Resets*.

``test_mode`` and ``scan_en`` must be low in functional operation. In the
shift mode both are high and both clocks run at 100 MHz. ``test_mode`` holds
both synchronized resets inactive, and ``scan_en`` also enables every clock
gate.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - chain
     - input and output
     - clock
     - contents
   * - 0 to 7
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - top flops, then chain i mod 2 of partition i/2
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - the register port's ``reg_clk`` flops

The chains are stitched by location at each level and ordered again by
clock arrival once the clock tree is built, chain 8 excepted. Their lengths
come from the flow's scan report and are recorded in the run records. Both
clocks must pulse during shift, since chain 8 is on ``reg_clk``.

In the shift mode the scan ports have 40% of the 10 ns cycle outside the
block. In the functional mode they carry no data, and the block leaves them
10% of the cycle outside, since the core chains end in partitions up to
700 um from their ports.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The chip feeds the block's M9 straps
at bump sites assumed on a 50 um pitch for each rail, and those points are
the sources of the block's static IR analysis. The sites are listed in
*Floorplan*, section *Bumps and IR drop*. The block then keeps its drop
within 3% of the supply on each rail, 2.0% on the top's grid and 1.0% inside
a partition. Drop in the package and in the bumps themselves is outside that
figure. A coarser bump grid, or bumps that reach the straps only at the die
edge, invalidates the drop figure.

The SRAM powers assumed are 5 mW for each ``fakeram7_256x256``, 1 mW for each
``fakeregfile_128x64``, 3 mW for each ``fakeram_256x128`` and 2 mW for each
``fakeram_256x64``, 104 mW for the 40 macros. The logic power is the
sign-off power figure, from the activity of the testbench's workload run at
the full clock.

Layers
------

The block uses M1 to M7 for signals and M8 and M9 for its power grid only.
Partitions route on M1 to M6 and the top crosses them on M7. Every signal
layer is in use over the whole die, and the chip must not route signals
across the block. North and south pins are on M5 and west pins on M4.

Kit update
----------

The kit update bans SLVT flops and SLVT combinational cells below x1 drive,
and raises M1 to M7 wire capacitance by 10% with resistance unchanged. Flops
and clock buffers are never SLVT in the frozen design, and the ban can only
touch SLVT gates below x1 drive, which the ECO swaps for allowed cells. The
extra capacitance slows long wires and loaded nets, and the ECO sizes and
buffers them from the routed databases. The 48% of each partition left
free at 52% utilization holds those changes, so outlines, pins and macro
placement stay as they are and the views keep their footprint. Both the
frozen and the ECO databases are handed over, each with its own timing, IR
and change reports.
