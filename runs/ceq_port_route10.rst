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
(``flow/eco.tcl``). The same rounds were started by hand on the saved
database (``eco_failed.odb``, a script not committed): 62 nets lost their
wires, and the router's first iteration read 989 markers. Each iteration
took about ten minutes over the whole partition, and the run was stopped
unfinished when the session's work was landed. Route 10 therefore has no
finished database, no views and no sign-off run.

Not run: the trim and finishing stages, the partition's views, its
sign-off, and the top on the changed RTL.
