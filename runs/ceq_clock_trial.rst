Top-level clock tree on the partition's tree views (run 14)
===========================================================

Run 14 placed the top with the banks upside down (MX and R180) and built its
clock tree with ``make LEVEL=ceq cts`` (flow/ceq/cts.tcl, 4 threads). The
partition views were written by ``flow/ceq/views.tcl`` from the partition's
clock tree database of route 4, one corner a session, so that they carry the
partition's latency (194 to 312 ps at SS from its clock pin to its
registers). A first placement on views of the partition's scan stage, which
carry no latency, had given -2.1 ps; it is not a figure for the real design,
since the partition's outputs then appear 250 ps early.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placed (ideal top clock)
     - after the top tree and repair
   * - WNS at SS
     - -71.9 ps (-162.4 before repair)
     - -128.6 ps
   * - TNS at SS
     - -516.6 ps
     - -8,140 ps
   * - worst hold at FF
     -
     - -42.9 ps, after 6,021 hold buffers
   * - cells
     - 45,228
     -
   * - stage time
     - 9.5 min
     - 66 min, most of it in setup repair

Clock arrival at SS, from ``reports/cts_clock.rpt``::

    SS u_port3/clk 416.2 ps (trunk 273.3, H-tree 142.9)
    SS partition pin spread 2.7 ps
    SS partition registers 668.0 ps (pins 414.9 and latency 253.1), top registers 693.5 ps
    SS u_message_buffer.g_bank\[2\].u_bank.u_macro clocked at 771.1 ps
    SS u_message_buffer.g_bank\[5\].u_bank.u_macro clocked at 720.7 ps

Findings
--------

Insertion delay is 668 ps to the partitions' registers and 694 ps to the
top's, against the specification's 595 ps. The trunk alone takes 273 ps
against its 200 ps budget, and the partition 253 ps against 180 ps.

Turned upside down, each message buffer bank has its clock pin next to the
write buffer. Four banks (2 to 5) found a register within reach and were
hung on a tap of the register tree, but no tap there was early enough:
bank 2 is clocked 78 ps after the top's registers instead of 20 ps before
them. The four banks with a branch of their own came within 28 to 48 ps of
the target. Every bank of the top is to get its own branch.

The worst setup path runs from ``u_port3/rd_req_valid`` to ``bank_busy[3]``:
the partition's output arc is 703 ps from its clock pin (253 ps of latency
and about 450 ps of logic), and the top then needs 170 ps of buffered wire
from the east partition to the bank schedule and 18 levels of logic (620
ps), against the 660 ps that the partition's output budget leaves it. With
no skew at all the path would still miss by about 100 ps. This is a
question for the RTL (the bank schedule's depth, or where the read request
is registered) and for the budget split between the levels, so RTL freeze
is not declared. The placement on views without latency had hidden it.

Hold repair at FF left -42.9 ps on ``u_port2/eg_pause[22]``: the egress
inputs reach the partition's egress rows, whose registers are clocked late
in the partition, with a minimum input delay of 0 from the top's mean.

Run 15: every SRAM clock on a branch of its own
-----------------------------------------------

Run 15 repeated the tree stage of run 14 on the same placement and views,
with ``ceq_CTS_BANK_REACH`` at 0, so that all 24 SRAM clock pins of the top
(8 bank and 16 regfile pins) get branches of their own from the H-tree
(3 threads, 95 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - SRAM clocks at SS
     - 676 to 771 ps
     - 645 to 673 ps
   * - top registers at SS
     - 693.5 ps
     - 686.2 ps
   * - WNS and TNS at SS
     - -128.6 ps, -8,140 ps
     - -140.7 ps, -1,512 ps
   * - worst hold at FF
     - -42.9 ps
     - -48.2 ps
   * - hold buffers
     - 6,021
     - 4,996

Every SRAM clock now arrives 13 to 41 ps ahead of the top's registers, as
the 20 ps lead asks, and the TNS fell to a fifth. The worst setup path is
still the read request into ``bank_busy``. The worst hold path runs from
the top's input ``eg3_pause[22]`` straight to the partition pin, 1.4 ps of
wire with no cell on it, against the 136 ps hold arc of the partition's
view at FF::

    Startpoint: eg3_pause[22] (input port clocked by clk)
    Endpoint: u_port3 (rising edge-triggered flip-flop clocked by clk)
                          422.6  422.6   clock network delay (propagated)
                            1.4  424.1 ^ u_port3/eg_pause[22] (ceq_port)
                          136.2  472.3   library hold time
                                 -48.2   slack (VIOLATED)

Hold repair inserted no delay there, since the net joins a top port to a
partition pin with no buffer between them. The egress inputs need a buffer
at the top's port, on which repair can then build the delay.

Routing
-------

``make LEVEL=ceq route`` on this database needed more than 17 of the global
router's 50 extra rounds to remove overflow, about 1.5 minutes a round, and
was stopped there. Placement alone (run 10) had routed globally without
overflow; the tree and 6,021 hold buffers add to the crowding.

Not run: detailed routing of the top, its repair and finishing, and its
sign-off.
