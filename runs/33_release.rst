Run 33: the release run of release 1.3
======================================

Run 33 is ``make signoff SIGNOFF_ARGS=--release``, with no other variable, from an empty build
folder in a fresh clone at ec76c18, started at the beginning of a session. The Makefile's
defaults gave 12 threads for the base's stages, then 8 for the final outline's flow beside 6 for
the base's and the ECO's checks and sign-off runs (``NUM_CORES=12``, ``FINAL_CORES=8``,
``BASE_CHECK_CORES=6``), and ``PIN_BUFFERS=1``. No commit moved into the clone while it ran,
nothing else was built in its folder, and ``git status`` in the clone was clean at the end. The three sign-off runs compared the
lock. ``make`` ended without an error after 4 hours 20 minutes (08:48 to 13:09).

It is the first release run that builds, in one ``make``, the base at the frozen RTL, the
metal-only ECO of ``eco/field_good.patch`` on it and the final outline implemented again from the
ECO'd base, with the project's own checks on each.

Stages and times
----------------

Minutes from the start of ``make``, read from the times of the stages' databases and reports.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - base: synthesis to the power grid and ties
     - 1
   * - base: placement and scan chains
     - 6
   * - base: clock tree and repair after it
     - 12
   * - base: global route and fill
     - 16
   * - base: detailed route with antenna repair
     - 46
   * - base: ECO rounds 1, 2 and 3
     - 57, 69, 89
   * - base: final database and GDS
     - 93
   * - ECO of ``eco/field_good.patch`` (``6_eco``) and its GDS
     - 105
   * - final (8 threads): netlist, floorplan, SRAMs and grid
     - 106
   * - final: placement, repair and detailed placement
     - 109
   * - final: clock tree and repair
     - 115
   * - final: global route and fill
     - 122
   * - base (6 threads, beside the final): own checks, views, sign-off of ``rake``
     - 139
   * - ECO (6 threads): views, ``test=field_mix`` on the frozen RTL and the patched copy, sign-off
       of ``rake-eco``
     - 164
   * - final: detailed route with antenna repair
     - 165
   * - final: ECO rounds 1, 2 and 3
     - 189, 203, 219
   * - final: final database and GDS
     - 223
   * - final: outline and pin comparison, targets, chains, scan shift, views and their checks
     - 241
   * - final: sign-off of ``rake-final`` (``--release``)
     - 260

The base's stages took 93 minutes to GDS against run 29's 83 on the same thread count. The
final's detailed route took 43 minutes on 8 threads and its ECO rounds 24, 14 and 16, against
55 and 30, 20 and 19 in run 32, where other work ran beside it. Every stage's figures equal run
32's: the base's ECO rounds added 9 hold delay cells and routed 21 nets again, changed nothing,
and buffered two slow outputs; the final's first round read 0 partly annotated nets, added 17
hold delay cells and routed 84 nets again, the second added 1 and routed 8, and the third found
no slow output and routed 5.

Verdicts
--------

::

    SIGNOFF PASS rake: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rake-eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS rake-final: 32 passed; not applicable: levels, faults

