Run 29: the release run of release 1.2
======================================

Run 29 is ``make signoff SIGNOFF_ARGS=--release``, with no other variable, from an empty build
folder in a fresh clone at 17b8fda, started at the beginning of a session. The Makefile's
defaults gave 12 threads and ``PIN_BUFFERS=1``. No commit moved into the clone while it ran,
nothing else was built in its folder, and ``git status`` in the clone was clean at the end. Both
sign-off runs compared the lock. ``make`` ended without an error after 2 hours 14 minutes.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Finished (minutes from the start)
   * - synthesis to the power grid and ties
     - 1
   * - placement and scan chains
     - 5
   * - clock tree, repair after it
     - 11
   * - global route, fill
     - 17
   * - detailed route with antenna repair
     - 42
   * - ECO, rounds 1, 2 and 3
     - 52, 62, 79
   * - final database and GDS
     - 83
   * - own checks, views of the base outline and their check, scan shift of the routed netlist
     - 95
   * - sign-off of the base outline (``--release``)
     - 112
   * - final outline, its checks and views, and its sign-off (``--release``)
     - 134

The stages ran about twice as fast as run 24's on the same thread count, on a machine with the
same core count. Every stage's figures equal run 28's, the closing run at 08c0d44, whose flow
is the same: detailed routing went through 24,424, 4,926, 4,356, 152, 29, 16 and 0 violations
and then 122, 11, 6 and 0 in antenna repair, the first ECO round added 9 hold delay cells and
routed 21 nets again, the second changed nothing, and the third buffered the same two slow
outputs (``u_release/_33400_/Y`` and ``_33401_/Y``) and routed 4 nets again.

Verdicts
--------

::

    SIGNOFF PASS rake: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rake-final: 32 passed; not applicable: levels, faults

The final outline's ``frozen`` check passed 20 of 20 items (ports, netlist, clock tree, logic and
every layer of the base outside the strip unchanged). Both runs passed lock, rebuilt (11 of 11: every committed view equal to the rebuilt one, so
the views committed from run 28 are this release's) and record (17 of 17: every recorded figure
within 2% of ``runs/signoff.csv``, and here equal to run 28's). The project's own checks printed::

    xcheck: 513 clk and 296 hclk edges sampled, 20 pairs out, 60 reads, 3 fbi pulses
    targets check: all passed            (SRAM clock leads 0.436 to 0.554 ns)
    views check: passed                  (base)
    chain check: all passed              (placed and routed databases)
    SCAN SHIFT PASS                      (chains 0 to 7 of the routed netlist; the broken-chain case failed)
    outline check: all passed            (starting utilisation 57.46% as PENDING)
    views check: passed                  (final)

and each failing case of the target, views, outline and shift checks failed as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29, base
     - Run 29, final
     - Release 1.1 (run 24), base
     - Release 1.0 (run 14), base
   * - setup slack, ``func``, slow corner
     - +0.164 ns (``clk``, ``u_release`` ``counted_q`` to ``drop_event``); ``hclk`` +0.205 ns
       (``ahb_rdata[8]``)
     - same
     - +0.039 ns on ``clk``, +0.0155 ns on ``hclk``
     - +0.046 ns on ``clk``, +0.250 ns on ``hclk``
   * - hold slack, ``func``, fast and slow corners
     - +0.057 ns, +0.196 ns
     - same
     - +0.022 ns, +0.022 ns
     - +0.037 ns, +0.058 ns
   * - ``shift``: setup at the slow corner, hold at the fast corner
     - +2.80 ns, +0.057 ns
     - same
     - +2.77 ns, +0.031 ns
     - +3.08 ns, +0.048 ns
   * - cell area
     - 1,318,581 um2
     - same
     - 1,318,820 um2
     - 1,331,078 um2
   * - die area
     - 3,283,565 um2
     - 2,876,368 um2
     - 3,283,565 um2
     - 3,283,565 um2
   * - power at typical on ``test=workload``
     - 81.96 mW
     - 81.96 mW
     - 82.0 mW
     - 82.4 mW
   * - worst clock pin slew, typical corner
     - 102.1 ps (``spare_106_flop/CLK``)
     - same
     - 111.6 ps
     - 64.5 ps (run 13)
   * - IR drop, fed at the pins, ``VDD`` and ``VSS``
     - 0.166%, 0.120%
     - 0.166%, 0.120%
     - 0.168%, 0.125%
     - 0.147%, 0.115%
   * - DRC (590 rules of the kit's deck run) and LVS
     - 0; clean
     - 0; clean
     - 0; clean
     - 0; clean

The worst path of every group, mode and corner is run 28's
(`28_worst_paths.txt <28_worst_paths.txt>`_, compared with releases 1.0 and 1.1 in
`28_closing.rst <28_closing.rst>`_), since run 29 gave the same slacks on the same paths. The
layout picture is `29_routed.png <29_routed.png>`_, drawn from run 29's ``6_final.odb`` by
``flow/image.tcl`` (``IMAGE_STAGE=6_final``) and reduced to 800 pixels wide with 256 colours.

.. image:: 29_routed.png

Open
----

* The starting utilisation of the final core stays pending at 57.46% against the
  specification's 55% (``signoff/pending``, runs/18_area_recovery.rst).
* ``hclk`` setup, +0.205 ns, stays 0.045 ns under release 1.0's +0.250 ns
  (`25_margins.rst <25_margins.rst>`_ gives the cause).
* The release's RTL is the frozen RTL, so it holds the fault that the bench run ``field_mix``
  shows after this release (a pilot field cut by ``DIV_MODE`` 0 lends its sum to the next
  field). Its fix, ``eco/field_good.patch``, is not yet applied to the layout.
