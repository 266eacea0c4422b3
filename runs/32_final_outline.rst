Run 32: the final outline implemented from the ECO'd base
========================================================

Run 32 is the closing run of the final outline as it is now built: placed, clock-tree built and
routed again in its own core from the base after its ECO (``build/flow/6_eco.odb``), instead of
being cut from the base's routed database. It started as ``make signoff SIGNOFF_ARGS=--record``
at b1215ff, from an empty build folder, with the Makefile's thread
counts (12 for the base, then 8 for the final's flow beside 6 for the base's checks and
sign-off runs). The base and its ECO ran to the end. The final's flow was stopped in its first
ECO round, which was routing a third of the nets again, and went on from its routed database
after the fix below, at 19becde. The final's sign-off ran at b78f550, whose bench adds the
checks of the seed 2 draw's survivors (``test=resets``) and whose views are this run's.

Verdicts
--------

::

    SIGNOFF PASS rake: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS rake-eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS rake-final: 31 passed; not applicable: levels, faults, record

Both runs of the base recorded figures equal to ``runs/signoff.csv``, which did not change, and
the worst setup and hold slacks of ``rake-eco`` equal run 30's (``clk`` +0.1637 ns, ``hclk``
+0.2049 ns, hold +0.0573 ns). The base's own checks passed as in run 29, with SRAM clock leads of 0.436 to
0.554 ns, and so did the ECO's ``test=field_mix``, which failed on the frozen RTL first.

The final's first ECO round
---------------------------

The first round on the final's routed database printed::

    [INFO FLW-0012] 22502 nets with a partly annotated network: pair_code\[2\] pair_code\[1\] ...
    [INFO FLW-0082] 113 delay cells for hold, 0 endpoints left
    [INFO FLW-0080] 22681 nets routed again

The base's first round reads 0 such nets. The final's database is flat, and its names hold the
hierarchy divider as a plain character (``u_release/_36171_``), where the base's database
resolves the same names through its 17 module instances. The round's SPEF names the loads of
``pair_code[2]`` correctly and joins them to the driver, but ``read_spef`` split each name at the
divider, found no instance ``u_release`` and left every pin inside a unit unannotated. The
round then timed 22,502 nets from a partial network, added hold cells for delays it did not
have, and routed every such net again. Sign-off's own extraction was not affected: its
``parasitics`` check on the same routed database found 0 of 72,819 nets without full
parasitics.

