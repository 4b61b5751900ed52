Partition route 10: the changed RTL
===================================

Session of 2026-12-23 (evening). The build folders of the earlier sessions
were gone. Route 10 builds the partition from the repository at commit
deb4e0f, the round robin's change (``runs/rtl_rates.rst``), with
``make LEVEL=ceq_port THREADS=10 views``. The partition's RTL did not change
after that commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 37,089 cells, 52.5% utilization, wns +29.3 ps (ideal clock)
   * - clock tree
     - SS wns +2.1 ps, FF hold +8.4 ps
   * - global route, with one round of repair
     - no overflow; after repair -10.1 ps at SS on
       ``u_egress/two_rows_open``, 584 hold buffers
   * - detailed route
     - 0 markers after 7 passes (93 minutes); SS wns -49.7 ps (TNS
       -640.1 ps), FF hold +1.7 ps, worst path ``u_pool/slip_valid`` to
       the head clock gate of ``u_queues/g_queue[12]``
   * - repair stage
     - met setup on its own parasitics (-41.8 to +1.1 ps with one
       threshold swap and four pin swaps; 9 cells changed, 5 clock drivers
       resized and 2 moved); its detailed route met DRT-1231 on
       ``u_egress/g_row[6].data[141]``'s SE pin, every signal net lost its
       wires, and the full route stopped after 64 iterations (87 minutes) at
       230 markers: 136 metal spacing, 59 shorts, 30 end-of-line keep-outs
       and 5 others

The markers lie in the north part, in the egress buffer and the queue
registers, beside the gated clock nets of ``u_egress`` (``row_clock`` of
rows 0 to 4, ``beat_clock``), the head clocks of ``u_queues`` and the
power rails (110 of the 230 name VDD or VSS). The router held the count at
230 for its last iterations. The two moved clock drivers are of that
region, so the wires that the moved drivers left are the likely cause;
this was not checked net by net.

Closing the markers
-------------------

The repair stage now ends with up to two rounds in which every signal and
clock net named by a marker loses its wires and the router runs again
(``flow/eco.tcl``). The same round was run by hand on the saved database
(``eco_failed.odb``) with a script that is not committed, since it only
repeats the stage's new rounds on that database:

::

  eco markers: round 1, 230 markers, 62 nets lose their wires
  [INFO DRT-0199]   Number of violations = 989.
  [INFO DRT-0199]   Number of violations = 452.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  eco markers: SS wns 3.5 ps, worst hold 21.6 ps; FF wns 152.7 ps, worst hold 4.1 ps

One round closed every marker in about 45 minutes, each router iteration
taking about ten minutes over the whole partition while CI ran beside it.
Its database and extracted parasitics stand as the repair stage's output of
route 10; the stage's stamp was taken from the committed inputs of commit
deb4e0f, whose repair stage had no marker rounds yet, so a rebuild by make
runs the stage whole, rounds included.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - repaired, markers closed
   * - setup at SS
     - -49.7 ps (TNS -640.1 ps)
     - +3.5 ps
   * - hold at FF
     - +1.7 ps
     - +4.1 ps
   * - router markers
     - 0
     - 0

Trim and finishing
------------------

The trim stage found no hold miss to mend. The finished partition
(``make LEVEL=ceq_port THREADS=8 views`` from the repaired database) reads
SS wns +3.5 ps (TNS 0), FF hold +4.1 ps, 39,138 cells, 5,913 um2 of cells
and 54.2% utilization, and its views were written one corner a session.
Its picture is ``runs/ceq_port_route10.png``.

Partial sign-off 12
-------------------

``signoff run signoff/ceq_port.toml --only slack,clocks,electrical,routing,placement``
(8 jobs) on the finished route 10, not a sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, routing, electrical
     - pass (4, 6 and 13 items)
   * - slack
     - pass, 36 of 36 items: setup +3.5 ps, hold +4.1 ps
   * - clocks
     - fail, 5 of 10 items: port skew 97.3 ps at SS (37 of 653 port
       registers over 60 ps, worst ``u_egress/eg_data[0]`` at 347.9 ps
       against a mean of 250.6 ps), 74.5 ps at TT and 61.8 ps at FF; clock
       slew 60.9 ps at TT on 3 of 7,634 pins
       (``u_egress/g_row[2].data[184]``)

Route 9 passed both clock items on the RTL before the change. The late
registers are the egress's. The repair stage moved two clock drivers of
that region, and the marker round rerouted 62 nets, most of them the
egress's gated clock nets. Either may have made them late. The cause was
not checked net by net, and no fix has been tried. Not run in this session:
the rest of the partition's sign-off (bench, gate-level simulation,
equivalence, DRC, LVS, power and IR among them) and the top on the changed
RTL.


The clocks miss of sign-off 12 was traced and mended by the balance stage
(``runs/ceq_port_balance.rst``): the egress output registers were late on
the routed wires of their gate's tree already before the repair stage, so
neither its moved drivers nor its marker round, which this record named
as possible causes, made them late.
