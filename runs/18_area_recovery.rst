Run 18: area recovery trials to placement
=========================================

Release 1.0 starts at 57.83% of the final core (2,271.84 x 1,232.28 um, 2,799,551 um2): 1,041,277
um2 of scan-inserted cells and 577,600 um2 of six SRAMs. At the specification's 55% the cells may
take 962,149 um2, so 79,128 um2 (7.6%) would have to go at equal function, in the outline that
the freeze fixed. The trials below were each synthesised and placed from a clean build folder
at commit 162718f with one synthesis setting changed, at 4 threads, and judged at detailed
placement (slow corner, ideal clocks) against release 1.0's own placement in run 14.

Where the area is
-----------------

``make area-units`` splits the synthesised netlist by unit and by class
(`14_area_units.txt <14_area_units.txt>`_). Flops, at the area of their scan twins, are 605,447
um2, 58.1% of the total: 9,534 of them, each an ``sg13g2_sdfrbpq_1`` of 63.5 um2, the smallest
scan flop in the library. The other 435,830 um2 is logic, inverters and clock gates. Even with
every flop kept, the logic would have to shrink by 18% to reach the bound.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops (um2)
     - Other cells (um2)
     - Total (um2)
     - Share
   * - release
     - 233,568
     - 158,143
     - 391,711
     - 37.6%
   * - lanes (six)
     - 55,248
     - 124,410
     - 179,658
     - 17.3%
   * - channel estimator
     - 81,158
     - 54,802
     - 135,960
     - 13.1%
   * - registers
     - 118,689
     - 13,102
     - 131,791
     - 12.7%
   * - combiner
     - 72,014
     - 52,336
     - 124,350
     - 11.9%
   * - weight unit
     - 9,970
     - 24,507
     - 34,477
     - 3.3%
   * - deskew, ingress, slot sequencer, synchronisers, top
     - 34,800
     - 8,530
     - 43,330
     - 4.2%

The largest register groups are the state that the function defines: the 1,536 row marks and
960 pair-number bits of the release, three copies of the 394 settings bits (register, held word,
``clk`` copy) and two of the 275 status bits, the 468 bits of the ten-pair output queue, and the
estimator's running and closed sums. Each was checked against the interface before any trial:

* Row marks. A finger's marks in a code are not a range: an overrun pair is not written while its
  number advances, and once the read pointer has moved on, later pairs of the same finger land
  in the window behind that hole. The read mask of every grant needs the exact set.
* Pair numbers. Each code's number counts from that code's own start, so no number can be
  derived from another.
* Settings and status. doc/interface.rst specifies transfers without wait states, a write that
  lands at once and reaches the ``clk`` copy never as half a word, and status at most 20 ``hclk``
  cycles old. Without the held word a write during a transfer would have to stall, and without
  the copy a read would.
* Output queue. The interface specifies ten pairs.
* Antenna-2 pilot patterns. The combiner indexes them by each pair's own slot, so all 15 words
  are needed on the ``clk`` side.
* The refresh-select copies of the release (96 flops, 6,100 um2) exist to split fanout. In run
  14's placement they are the worst endpoints (-0.54 ns), and one shared register would move
  their fanout onto the flag paths, which are at -0.09 to -0.12 ns. Trial j below measures it.

That leaves the mapping of the logic. The trials below change only synthesis.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Scan-inserted area (um2)
     - Change
     - Final core
     - Placed WNS (ns)
     - Placed TNS (ns)
   * - run 14 (release 1.0)
     - Kogge-Stone carry trees (the ORFS default), hierarchy kept above 1,000 cells
     - 1,041,277
     -
     - 57.83%
     - -0.54
     - -8.79
   * - a
     - Brent-Kung carry trees (Yosys default)
     - 1,030,641
     - -10,636
     - 57.45%
     - -2.19
     - -101.1
   * - b
     - Brent-Kung, with carry-save trees for added chains (``-arith_tree``)
     - 1,035,505
     - -5,772
     - 57.62%
     - not placed
     -
   * - c
     - Sklansky carry trees
     - 1,027,010
     - -14,267
     - 57.32%
     - -1.64
     - -45.9
   * - d
     - Han-Carlson carry trees
     - 1,027,357
     - -13,920
     - 57.33%
     - -1.41
     - -27.3
   * - e
     - flat synthesis, Kogge-Stone
     - 1,010,900
     - -30,377
     - 56.74%
     - -1.15
     - -99.7
   * - f
     - flat synthesis, Brent-Kung
     - 1,000,874
     - -40,403
     - 56.38%
     - -2.25
     - -351.4
   * - g
     - every unit except the release flattened into the top (keep size 8,000)
     - 1,024,864
     - -16,413
     - 57.24%
     - -1.41
     - -67.2
   * - h
     - Han-Carlson below 26 bits, Kogge-Stone from 26 bits (``flow/carry_trees.v``)
     - 1,028,540
     - -12,737
     - 57.37%
     - -0.38
     - -27.1
   * - i
     - as h, with the threshold at 20 bits
     - 1,031,051
     - -10,226
     - 57.46%
     - -0.54
     - -30.5