``read_block_spef`` (``flow/open.tcl``) now reads the routed stages' SPEF of a block without
module instances with its names escaped, in the database and in a copy of the name map, and
gives the names back after. On the same routed database the round then read 0 partly annotated
nets, added 17 hold delay cells and routed 84 nets again. The stages before the ECO read no
SPEF, so the final's flow went on from its routed database (``5_3_route.odb``, touched with
``make -t`` after the script changed) on 8 threads. Views and the final's checks were built
after that, then the committed views were updated from them, and ``rake-final`` was run with
``--record``. Its ``frozen`` check passed 4 of 4 items (ports, logic, pins and pin order of the
ECO'd base), its bench runs passed with ``test=field_mix``, and the final's own checks passed:
outline and pins (208 signal pins, 0 with other shapes), targets, chains and the scan shift
through every chain, each with its failing case.

Stage figures
-------------

Own figures are OpenROAD's on the stage's database, at the slow corner in mode ``func``: setup
and its total, then hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Final
   * - global placement
     - -0.51 ns, -24.52 ns
     - -0.31 ns, -1.68 ns
   * - repair after placement
     - -0.51 ns, -24.52 ns
     - -0.40 ns, -2.90 ns
   * - detailed placement
     - -0.54 ns, -31.09 ns; HPWL 3,621,687 um without the chains, largest move 163.5 um
     - -0.42 ns, -6.51 ns; HPWL 4,089,925 um with the chains, largest move 158.8 um
   * - clock tree
     - -2.03 ns
     - -1.47 ns
   * - repair after the tree
     - +0.14 ns, 0; hold +0.10 ns
     - -0.17 ns, -0.17 ns; hold +0.10 ns
   * - global route
     - -0.14 ns, -0.58 ns; hold +0.02 ns; no overflow, 32.5% of the resources used (Metal2 47.7%,
       Metal3 52.0%)
     - -0.29 ns, -4.62 ns; hold +0.08 ns; no overflow, 41.5% used (Metal2 56.3%, Metal3 63.5%)
   * - detailed route
     - 24,424 violations, 0 after the sixth pass; antenna repair 122 to 0
     - 26,068 violations, 0 after the seventh pass; antenna repair 88 to 0
   * - ECO round 1 (own extraction)
     - from -0.00 ns, hold -0.11 ns: 9 hold cells, 21 nets routed again, +0.08 ns, hold +0.06 ns
     - from -0.34 ns, -0.40 ns, hold -0.06 ns: 17 hold cells, 84 nets routed again, +0.08 ns,
       hold +0.04 ns
   * - ECO round 2
     - no change
     - 1 hold cell, 8 nets routed again, +0.05 ns, hold +0.05 ns
   * - ECO round 3 (slow outputs buffered)
     - 4 nets routed again, +0.16 ns
     - no slow output found, 5 nets routed again; final stage +0.10 ns, hold +0.05 ns
   * - sign-off, ``clk`` setup
     - +0.1637 ns (``rake-eco``)
     - +0.1016 ns (``u_ingress.pair_code_select[10]`` to ``u_release/wr_valid``)
   * - sign-off, ``hclk`` setup
     - +0.2049 ns
     - +0.2717 ns (``u_regs/phase_addr[8]`` to ``ahb_rdata[3]``)
   * - sign-off, hold
     - +0.0573 ns
     - +0.0527 ns (``u_deskew.write_data[3]`` to finger 0's SRAM)

Sign-off's worst setup and hold path of every group, mode and corner of both delivered outlines
is in `32_worst_paths.txt <32_worst_paths.txt>`_. The final's ``clk`` setup falls 0.062 ns short
of the base's and its hold 0.0046 ns short, while its ``hclk`` setup is 0.067 ns above the
base's and 0.022 ns above release 1.0's. Its ECO rounds ended at +0.10 ns in their own
extraction, where the base's reached +0.16 ns: the second round lost 0.03 ns while it routed 8
nets again, and the third found no slow output to buffer. The hold path ends at an SRAM data
input, which the ECO repairs only under +0.05 ns.

The final's placement starts with the scan chains in the netlist, in the base's order, where the
base stitches them by location after placement. The chains pull each cell towards its place in
the base's order, which is one cause of the longer wire and of the fuller Metal2 and Metal3 in a
core 12.4% smaller. The global placer also reported a divergence and went back to an earlier
iteration::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0607214, HPWL increase: 25.6945%.


The AHB read select
-------------------

The ``hclk`` shortfall against release 1.0 comes from the read select of the AHB read data,
whose registers (``u_regs``, 1,159 registers on ``hclk``, 73,601 um2) spread from x = 424 to
1,545 um (10th to 90th percentile) while the AHB pins lie between x = 179 and 546 um. Two ways of
placing them near the pins were tried on the final's flow, on 3 threads from the base's routed
database before its ECO (``5_3_route.odb``, whose netlist differs from the ECO'd one by two spare
gates), and judged at placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result after detailed placement
   * - the 2,455 ``hclk`` registers and read select cells as a group in a region of 700 x 229 um
       at the AHB pins during global placement (52.5% full), taken away before repair
     - the group placed between x = 264 and 696 um (10th to 90th percentile), ``hclk`` +0.94 ns, but ``clk`` -3.74 ns on
       ``u_combiner`` ``stage_first`` to ``stage_pattern[23]``, whose nets were left unrepaired
       over 1.5 mm (a ``buf_1`` driving 0.27 pF)
   * - the same cells moved into that box in their placed order after global placement and held
       while the placer ran again incrementally
     - ``clk`` -4.87 ns, ``hclk`` -10.08 ns (``ahb_rdata[4]``), and the clock tree stage stopped
       with a clock sink over 200 um from its buffer (FLW-0073)

Neither was taken into the flow. The global placer placed the region apart, on its own area
(``Region area: 160062.000 um^2``), and both trials left the rest of the placement worse than
the whole design placed at once.

Stage times
-----------

Minutes from the start of ``make``. Until 05:21 a mutant proof ran beside it on 2 cores, and the
read select trials took 3 more cores for about 30 minutes during the base's ECO rounds, so the
base's ECO rounds took 16, 16 and 24 minutes against run 29's 10, 10 and 17.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - base: synthesis to the power grid and ties
     - 1
   * - base: placement and scan chains
     - 6
   * - base: clock tree and repair
     - 13
   * - base: global route and fill
     - 18
   * - base: detailed route with antenna repair
     - 48
   * - base: ECO rounds 1, 2 and 3
     - 64, 79, 103
   * - base: final database and GDS
     - 108
   * - ECO of ``eco/field_good.patch`` and its synthesis
     - 121
   * - final: netlist, floorplan, SRAMs and grid (8 threads)
     - 122
   * - final: placement, repair and detailed placement
     - 125
   * - final: clock tree and repair
     - 132
   * - final: global route and fill
     - 139
   * - final: detailed route with antenna repair
     - 194
   * - base: checks, views and sign-off of ``rake`` (6 threads)
     - 190
   * - base: ECO views, ``test=field_mix`` and sign-off of ``rake-eco`` (6 threads)
     - 252
   * - final, after the fix (8 threads): ECO rounds 1, 2 and 3
     - 256, 276, 296 (started at 226)
   * - final: final database and GDS
     - 300

A release run without the trials and the stop would take about five hours at these counts. On
8 threads the final's detailed route took 55 minutes and its ECO rounds 30, 20 and 19, against
30 minutes and 10, 10 and 17 for the base's on 12 in run 29. Each ECO round routes only a few
nets again, but the detailed router's first passes over the whole block come with every round.

Unchecked
---------

The final's three ECO rounds ran only with the fix, so the record has no sign-off of a final
built in one uninterrupted ``make signoff``. The release run is that check.

Both delivered outlines now pass sign-off with ``test=field_mix`` among their runs, so the
pending row of review row E-1 is removed. No release run was made.
