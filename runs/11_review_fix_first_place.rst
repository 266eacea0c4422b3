Run 11: the first placement of the R2-5 release
===============================================

Run 11 built the RTL with the first form of the fix of review row R2-5 (commit ebe24ad) from an
empty build folder at 8 threads, with the closure stages of run 10. It was stopped in detailed
routing once its timing had decided the next RTL change, to give its cores to run 12.

Clock tree
----------

The tree stage stopped at its first try on the second round of net splitting::

    Error: cts.tcl, 333 invalid command name "NULL"

A net split in the first round was split again, and its copy's name was taken by the first
copy, so ``dbInst_create`` returned nothing. Copies now carry the round in their names (commit
b1b56d0), and the stage ran from the stitched database with that fix::

    [INFO FLW-0074] 33 clock sinks moved to a nearer net, 11 leaf buffers centred, 8 nets split
    [INFO FLW-0066] clk registers: 8490, mean arrival 2.474 ns, SRAM target 1.974 ns

Release timing
--------------

The repair after the tree ended at -0.44 ns (TNS -3.79 ns, hold +0.09 ns), where run 10 had
reached -0.01 ns on the RTL before the fix. The three worst endpoints were fed by the new terms
of the release::

    u_release/g_finger[0].g_code[11].counted_q -> u_release/release_ready   -0.441
    u_ingress.pair_code_select[15]             -> u_release/drop_event      -0.414
    u_ingress.pair_code_select[15]             -> u_release/far_pending     -0.411

The skip state fed the code arbiter at its front, ahead of the pool selection and two priority
stages, and the retirement reached the release flags and ``release_ready`` through the complete
flags. The arbiter now runs the spaced rows (reads and DPCH skips) and the other skips in two
round robins side by side, with the spacing and credit terms choosing between their picks at the
end, and a retirement is folded into each finger's enable for its code, so the flags keep their
earlier form. On the synthesised netlists at the slow corner with an ideal clock and no wires:

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Before R2-5
     - First form (run 11)
     - Reworked (run 12)
   * - any release endpoint
     - 2.912
     - 2.064
     - 2.952
   * - ``release_ready``
     - 3.036
     - 2.457
     - 2.981
   * - ``drop_event``
     - 3.151
     - 2.751
     - 3.261

The rework is equal to the first form with every register free (a Yosys equivalence check,
11,993 of 11,993 cells), and ``make release-equiv`` still proves it equal to the frozen release
without a disable or a pair 480 ahead. It costs 1,260 synthesised cells.

Other figures
-------------

Global placement added 115 spare groups (920 cells) to 68,946 cells. The repair on the global
routes ended at -0.58 ns on the global-route estimate (TNS -4.15 ns, hold +0.09 ns); its
electrical repair found 135 slew and 61 capacitance misses before the timing repair and 22 and 5
after it. Detailed routing was stopped after its third pass (24,466, 5,132 and 4,363
violations). Nothing of this run was signed off.