Trial j is an RTL change on top of commit dd1c747 (the carry trees of run 21, whose netlist has
1,031,051 um2 and placed at -0.54 ns and -30.5 ns): each finger reads the release's own refresh
select, gated by its registered enable, instead of a copy of it. It takes 7,094 um2 off
(1,023,957 um2) and placed at -0.57 ns and -37.1 ns, with the release's flags at -0.57 ns
against -0.48 ns. It was not taken: it costs setup on the paths that the copies were made for,
and it changes the register map, so it would need an induction proof against the frozen
release.

Three more settings changed nothing or little: hierarchical optimisation across ports
(``SYNTH_OPT_HIER``) gave the same netlist as trial a, lanes and weight unit flattened (keep size
3,000) gave -12,648 um2, and every unit except the release and the lanes flattened gave -5,126
um2. None of these was placed.

Carry trees (a to d). Every tree sparser than Kogge-Stone saves 10,600 to 14,300 um2, most of it
in the release (-7,300 um2 with Brent-Kung), and every one loses 1.1 to 1.9 ns at the same
place: the weight unit's verification sums, where three 28-bit additions run in series from
``u_combiner/ver_pattern`` to ``u_weight/w2_ver``, ``verified_index`` and ``field_i``/``field_q``.
That path was already the worst endpoint of run 13 at global route.

Synthesis across unit boundaries (e to g). Flattening saves up to 30,400 um2 of logic with
Kogge-Stone trees, but merges the registers that the units keep apart on purpose, such as the
lanes' mode flops and the deskew channels' read-address copies, and lets ABC restructure
across the release's ports. The release's pair classification and hold paths then lose 0.5 to
1.9 ns (``drop_event``, ``release_hold``, ``release_ready``, the flags), and the lanes' products
0.6 to 1.5 ns.

Carry trees by width (h). Kogge-Stone stays where the carry chain is long and Han-Carlson, with
one more level and about half the prefix cells, takes the narrower adders. Against run 14 the
release loses 7,998 um2, the lanes 2,427, the combiner 1,637 and the estimator 1,205, and the
weight unit gains 579. The worst placed endpoint improves from -0.54 to -0.38 ns (the lanes'
products), but more endpoints sit between -0.2 and -0.38 ns: the release's ``ahead_q`` flags
reach -0.32 ns against -0.12 ns in run 14, so TNS rises from -8.8 to -27.1 ns. Moving the
threshold to 20 bits (i) returns the lanes' 21-bit sums to Kogge-Stone, and the lanes regain
their 2,427 um2. The release, synthesised exactly as in h, then placed with its flags at -0.48
ns, which shows a spread of about 0.2 ns between placements on these paths.

Outcome
-------

Trial h, at 57.37% of the final core, was taken into the flow as commit a8b7a70 for a full run
(run 19). At global route that run lost 0.5 ns on the lanes' 21-bit product sums, which trial h
had given Han-Carlson trees, so it was stopped, and the threshold moved to 20 bits (trial i,
commit dd1c747), which gives up 2,511 um2 of the saving. Trial i is the netlist of release 1.1 in
work: run 21 took it to the ECO (runs/21_carry_trees.rst). No trial reaches 55%: the flops alone are
605,447 um2, and the synthesis settings that recover the most logic cost more than a nanosecond
of setup at placement.
