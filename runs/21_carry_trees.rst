Runs 19 and 21: carry trees by width, full runs
===============================================

Both runs are ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` from an empty build folder, in
a clone beside the project's other checkouts, so that sign-off compared the lock. They differ
only in the width from which synthesis keeps the Kogge-Stone carry tree (``flow/carry_trees.v``):
26 bits in run 19 (commit a8b7a70, trial h of run 18) and 20 bits in run 21 (commit 58daf4e,
whose flow is that of dd1c747, trial i). Run 22 repeated run 21 beside it.

Run 19: Kogge-Stone from 26 bits
--------------------------------

The netlist had 1,028,540 um2 of scan-inserted cells (57.37% of the final core). Setup after the
tree and its repair was -0.14 ns where run 14 had +0.05 ns, and at global route, after repair,
the estimate was -0.440 ns with -7.3 ns of TNS, against -0.379 ns and -1.9 ns in run 14. The
paths at global route (slow corner, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Run 14
     - Run 19
   * - lanes' products (``lane_product``)
     - -0.015 ns, 1 negative
     - -0.528 ns, 27 negative
   * - weight unit ``w2_ver``
     - -0.369 ns
     - -0.421 ns
   * - combiner ``ver_pattern``
     - positive
     - -0.332 ns
   * - lanes' ``chan_other``
     - positive
     - -0.266 ns

The lanes' product sums are 21 bits wide, so in run 19 they had taken the Han-Carlson tree. The
run was stopped in detailed routing, and the threshold moved to 20 bits, which keeps Kogge-Stone
in the lanes and the combiner's sums and Han-Carlson below (run 21). That gives up 2,511 um2 of
the saving.

Run 21: Kogge-Stone from 20 bits
--------------------------------

The netlist has 1,031,051 um2 of scan-inserted cells, 10,226 um2 less than run 14, and 57.46%
of the final core with the SRAMs (`21_area_units.txt <21_area_units.txt>`_). Only the carry
trees differ, so the flops (605,447 um2) and clock gates (9,624 um2) are those of run 14.

.. list-table:: Scan-inserted cell area by unit (um2), ``make area-units``
   :header-rows: 1

   * - Unit
     - Run 14 (release 1.0)
     - Run 21
     - Change
   * - ingress
     - 9,716
     - 9,716
     - 0
   * - deskew with its capture registers
     - 23,166
     - 23,166
     - 0
   * - release
     - 391,711
     - 383,713
     - -7,998
   * - lanes (six)
     - 179,658
     - 179,658
     - 0
   * - combiner
     - 124,350
     - 124,129
     - -221
   * - channel estimator
     - 135,960
     - 133,424
     - -2,536
   * - weight unit
     - 34,477
     - 35,056
     - +579
   * - registers
     - 131,791
     - 131,747
     - -44
   * - slot sequencer
     - 1,588
     - 1,588
     - 0
   * - synchronisers
     - 635
     - 635
     - 0
   * - top (flattened small units' logic, port buffers)
     - 8,225
     - 8,219
     - -6
   * - total
     - 1,041,277
     - 1,031,051
     - -10,226

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 14
     - Run 21
   * - setup at detailed placement: WNS, TNS
     - -0.54 ns, -8.79 ns
     - -0.54 ns, -30.52 ns
   * - setup after the tree and its repair
     - +0.05 ns
     - +0.11 ns
   * - setup at global route, after repair (repair's estimate): WNS, TNS
     - -0.379 ns, -1.9 ns
     - -0.264 ns, -2.2 ns
   * - hold at global route
     - +0.10 ns
     - +0.05 ns
   * - detailed route, violations after each pass
     - 24,690, 4,980, 4,521, 98, 11, 11, 0 (run 13)
     - 13,852, 4,931, 4,340, 193, 33, 27, 27, 0; antenna repair, then 37, 6, 0
   * - routed timing before the ECO, on the ECO's extraction
     - setup -0.07 ns, hold -0.08 ns (run 13)
     - setup -0.59 ns (TNS -0.70 ns, 3 endpoints), hold +0.01 ns
   * - ECO, first round (``5_4_eco``)
     - setup +0.05 ns, hold +0.04 ns (run 13)
     - 7 nets strengthened, 9 cells sized up, 3 pin swaps, 29 nets routed again, one antenna
       round (9 diodes); setup -0.063 ns at one endpoint, hold +0.01 ns

Run 22, started 30 seconds after run 21 in a second clone of the same commit with the same
command but ``--release``, wrote databases byte for byte equal to run 21's at every stage it
finished, through detailed routing (``5_3_route.odb``). It was stopped in the ECO, so that run
21 had the cores to itself: the flow repeats at a fixed thread count with the carry trees too.

The ECO's second round
----------------------

After the first round's routing, one endpoint missed setup on the ECO's own extraction:
``u_release/marked[10]``, the row mark of finger 1 in code 10, at -0.063 ns. On the routed
parasitics the first round had sized its path from -0.586 ns to +0.024 ns, and routing the
resized cells' nets again took 0.087 ns back. The path runs from the release's grant through
``u_release/_33302_``, an ``sg13g2_nand4_1`` whose one load is far away (96 fF, 1.73 ns slew,
1.51 ns of delay), into an ``sg13g2_o21ai_1`` with 1.02 ns. Run 13's first round had ended at
+0.05 ns, so the stage had never needed a second look.

The ECO therefore runs as two stages from one script (``flow/eco.tcl``): ``5_4_eco`` from the
routed database as before, and ``5_5_eco`` from the first round's database, which repairs on
the extraction after that routing and keeps its input as it is where nothing misses. Tried on
run 21's ``5_4_eco.odb``, the second round sized one cell up and swapped one cell's inputs
(estimate +0.048 ns), routed 2 nets again with no violation left after 26 minutes of detailed routing, and its
extraction read +0.0005 ns of setup (``u_release/marked[10]`` again) and +0.010 ns of hold.
The repair's estimate had been +0.048 ns, so routing took 0.047 ns back once more. The margin is
met but thin: sign-off's extraction has read setup 4 ps lower than the ECO's before (run 13:
+0.046 ns against +0.05 ns). Both rounds move only by sizing cells and swapping inputs; where a
round's own routing keeps taking back about half its gain, the next step is a larger margin in
the round or a third round, judged on this database.

Run 21 after the ECO
--------------------

The stages after the ECO were continued by hand in run 21's build folder at commit a19061a,
which holds the two-round ECO: the final database and GDS of both outlines, then the base
outline's and the final outline's checks, views and sign-off side by side (``make signoff``
runs them one after the other). The four-state check and the release bench, which depend on
the RTL alone, were not run again. The views were copied into the clone with
``make views-update-base`` and ``make views-update-final`` before each outline's sign-off, so
that sign-off's rebuilt check compared them with views of the same layout. They printed:

::

    targets check: all passed            (base; SRAM clock leads 0.421 to 0.551 ns)
    outline check: all passed            (final; the utilisation as PENDING, 57.46%, and the
                                          frozen netlist's 54.79% as PASS)
    views check: 6 failed                (base, and the same 6 on the final outline)

and the outline check failed on its moved-pin case as it must. The views check failed at two
``hclk`` inputs: ``ahb_wdata[13]`` (slow corner: setup -0.046 ns, hold +0.048 ns; typical:
-0.039 ns, +0.035 ns) and ``ahb_wdata[15]`` (slow hold +0.036 ns, typical setup -0.026 ns),
against 25 ps, beyond what the pending row allows (the ``hclk`` ports at the slow corner, up to
30 ps). The cause is the one that runs 15 to 17 found: global placement drew the port buffers
towards their loads, and in this placement ``input1972`` stands 872 um from the pin of
``ahb_wdata[13]``, ``input1974`` 763 um from that of ``ahb_wdata[15]``, and ``input1971`` 998 um
from that of ``ahb_wdata[12]`` (at +0.027 ns, pending). The model times that wire from a ramp at
the pin. The views check stopped both outlines' steps before sign-off, so no sign-off verdict
of run 21 exists, and views/ still holds release 1.0's views. The layout picture of the base
outline's final database is `21_routed.png <21_routed.png>`_.

Outcome
-------

With ``PIN_BUFFERS=0`` the model's agreement at the ports depends on where global placement
leaves the port buffers, and run 21's placement breaks it at two ports at two corners. The flow
switch ``PIN_BUFFERS=1`` moves each port buffer beside its pin after global placement (run 17:
every port within 1 ps), so release 1.1 needs a full run with it, the ECO in two rounds, and the
carry trees by width.