``rake-eco``'s ``frozen`` check passed 7 of 7 items (metal-only: no cell added, removed, moved
or resized). ``rake-final``'s passed 4 of 4 (ports, logic, pins and pin order of the ECO'd base). Each run passed ``lock``, ``rebuilt`` (11 of 11: every committed
view equal to the rebuilt one, so the views in ``views/`` are this release's) and ``record``
(every recorded figure within 2% of ``runs/signoff.csv``). The project's own checks printed::

    xcheck: 513 clk and 296 hclk edges sampled, 20 pairs out, 60 reads, 3 fbi pulses
    RELEASE BENCH PASS
    targets check: all passed            (base; SRAM clock leads 0.436 to 0.554 ns)
    views check: passed                  (base)
    chain check: all passed              (placed and routed databases of the base)
    SCAN SHIFT PASS                      (chains 0 to 7 of the base's routed netlist)
    views check: passed                  (ECO)
    BENCH FAIL field_mix: 6 errors, ...  (the frozen RTL, which must fail)
    outline check: all passed            (208 signal and 2 supply pins, 0 with other shapes;
                                          starting utilisation 57.46% as PENDING)
    targets check: all passed            (final; SRAM clock leads 0.387 to 0.579 ns)
    chain check: all passed              (final)
    SCAN SHIFT PASS                      (final)
    views check: passed                  (final)

and each failing case that the run holds failed as it must: the target check on a base die cut
short and on a late SRAM clock (base and final), the views check on a model with a changed setup
and on one with a late clock to output (base), the outline check on a moved pin, a cell and a wire
in the strip and a core cut too low, and the shift through the routed netlist's chains on a
broken chain (base and final).

Figures
-------

Every figure below equals run 32's, and ``scripts/worst_paths.py`` on this run's sign-off folders
gives the same worst path and slack for every group, mode and corner of both delivered outlines
as `32_worst_paths.txt <32_worst_paths.txt>`_.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base after its ECO (``rake-eco``)
     - Final outline (``rake-final``)
   * - setup slack, ``func``, slow corner
     - +0.1637 ns on ``clk`` (``u_release`` ``counted_q`` to ``drop_event``); ``hclk`` +0.2049 ns
       (``ahb_rdata[8]``)
     - +0.1016 ns on ``clk`` (``u_ingress.pair_code_select[10]`` to ``u_release/wr_valid``);
       ``hclk`` +0.2717 ns (``ahb_rdata[3]``)
   * - hold slack, ``func``, fast and slow corners
     - +0.0573 ns, +0.1978 ns
     - +0.0527 ns, +0.0548 ns
   * - ``shift``: reset recovery and setup at the slow corner, hold at the fast corner
     - +2.80 ns, +4.94 ns, +0.057 ns
     - +3.43 ns, +5.56 ns, +0.056 ns
   * - placed cells; cell area
     - 74,443; 1,318,581 um2
     - 74,256; 1,322,151 um2
   * - die area; placed share of the core
     - 3,283,565 um2; 59.2%
     - 2,876,368 um2; 67.9%
   * - wire length
     - 4,662,255 um
     - 5,069,481 um
   * - power at typical on ``test=workload``
     - 81.96 mW
     - 82.40 mW
   * - worst clock pin slew, typical corner
     - 102.1 ps
     - 78.6 ps
   * - port register skew, slow corner, ``clk`` and ``hclk``
     - 0.141 ns, 0.181 ns
     - 0.169 ns, 0.196 ns
   * - SRAM clock lead over the register mean, slow corner
     - 0.436 to 0.554 ns
     - 0.387 to 0.579 ns
   * - IR drop, fed at the pins, ``VDD`` and ``VSS``
     - 0.166%, 0.120%
     - 0.124%, 0.122%
   * - DRC (590 rules of the kit's deck run) and LVS
     - 0; clean
     - 0; clean

The base at the frozen RTL (``rake``) gave +0.1641 ns on ``clk``, +0.2050 ns on ``hclk`` and
+0.0573 ns of hold, as in run 29. The layout picture `33_routed.png <33_routed.png>`_ is the
final outline, drawn from this run's ``build/final/6_final.odb`` by ``flow/image.tcl``
(``IMAGE_STAGE=6_final``) and reduced to 800 pixels wide with 256 colours; it is pixel for pixel
equal to run 32's.

.. image:: 33_routed.png

The integration notes' insertion delays and port margins of the final outline
(``doc/integration.rst``, marked *run 33*) were measured after the run by
``scripts/integration_figures.tcl`` on this run's sign-off copy of the final and its extraction,
one corner a session.

Open
----

* The final outline's ``clk`` setup, +0.102 ns, and hold, +0.053 ns, stay short of the base's
  +0.164 and +0.057 ns. 12 of the final's 19,900 setup and output setup endpoints at the slow
  corner lie under +0.164 ns, against 1 in the base; 23 of the 27 under +0.2 ns are in
  ``u_release``. The final reached global route 0.15 ns worse than the base
  (`32_final_outline.rst <32_final_outline.rst>`_), and its ECO rounds act only on setup paths
  under +0.10 ns, so its third round, which ended at +0.10 ns in its own extraction, was the last.
* The starting utilisation of the final core stays pending at 57.46% against the
  specification's 55% (``signoff/pending``, `18_area_recovery.rst <18_area_recovery.rst>`_).
* The base at the frozen RTL (``rake``), built and signed off as the ECO's start, carries the
  fault of review row E-1, which the two delivered outlines do not.
