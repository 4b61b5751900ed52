Top-level placement runs
========================

Each run is the place stage of ``ceq`` with the partition's views written
from its placed database, at SS with an ideal clock. The floorplan script
derives the die from the partition's LEF.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan change
     - WNS (ps), before repair
     - TNS (ps)
     - hold (ps)
     - overflow
   * - 1
     - 600 x 300 um, 14 um strip above the banks
     - detailed placement failed (DPL-0036)
     -
     -
     -
   * - 3
     - egress nets left to the partition's port cells
     - -63.4
     - -1,669.6
     - +32.0
     -
   * - 5
     - same, setup repair in placement
     - -12.6 (-57.4)
     - -35.2
     - +32.0
     - 10,157
   * - 6
     - 24 um strip above the banks
     - -51.6 (-64.0)
     - -57.2
     - +33.6
     - 6,300
   * - 7
     - 640 x 310 um, denser M5 and M7 straps
     - -90.2 (-139.8)
     - -443.3
     - +36.2
     -
   * - 8
     - ingress handshake pins at the middle of their span
     - -72.0 (-104.3)
     - -884.7
     - +37.3
     -
   * - 9
     - bank columns equal again
     - -55.3 (-56.1)
     - -302.8
     - +35.8
     - 4,672

Run 1 could not legalize the 672 egress port buffers: the 4 um strip north
of the partitions has no rows. The egress nets are now kept free of top
buffers, so each partition's own output cells drive the top's egress ports.

The die grew from the planned 600 x 300 um to 640 x 310 um (run 7), because
the partitions are 147.96 um square at 52% utilization and their row with
three 10 um channels is 621.9 um (see first_synthesis.rst). The denser power
straps of run 7 brought the estimated static drop from 30.5 mV to 17.1 mV on
the same placement.

In run 7 the worst path was ``in_valid`` to ``in_ready``, with the handshake
pins at the end of the 256-bit ingress pin span; run 8 moved them to the
middle. Narrowing the channels between bank pairs (run 8) did not shorten
the write data bus and was undone in run 9.

The worst path of run 9 runs from ``u_write_buffer.entry_bank`` to ``wd_in``
of the outermost banks 0 and 7: about 344 ps of bank select, 284 ps of fan-out
to 256 multiplexers and 422 ps on about 245 um of buffered write data wire
shared by all eight banks. It needs an RTL change (a register stage for each
bank pair, or the select decoded a cycle earlier), which is open.

Global routing of run 9 shows 4,672 horizontal overflows over the middle
bank pairs, where the read crossbar, the write bus and the partition signals
cross (design review finding DR-13). Detailed routing of the top was not
started. The static drop estimate of run 9 (OpenROAD, TT, 60 mW assumed for
each partition, input activity 0.1) is 11.9 mV on VDD (1.70%) and 14.6 mV on
VSS (2.09%, over the top's 2.0% share), both at the crossbar cluster; it is
an estimate, not the sign-off figure.

Run 9 lines from the place report::

    wns -55.3 ps (-56.1 ps before setup repair)
    utilization 59.9 %
    40,593 cells, 4,289 um2 of cell area

Picture: ``ceq_place.png`` (partitions in the north row, bank pairs across
the middle, regfiles in the south centre).
