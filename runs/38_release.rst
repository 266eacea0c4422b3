Run 38: the release run of release 1.4
======================================

Run 38 is ``make signoff SIGNOFF_ARGS=--release``, with no other variable, from an empty build
folder in a fresh clone at b2f3d18, started at the beginning of a session. The Makefile's
defaults gave 12 threads for the base's stages, then 8 for the final outline's flow beside 6 for
the base's checks and sign-off run (``NUM_CORES=12``, ``FINAL_CORES=8``,
``BASE_CHECK_CORES=6``), and ``PIN_BUFFERS=1``. No commit moved into the clone while it ran,
nothing else was built in its folder, and ``git status`` in the clone was clean at the end. Both
sign-off runs compared the lock. ``make`` ended without an error after 5 hours 3 minutes (20:25 to 01:29 the next day).

It is the first run that builds, in one ``make`` from a clean checkout, both outlines of the RTL
whose reads carry their grant's ``DIV_MODE`` (`36_div_mode.rst <36_div_mode.rst>`_), with the
final outline's six ECO rounds (`37_final_eco.rst <37_final_eco.rst>`_).

Stages and times
----------------

Minutes from the start of ``make``, read from the times of the stages' databases and reports and
from the run's log.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - base: synthesis to the power grid and ties
     - 1
   * - base: placement and scan chains
     - 7
   * - base: clock tree and repair after it
     - 14
   * - base: global route and fill
     - 23
   * - base: detailed route with antenna repair
     - 54
   * - base: ECO rounds 1, 2 and 3
     - 65, 76, 79
   * - base: final database and GDS
     - 81
   * - final (8 threads): netlist, floorplan, SRAMs and grid
     - 82
   * - final: placement, repair and detailed placement
     - 85
   * - final: clock tree and repair
     - 94
   * - final: global route and fill
     - 105
   * - base (6 threads, beside the final): own checks, views, sign-off of ``rake`` (``--release``)
     - 121
   * - final: detailed route with antenna repair
     - 155
   * - final: ECO rounds 1 to 6 (``5_4_eco`` to ``5_9_eco``)
     - 181, 207, 221, 237, 252, 267
   * - final: final database and GDS
     - 271
   * - final: outline and pin comparison, targets, chains, scan shift, views and their checks
     - 287
   * - final: sign-off of ``rake-final`` (``--release``)
     - 303

Each final ECO round read the same worst ``clk`` setup slack in its own extraction as in runs 36
and 37: -0.19 ns after detailed routing, -0.04 after the first three rounds, -0.03 after the
fourth (sizing), -0.00 after the fifth (``flow/eco_chain.tcl``) and +0.16 after the sixth
(``flow/eco_repeater.tcl``), hold +0.05 ns throughout.

Verdicts
--------

::

    SIGNOFF PASS rake: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rake-final: 32 passed; not applicable: levels, faults

``rake-final``'s ``frozen`` check passed 4 of 4 items with 0 changes (ports, logic, pins and pin
order against the base). Each run passed ``lock``, ``rebuilt`` (11 of 11: every committed view equal to the rebuilt one,
so the views in ``views/`` are this release's) and ``record`` (every recorded figure within 2% of
``runs/signoff.csv``). The project's own checks printed::

    xcheck: 513 clk and 296 hclk edges sampled, 20 pairs out, 60 reads, 3 fbi pulses
    XCHECK PASS
    RELEASE BENCH PASS
    targets check: all passed            (base; SRAM clock leads 0.340 to 0.552 ns)
    views check: passed                  (base)
    chain check: all passed              (placed and routed databases of the base)
    SCAN SHIFT PASS                      (chains 0 to 7 of the base's routed netlist)
    outline check: all passed            (208 signal and 2 supply pins, 0 with other shapes;
                                          starting utilisation 57.49% as PENDING)
    targets check: all passed            (final; SRAM clock leads 0.373 to 0.631 ns)
    chain check: all passed              (final)
    SCAN SHIFT PASS                      (final)
    views check: passed                  (final)

and each failing case that the run holds failed as it must: the target check on a base die cut
short and on a late SRAM clock (base and final), the views check on a model with a changed setup
and on one with a late clock to output (base), the outline check on a moved pin, a cell and a
wire in the strip and a core cut too low, and the shift through the routed netlist's chains on a
broken chain (base and final).

Figures
-------

Every figure that sign-off recorded equals run 36's for the base and run 37's for the final
outline (``runs/signoff.csv``, compared figure by figure after the run), and
``scripts/worst_paths.py`` on this run's sign-off folders gives the same worst path and slack
for every group, mode and corner as `36_worst_paths.txt <36_worst_paths.txt>`_ (base) and
`37_worst_paths.txt <37_worst_paths.txt>`_ (final); this run's are in
`38_worst_paths.txt <38_worst_paths.txt>`_, written by the same script. The layout picture drawn from this
run's ``build/final/6_final.odb`` by ``flow/image.tcl`` (``IMAGE_STAGE=6_final``), reduced to
800 pixels wide with 256 colours, is pixel for pixel equal to run 37's
`37_routed.png <37_routed.png>`_ (ImageMagick ``compare -metric AE``: 0), so that picture stands
for this release and no second copy is committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``rake``)
     - Final outline (``rake-final``)
   * - setup slack, ``func``, slow corner
     - +0.1041 ns on ``clk`` (``u_ingress.pair_code_select[9]`` to a pair number clock gate in
       ``u_release``); ``hclk`` +0.2088 ns (``ahb_rdata[8]``)
     - +0.1565 ns on ``clk`` (``u_ingress.pair_code_select[15]`` to
       ``u_release/g_finger[0].g_code[6].ahead_q``); ``hclk`` +0.1394 ns (``ahb_rdata[10]``)
   * - hold slack, ``func``, fast and slow corners
     - +0.0519 ns, +0.0731 ns
     - +0.0517 ns, +0.0873 ns
   * - ``shift``: setup (the ``rst_n`` bound) at the slow corner, hold at the fast corner
     - +2.68 ns, +0.056 ns
     - +3.07 ns, +0.052 ns
   * - placed cells; cell area
     - 75,100; 1,327,163 um2
     - 74,885; 1,330,521 um2
   * - die area; placed share of the core
     - 3,283,565 um2; 59.5%
     - 2,876,368 um2; 68.2%
   * - wire length
     - 4,590,118 um
     - 4,949,909 um
   * - power at typical on ``test=workload``
     - 82.28 mW
     - 83.39 mW
   * - worst clock pin slew, typical corner
     - 100.0 ps
     - 51.8 ps
   * - port register skew, slow corner, worst of ``clk`` and ``hclk``
     - 0.213 ns
     - 0.178 ns
   * - SRAM clock lead over the register mean, slow corner
     - 0.340 to 0.552 ns
     - 0.373 to 0.631 ns
   * - IR drop, fed at the pins, worst rail
     - 0.120%
     - 0.125%
   * - DRC and LVS
     - 0; clean
     - 0; clean

Not done in this run
--------------------

* The base's ``clk`` setup, +0.104 ns, stays below run 35's +0.164 ns, with its worst path from
  ``u_ingress.pair_code_select[9]`` to a pair number clock gate in ``u_release``, about 1 mm
  away. The final outline's +0.157 ns needs six ECO rounds, against three before the repair.
* The starting utilisation of the final core stays pending at 57.49% against the
  specification's 55% (``signoff/pending``, `18_area_recovery.rst <18_area_recovery.rst>`_).
