Runs
====

Each row is one run of the flow from a clean build folder at the commit named. Timing is at the
slow corner in mode ``func`` unless stated, with ideal clocks before the clock tree. Area is the
standard-cell area with scan flops, without the SRAMs. Records of the runs that decided something
are beside this file.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 10 10 10 10 8 20

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 01
     - 1d74147
     - detailed placement
     - -2.382
     - -4406
     - -0.382
     - not routed
     - not routed
     - 1,481,686 um2, 97,975 cells, 8 SRAMs
   * - 02
     - 4cb813d
     - detailed placement
     - -1.739
     - -296
     - -0.382
     - not routed
     - not routed
     - 1,165,349 um2, 73,851 cells, 6 SRAMs
   * - 03
     - 9b5976a
     - detailed placement
     - -2.120
     - -266
     - -0.376
     - not routed
     - not routed
     - 1,011,069 um2, 59,121 cells, 6 SRAMs
   * - 04
     - b7317db, with the SRAM stack of the next commit
     - detailed placement
     - +0.067
     - 0
     - -0.428
     - not routed
     - not routed
     - 1,021,500 um2, 60,349 cells, 6 SRAMs
   * - 05
     - 9178891 (clock, repair and routing stages of the commits after it)
     - detailed routing, 0 violations; ECO did not complete
     - -0.584 (sign-off extraction)
     - -62.0
     - -0.084 (fast), -0.071 (slow)
     - 0
     - router 0; KLayout decks not run
     - 1,136,300 um2 with the tree and repair, 6 SRAMs
   * - 06
     - f615741 (the frozen RTL of 95dead4)
     - detailed routing reached 0 violations twice, database lost both times
     - no failing endpoint after the tree (placement parasitics)
     - 0
     - no failing endpoint after the tree
     - 0
     - router 0, not saved
     - not measured after routing
   * - 07
     - cbb9193 (frozen RTL)
     - GDS and the full sign-off run in both modes; ECO stopped on DRT-1010, final made from the
       routed database
     - -0.720 (sign-off)
     - -60.3
     - +0.002 (fast)
     - 0
     - router 0; KLayout 0 (862 rules), LVS clean
     - 1,184,284 um2, 66,533 placed cells, 6 SRAMs
   * - 08
     - be09ad8 (the release lookup split by finger)
     - global route, then stopped in detailed routing for run 09
     - -0.45 (global-route estimate, in the stage's session)
     - -5.1
     - not measured after routing
     - 0
     - not routed
     - not measured
   * - 09
     - 3d89ab1 (split lookup; estimates scaled, rebuffer chains removed, sign-off's extraction in
       the flow's routed timing)
     - GDS and the full sign-off run in both modes; the ECO's one delay cell could not be routed,
       final made from the routed database
     - -0.109 (sign-off)
     - -0.167
     - +0.003 (fast)
     - 0
     - router 0; KLayout 0 (862 rules), LVS clean
     - 1,212,861 um2, 69,002 placed cells, 6 SRAMs
   * - 10
     - 0227187 (run 09's netlist and floorplan; global placement onwards)
     - global route, then stopped in detailed routing for run 11
     - -0.01 after the tree's repair; -0.80 (global-route estimate)
     - -10.0 (global-route estimate)
     - +0.01 (global-route estimate)
     - 0
     - not routed
     - not measured
   * - 11
     - ebe24ad (first form of the R2-5 fix), tree stage of b1b56d0
     - detailed routing, stopped after three passes for run 12
     - -0.44 after the tree's repair; -0.58 (global-route estimate)
     - -4.15 (global-route estimate)
     - +0.09 (global-route estimate)
     - 0
     - 4,363 after the third pass; stopped
     - not measured
   * - 12
     - 756316e (reworked R2-5 release), ECO of 88b8a34
     - GDS and the full sign-off run in both modes; final outline cut and signed off
     - +0.054 (sign-off)
     - 0
     - +0.0007 (fast)
     - 0
     - router 0; KLayout 0 (862 rules), LVS clean
     - 1,331,242 um2, 76,011 placed cells (928 of them spares), 6 SRAMs
   * - 13
     - a816072 to f238387, brought forward before the stages that changed (closing run)
     - GDS by ``make signoff``; both outlines signed off, SIGNOFF PASS
     - +0.046 (sign-off)
     - 0
     - +0.037 (fast)
     - 0
     - router 0; KLayout 0 (862 rules), LVS clean
     - 1,331,078 um2, 75,992 placed cells (928 of them spares), 6 SRAMs
   * - 14
     - 72d348a (release 1.0; ``make signoff`` from a clean checkout, one uninterrupted run)
     - GDS by ``make signoff``; both outlines signed off with ``--release``, SIGNOFF PASS
     - +0.046 (sign-off), every sign-off figure equal to run 13's
     - 0
     - +0.037 (fast)
     - 0
     - router 0; KLayout 0 (590 rules: a ``--release`` run leaves out the kit's 272 extra rules; given as 862, run 13's count, until run 25; the report was not kept), LVS clean
     - 1,331,078 um2, 75,992 placed cells (928 of them spares), 6 SRAMs
   * - 15
     - aa11a2c, on a branch since lost (a buffer at each clock pin), from run 13's placement
     - GDS; views check failed on two port nets; sign-off stopped for run 16
     - -0.361 (global-route estimate); ECO extraction +0.03
     - 0 on the ECO's extraction
     - +0.02 (ECO extraction)
     - 0
     - router 0
     - not measured
   * - 16
     - f21c916, on a branch since lost (port buffers held at their pins through global placement)
     - global route; stopped, setup worse
     - -0.906 (global-route estimate)
     - -11.6 (global-route estimate)
     - not measured after routing
     - 0
     - not routed
     - not measured
   * - 17
     - 03d3811, on a branch since lost (port buffers moved to their pins after global placement)
     - GDS; views within 1 ps; base sign-off: one hold miss at the fast corner
     - setup met (sign-off)
     - 0
     - -0.0048 (fast, one scan endpoint)
     - 0
     - router 0
     - not measured
   * - 18
     - 162718f with one synthesis setting changed in each of nine trials (a to i)
     - detailed placement
     - -0.38 (trial h, taken into the flow) to -2.25
     - -27.1 (h) to -351.4
     - not measured
     - not routed
     - not routed
     - 1,000,874 to 1,035,505 um2 scan-inserted before placement; 1,028,540 um2 in h
   * - 19
     - a8b7a70 (trial h of run 18: Kogge-Stone carry trees from 26 bits, Han-Carlson below)
     - detailed route; stopped, setup worse than run 14 at global route
     - -0.440 (global-route estimate)
     - -7.3 (global-route estimate)
     - not recorded
     - not recorded
     - detailed route not finished
     - 1,028,540 um2 scan-inserted before placement
   * - 20
     - b36a43b with ``PIN_BUFFERS=1``, from run 14's ties database
     - global route; run 17 repeated to there, every figure equal
     - -0.377 (global-route estimate)
     - -8.28 (global-route estimate)
     - +0.10 (global-route estimate)
     - 0
     - not routed
     - not measured
   * - 21
     - 58daf4e (carry trees from 20 bits, trial i of run 18); from the ECO on, a19061a (the ECO's
       second round), continued by hand in the same build folder
     - GDS of both outlines; targets and outline checks passed; views check failed at
       ``ahb_wdata[13]`` and ``[15]`` (port buffers 763 to 872 um from their pins); no sign-off
     - +0.0005 (the ECO's extraction after its second round); -0.063 after the first
     - 0 (the ECO's extraction)
     - +0.010 (the ECO's extraction)
     - 0
     - router 0
     - 1,031,051 um2 scan-inserted before placement
   * - 22
     - 58daf4e, beside run 21 with ``--release``
     - ECO; stopped, so that run 21 had the cores; every database through detailed routing byte
       for byte equal to run 21's
     - as run 21
     - as run 21
     - as run 21
     - 0
     - as run 21
     - as run 21
   * - 23
     - c0bf428 with ``PIN_BUFFERS=1``, 12 threads; from ``5_5_eco`` on, 24a2f0c (the ECO's third
       round) in the same build folder
     - GDS, checks and views of both outlines; base sign-off passed every group through ``lvs``
       and was ended in ``drc``, then 28 groups without ``drc`` recorded (``SIGNOFF PARTIAL``);
       final outline, eleven groups passed (``SIGNOFF PARTIAL``)
     - +0.016 (sign-off); -0.058 after the ECO's second round, +0.04 after its third (the ECO's
       extraction)
     - 0 (sign-off)
     - +0.022 (sign-off, fast corner)
     - 0
     - router 0
     - 1,031,051 um2 scan-inserted before placement
   * - 24
     - 288cdf7 with ``PIN_BUFFERS=1``, 12 threads (7e41e17 until detailed routing, which differs
       in a record and a document only); release 1.1
     - ``make signoff`` with ``--release``: ``SIGNOFF PASS`` on both outlines, every figure and
       database equal to run 23's
     - +0.0155 (sign-off)
     - 0 (sign-off)
     - +0.022 (sign-off, fast corner)
     - 0
     - 0 (KLayout, both outlines)
     - 1,318,818 um2 placed and routed, 74,566 cells, 6 SRAMs
   * - 25
     - 6770427 (ECO guards) on run 24's routed database, 12 threads
     - the three ECO rounds; stopped in its sign-off timing with the machine
     - +0.17 (the ECO's extraction)
     - 0 (the ECO's extraction)
     - +0.05 (the ECO's extraction)
     - 0
     - not run
     - run 24's, with 29 cells resized, 10 nets strengthened, 11 hold delay cells and 6 output
       buffers in the ECO
   * - 26
     - trials at global route from run 24's tree, 12 threads
     - global route; the fitted layer capacitances kept (d3adbf2)
     - -0.14 (estimate)
     - not read
     - +0.02 (estimate)
     - 0
     - not routed
     - as run 24 up to the tree
   * - 27
     - d3adbf2, 12 threads, ``--record``
     - first ECO round; stopped with the machine
     - -0.00 after detailed routing (the flow's extraction)
     - not read
     - -0.11 after detailed routing
     - 0
     - router 0
     - not read
   * - 28
     - 08c0d44, 12 threads, ``--record``
     - GDS, views of both outlines; both sign-off runs with ``--record`` and without ``drc`` and
       ``lvs`` (``SIGNOFF PARTIAL``)
     - +0.164 (sign-off); ``hclk`` +0.205
     - 0 (sign-off)
     - +0.057 (sign-off, fast corner)
     - 0
     - router 0; KLayout not run
     - see `28_closing.rst <28_closing.rst>`_
   * - 29
     - 17b8fda, the Makefile's defaults (12 threads, ``PIN_BUFFERS=1``); release 1.2
     - ``make signoff`` with ``--release``: ``SIGNOFF PASS`` on both outlines, every figure equal
       to run 28's
     - +0.164 (sign-off); ``hclk`` +0.205
     - 0 (sign-off)
     - +0.057 (sign-off, fast corner)
     - 0
     - 0 (KLayout, both outlines)
     - 1,318,581 um2 placed and routed, 74,443 cells, 6 SRAMs; see `29_release.rst <29_release.rst>`_
   * - 30
     - ECO of ``eco/field_good.patch`` on run 29's databases, 12 threads, ``--record``
     - metal-only ECO on both outlines (``make eco``) and their sign-off runs: ``SIGNOFF PASS``
       on both
     - +0.1637 (sign-off); ``hclk`` +0.2049
     - 0 (sign-off)
     - +0.0573 (sign-off, fast corner)
     - 0
     - 0 (KLayout, 862 rules, both outlines)
     - no cell added, removed, moved or resized; see `30_eco.rst <30_eco.rst>`_
   * - 32
     - b1215ff for the base and its ECO; the final's ECO rounds at 19becde and its sign-off at b78f550; 12,
       8 and 6 threads, ``--record``
     - ``make signoff``: base, ECO and the final outline implemented from the ECO'd base;
       ``SIGNOFF PASS`` for ``rake`` and ``rake-eco``, ``SIGNOFF PASS`` for ``rake-final`` (31 passed)
     - ``rake-eco`` +0.1637, ``hclk`` +0.2049; ``rake-final`` +0.1016, ``hclk`` +0.2717
       (sign-off)
     - 0 (sign-off)
     - +0.0573 and +0.0527 (sign-off, fast corner)
     - 0 (both outlines)
     - 0 (KLayout, both outlines)
     - see `32_final_outline.rst <32_final_outline.rst>`_
   * - 33
     - ec76c18; 12, 8 and 6 threads (the Makefile's defaults)
     - ``make signoff`` with ``--release`` from an empty build folder in a fresh clone: base, ECO
       and the final outline implemented from the ECO'd base in one run of 4 hours 20 minutes;
       ``SIGNOFF PASS`` for ``rake``, ``rake-eco`` and ``rake-final``, every figure equal to run
       32's
     - ``rake-eco`` +0.1637, ``hclk`` +0.2049; ``rake-final`` +0.1016, ``hclk`` +0.2717
       (sign-off)
     - 0 (sign-off)
     - +0.0573 and +0.0527 (sign-off, fast corner)
     - 0 (both outlines)
     - 0 (KLayout, 590 rules, both outlines)
     - 1,318,581 um2 (base) and 1,322,151 um2 (final), 74,443 and 74,256 cells, 6 SRAMs; see
       `33_release.rst <33_release.rst>`_
   * - 34
     - ec76c18 with a copy of ``flow/eco.tcl`` (setup guard 0.17, margin 0.22); 8 threads
     - trial: a fourth ECO round on run 33's final outline (``5_6_eco``); not taken
     - -0.02 after routing, from +0.10 (own extraction); +0.146 before routing
     - -0.02 (own)
     - +0.05 (own)
     - not routed globally again
     - 0 router violations
     - 13 cells sized up, 17 pin swaps, 32 nets routed again; see
       `34_final_eco_guard.rst <34_final_eco_guard.rst>`_
   * - 35
     - this commit's RTL; 12, 8 and 6 threads (the Makefile's defaults)
     - ``make signoff`` with ``--record`` and ``VIEWS_UPDATE=1`` from an empty build folder: the
       base and the final outline laid out again from the repaired RTL; ``SIGNOFF PASS`` for
       ``rake`` and ``rake-final``
     - ``rake`` +0.1644, ``hclk`` +0.2415; ``rake-final`` +0.1253, ``hclk`` +0.4347 (sign-off)
     - 0 (sign-off)
     - +0.0365 and +0.0559 (sign-off, fast corner)
     - 0 (both outlines)
     - 0 (KLayout, 862 rules, both outlines)
     - 1,326,279 um2 (base) and 1,327,027 um2 (final), 74,997 and 74,885 cells, 6 SRAMs; see
       `35_repaired_rtl.rst <35_repaired_rtl.rst>`_
   * - 36
     - aa730b4
     - ``rake`` signed off; ``rake-final`` misses setup
     - ``rake`` +0.1041, ``hclk`` +0.2088; ``rake-final`` -0.0357 (3 endpoints), ``hclk`` +0.1383 (sign-off)
     - -0.071 on ``rake-final`` (sign-off)
     - +0.0519 and +0.0510 (sign-off, fast corner)
     - 0 (both outlines)
     - 0 (KLayout, 862 rules, both outlines)
     - 1,327,163 um2 (base) and 1,330,521 um2 (final), 75,100 and 74,888 cells, 6 SRAMs; see
       `36_div_mode.rst <36_div_mode.rst>`_
   * - 37
     - 7c7ddc0 (ECO rounds), 31fc244 (sign-off); 8 threads
     - run 36's final outline from its third ECO round through rounds 4 to 6 (``5_7_eco`` to
       ``5_9_eco``), then ``make signoff-final`` with ``--record`` and ``VIEWS_UPDATE=1``;
       ``SIGNOFF PASS`` for ``rake-final``; the base's checks and sign-off again on run 36's
       base: ``SIGNOFF PASS`` for ``rake``, figures equal to run 36's
     - ``rake-final`` +0.1565, ``hclk`` +0.1394 (sign-off)
     - 0 (sign-off)
     - +0.0517 (sign-off, fast corner)
     - 0
     - 0 (KLayout, 862 rules)
     - 1,330,521 um2, 74,885 cells, 6 SRAMs; see `37_final_eco.rst <37_final_eco.rst>`_
   * - 38
     - b2f3d18; 12 threads, then 8 beside 6
     - release run of release 1.4: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone,
       base, final outline with six ECO rounds, own checks and pin comparison; ``SIGNOFF PASS``
       for ``rake`` and ``rake-final`` in 5 hours 3 minutes, figures equal to runs 36 (base) and
       37 (final)
     - ``rake`` +0.1041, ``hclk`` +0.2088; ``rake-final`` +0.1565, ``hclk`` +0.1394 (sign-off)
     - 0 (sign-off)
     - +0.0519 and +0.0517 (sign-off, fast corner)
     - 0 (both outlines)
     - 0 (KLayout, 862 rules, both outlines)
     - 1,327,163 um2 (base) and 1,330,521 um2 (final), 75,100 and 74,885 cells, 6 SRAMs; see
       `38_release.rst <38_release.rst>`_
