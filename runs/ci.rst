CI on a clean checkout
======================

``.ci/run`` was run on a fresh clone of commit 6b87c79, with an empty HOME
and ``CI=true``, on this machine while other jobs ran beside it. Every step
passed::

    --- model-tests passed in 0 s
    --- xprop passed in 3 s
    --- xprop-fault passed in 2 s
    --- bench passed in 474 s
    --- bench-port passed in 87 s
    --- ci-flow passed in 365 s
    --- ci-flow-fault passed in 95 s
    --- check-floorplan passed in 5 s
    --- check-floorplan-fault passed in 35 s
    --- early-port passed in 94 s
    --- early passed in 122 s
    ci: 11 passed, 0 failed

The whole run took about 22 minutes. The ``bench`` step includes coverage and
mutants of the whole RTL (about 6 of its 8 minutes). The partition placed in
that run at +6.6 ps setup slack at SS (see ceq_port_placement.rst).

An earlier clean run of commit 744f731 failed three steps: ``bench`` and
``bench-port`` (``test=malformed`` and ``test=reg_reset``, both faults of
the bench, fixed since) and ``early`` (the top's SDC was not committed yet).

A second clean run, of commit 174a4ec (documents, the partition's clock tree,
routing and finishing scripts added), also passed all eleven steps, with the
same placed figures.

A clean run of commit a3b7b13, with the five review cases as bench phases,
the new mutant checks and the partition's pending list in place, passed all
eleven steps in about 27 minutes. A clock tree run of the top used six of the
fifteen cores during it, so the time is not comparable with the 22 minutes
above.

Clean runs of commits 292ca1f and a40e2cc (the repair stage, the chain order
by clock arrival, the partition's sign-off run and its pending list) passed
all eleven steps, in about 26 minutes each. Both ran at a lower priority
beside a 12-thread routing run of the partition, and ``bench`` took 572 and
733 seconds of it, against 8 minutes before the two new bench phases.

A clean run of commit 5a805d1 (the read-meets-event bench phase, the
partition's route 6 flow, the top's synthesis step for the partition
outputs, chain order and branch delay placement, and the new budget split)
passed all eleven steps in about 25 minutes, at a lower priority beside an
8-thread routing run of the top; ``bench`` took 739 seconds of it. The
commits after it change only documents and records.

A clean run of commit a8db46e (the route stage reading the constraints
first, the repair stage's V1 rounds and data driver sizing, the top's banks
on the tracks and the layer-aware macro check) passed all eleven steps in
about 24 minutes, at a lower priority beside two routing runs of the top and
the partition's repair stage.

A clean run of commit 23b686e, the last one of that session with records
and documents added, passed all eleven steps in about 22 minutes with no
other run beside it (``bench`` 644 s, ``ci-flow`` 226 s).

A clean run of commit cf050d0 (the top's route stage without repair on the
global routes, M6 kept whole and the memories' own grid, the partitions'
abstracts in the top's GDS, patience in the top's sign-off configuration
and the design check's macro endpoints) passed all eleven steps in about 28
minutes, beside the top's global route of run 23.

A clean run of commit 11f0bf9 (the RTL's assertions after four cycles of
reset, the top's chains entering their partitions first, the levels' own
steps, the top's clock layers and crossings, the own port check, the repair
stage's DRT-1231 cure) with an empty HOME passed all eleven steps in about
30 minutes, beside the partition's repair stage and two sign-off runs of
the RTL checks. Later commits of the session change records, documents,
``signoff/pending`` (the top's ``--early`` run passes with it, run by hand)
and a comment of the repair stage.

A clean run of commit 46ceb0e (the top's smaller leaves and bounded repair,
the trim stage between the repair stage and finishing) with an empty HOME
passed all eleven steps, 1,730 s by the steps' own times (about 31
minutes), beside the partition's second sign-off 8 run.

A clean run of commit b835c68 (the top's global route resistance-aware)
with an empty HOME passed all eleven steps, 1,822 s by the steps' own times
(about 30 minutes), beside the top's detailed route. Later commits of the
session change records, documents and the README.

A clean run of commit 3544275 (the route stage split into a global route
stage and a detailed route stage) with an empty HOME passed all eleven
steps, 1,578 s by the steps' own times, beside three global route stages of
the top. CI does not reach the route stages. Later commits change the top's
global route setting and detailed-route bound (``mk/backend.mk``), records,
documents and the README.

A clean run of commit a4522f6 (the top's detailed-route bound and held-back
band, records) with an empty HOME passed all eleven steps, beside the top's
detailed route.

A clean run of commit 8a4c816 (the top's 34 um strip, sign-off 9's
records) with an empty HOME passed all eleven steps in about 18 minutes, on
the replaced machine, beside the top's tree stage. A clean run of commit
6987891 (the top's repair stage with SLVT for combinational cells, the
20-pass bound) passed all eleven steps as well, beside the top's detailed
route.
A clean run of commit 3939b2c (the band form of the global route stage,
records) passed all eleven steps too, in about 38 minutes beside the top's
detailed route. The later commit changes a document.

A clean run of commit a272b90 (the top's held-back band over y 83 to 100
um, fillers of every flavour the repair stage uses, the top's bounded
setup repair) with an empty HOME passed all eleven steps, 1,040 s by the
steps' own times, beside the top's whole sign-off run. CI does not reach
the route or repair stages. Later commits change records, the README and
``signoff/pending``.
A clean run of commit 5e87036 (run 26's records, ``signoff/pending`` with
the rows for gatesim and drc removed and one for ir added, the flow
document) passed all eleven steps as well, 949 s by the steps' own times,
on an otherwise idle machine.

A clean run of commit be90b23 (run 27's grid, the top's repair on the
global routes with SLVT from the tree stage on, the repair stage's
in-place threshold swaps, moved clock drivers and clock delay buffers)
with an empty HOME passed all eleven steps, in about 40 minutes beside the
top's detailed route. CI does not reach the grid, route or repair stages of
the top.
