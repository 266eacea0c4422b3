Runs 19 and 21: carry trees by width, full runs
===============================================

Both runs are ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` from an empty build folder, in
a clone beside the project's other checkouts, so that sign-off compared the lock. They differ
only in the width from which synthesis keeps the Kogge-Stone carry tree (``flow/carry_trees.v``):
26 bits in run 19 (commit a8b7a70, trial h of run 18) and 20 bits in run 21 (commit dd1c747,
trial i).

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
of the final core with the SRAMs (`21_area_units.txt <21_area_units.txt>`_). By unit the release
gives 7,998 um2, the estimator 2,536 and the combiner 221, and the weight unit takes 579 um2
more.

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
   * - setup at global route, after repair (estimate): WNS, TNS
     - -0.379 ns, -1.9 ns
     - -0.264 ns, -2.2 ns
   * - hold at global route
     - +0.10 ns
     - +0.05 ns
