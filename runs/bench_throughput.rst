Egress throughput at random slots
=================================

The first bench runs on the full RTL met both goals in ``test=workload``
(128.000 bits a cycle on the slowest port, 2.000 cycles per commit), but
``test=banks`` failed::

    BENCH FAIL banks: random slots: a port sent 127.915 bits per cycle, below 128 (cycle 3186)

A trace of port 3 showed the cause. The decision rule charged every row of
the egress buffer the longest bank wait and never took it back, so the drain
counter stayed at 11 or 12 and a backlogged port decided exactly one message
every two cycles with no reserve. When all four ports' heads met on bank 1
(cycle 1756), port 3's row waited 3 cycles and its first beat came one cycle
late. The same trace showed the next two rows waiting behind it at the top,
which is how bank waits added up (the 12-cycle bound fault found by
reasoning).

The fix (commit "Read schedule and decision rule that keep the 12-cycle
bound") gives each row its own worst first beat, lowered once the top takes
and returns it, and makes the top hold one request a port, taken only when
its bank will serve it.

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - ``test=banks`` random slots, seed 1
     - 127.915
     - 128.000
   * - ``test=banks``, seeds 1 to 24
     - 7 of 24 pass
     - 24 of 24 pass
   * - every port on one bank, worst decision to first beat
     - 22 cycles, 1,098 assertion failures
     - 12 cycles

The design review of that change (DR-11) then found a loss with two-row
messages mixed in, on a variant of the bench with a two-row share setting.
Three causes were found: the rule saw a landed or served row a cycle late,
the two-row limit held back every decision while any ready head had two
rows, and a taken second row kept its worst count until served. After the
fix (commit "Decision rule at full rate with two-row messages"):

.. list-table::
   :header-rows: 1

   * - two-row share
     - slowest port before (seeds 1 to 8)
     - after (seeds 1 to 8)
   * - 0%
     - 128.000
     - 128.000
   * - 10%
     - 122.0 to 124.8
     - 128.000
   * - 30%
     - 118.1 to 119.3
     - 128.000
   * - 100%
     - 122.8 to 124.5
     - 128.000

The committed bench's twelve runs send one-row messages in the random-slot
phase; the mixed-length figures come from the variant, which is not part of
the bench (twelve runs is the maximum). Adding a mixed-length phase to
``test=banks`` is open.
