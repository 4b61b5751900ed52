First synthesis and the choice of QUEUES
========================================

The first mapped synthesis of the full partition (``make LEVEL=ceq_port
synth``, SS libraries, LVT and RVT, plain flops before the scan swap) was run
at both ends of the accepted range of ``QUEUES``. The top was synthesized with
``ceq_port`` as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - ``QUEUES``
     - cells
     - flops
     - cell area (um2)
     - plan
   * - ``ceq_port``
     - 32
     - 37,906
     - 8,426
     - 5,228
     - 24,000
   * - ``ceq_port``
     - 24
     - 32,613
     - 7,538
     - 4,531
     - 24,000
   * - ``ceq``
     - (none)
     - 20,032
     - 4,670
     -
     - 15,000

Neither end of the range reaches the planned 24,000 cells, so ``QUEUES`` is
set to 24, the value nearest the plan. The per-queue registers are not the
main cost: by unit the partition is about 11,200 cells of queue registers and
dequeue decision, 7,100 of configuration registers and counters, 6,100 of
egress buffer and decision rule, 4,600 of way valid bits and 4,200 of
enqueue pipeline (generic mapping at 32 queues). Flops alone are about 7,500
cells at 24 queues.

The top is 20,032 cells against 15,000 planned. By unit (mapped alone) the
read crossbar is 6,248 cells, the slot manager 6,180, the ingress 2,360, the
write buffer 2,082, the four read queues 1,036 and the bank schedule 917.
The crossbar matches the plan; the slot manager with its release combining
and the ingress records make up the difference. Every register is needed for
the function or the timing, so the planned sizes are corrected, not the
design: about 32,000 cells for each partition and 20,000 for the top, about
148,000 in all against the planned 111,000. The locked limits (48,000 and
30,000 planned cells, with 1.5 times that allowed at synthesis) hold both
levels.

A larger partition than planned also widens the top. The partition core is
145.8 um square at 52% utilization, so four partitions and three 10 um
channels make a row of about 622 um, wider than the planned 600 um die. The
top floorplan takes the wider die (see the floorplan document).
