Run 14: the release run of release 1.0
======================================

Run 14 is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--release`` in a fresh clone of commit 72d348a
with an empty build folder, in one uninterrupted run. The clone stood beside the project's other
checkouts, so the sign-off runs compared the lock. Nothing in the clone was edited while the run
went on.

It built the GDS of the base outline, ran the project's own checks on it, built and checked the
views, signed the base off, cut the final outline, checked it and its views, and signed the final
outline off. ``make`` ended without an error after 3 hours 37 minutes.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Finished (minutes from the start)
   * - synthesis to the power grid and ties
     - 1
   * - placement and scan chains
     - 8
   * - clock tree, repair after it
     - 18
   * - global route, fill
     - 26
   * - detailed route with antenna repair
     - 101
   * - ECO
     - 136
   * - final database and GDS
     - 141
   * - own checks, views of the base outline and their check, scan shift of the routed netlist
     - 167
   * - sign-off of the base outline (``--release``)
     - 183
   * - final outline, its checks, views and sign-off (``--release``)
     - 217

Verdicts
--------

::

    SIGNOFF PASS rake: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rake-final: 32 passed; not applicable: levels, faults

Both runs passed lock (2 of 2 items), rebuilt (11 of 11: every committed view equal to the
rebuilt one) and record (17 of 17: every recorded figure within 2% of runs/signoff.csv). The
project's own checks printed::

    targets check: all passed
    views check: passed                  (base; the hclk ports at the slow corner as PENDING)
    chain check: all passed              (placed and routed databases)
    SCAN CHAIN 0 to 7 PASS               (routed netlist; the broken-chain case failed as it must)
    outline check: all passed
    views check: passed                  (final; the hclk ports at the slow corner as PENDING)

Figures against run 13
----------------------

Each of the 90 figures of the base outline's report and the 95 of the final outline's report
equals the one of run 13's release sign-off runs, except the RTL simulation's own run time
(16.6 s against 20.2 s on the base, 19.5 s against 21.1 s on the final). The flow at a fixed
thread count is deterministic, and the stages that run 14 ran are those of run 13: the commits
between f238387 and 72d348a changed the scan shift testbench, the project's checks, the views,
the steps of ``make signoff`` after the GDS, documents and records, and in the stages' scripts
only the numbers of two ECO error messages that neither run raised. The figures in the README's table are
therefore run 13's and run 14's alike, among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14, base
     - Run 14, final
   * - setup slack, ``func``, slow corner
     - +0.046 ns
     - +0.046 ns
   * - hold slack, ``func``, fast and slow corners
     - +0.037 ns, +0.058 ns
     - same
   * - ``shift``: setup at the slow corner, hold at the fast corner
     - +3.08 ns, +0.048 ns
     - same
   * - placed cells, cell area
     - 75,992, 1,331,078 um2
     - same
   * - die area
     - 3,283,565 um2
     - 2,876,368 um2
   * - power at typical on ``test=workload``
     - 82.4 mW
     - 82.4 mW
   * - IR drop, fed at the pins
     - 0.147%
     - 0.147%
   * - DRC
     - 0
     - 0

Open
----

The two rows in signoff/pending stay open: the starting utilisation of the final core (57.8%
against 55%) and the timing models' agreement at the hclk ports at the slow corner (26 to 29 ps
against 25 ps). The trials towards the second are in the record of runs 15 to 17.
