Run 12: the reworked R2-5 release to GDS and sign-off
=====================================================

Run 12 built the RTL with the reworked R2-5 release (commit 756316e) from an empty build folder
with ``make build/flow/6_final.gds`` at 7 threads, through the stages of runs 10 and 11. Its first
ECO stopped after routing on a placement check, and the ECO, final stage and GDS were made again
at 12 threads from the routed database with the fix of commit 88b8a34. ``signoff run
signoff/rake.toml --record`` then ran every check in both modes at the three corners.

.. image:: 12_routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (the stage's own log)
   * - synthesis and scan
     - 1,041,277 um2 with scan (57.8% of the final core with the SRAMs); 9,650 scan flops on 8
       chains
   * - spare cells
     - 116 groups, 928 cells with their ties, for 69,357 placed cells
   * - clock tree
     - 24 sinks moved to a nearer net, 8 leaf buffers centred, 8 nets split; SRAMs at 1.810 to
       1.941 ns against a target of 1.906 ns, register mean 2.406 ns
   * - repair after the tree
     - setup +0.08 ns, TNS 0, hold +0.09 ns (run 11: -0.44 ns)
   * - global route and repair
     - 150 slew and 66 capacitance misses, then 34 and 4; -0.39 ns on the global-route estimate
   * - detailed route
     - 24,477, 5,105, 4,389, 135, 13, 0 violations; 4 antenna nets repaired, 0 violations again
   * - routed timing before the ECO
     - setup -0.08 ns (TNS -0.31 ns), hold -0.05 ns, on sign-off's extraction

ECO
---

The ECO found two nets with slew or capacitance misses, 16 endpoints under its setup margin of
0.03 ns and 4 hold misses::

    [INFO FLW-0088] u_deskew.g_finger\[3\].u_sram/place32780 sized from sg13g2_buf_1 to sg13g2_buf_16 ...
    [INFO FLW-0089] u_deskew.read_data\[18\] gets a buffer beside u_deskew.g_finger\[0\].u_sram/u_macro/B_DOUT[18]
    [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0082] 4 delay cells for hold, 0 endpoints left
    [INFO FLW-0080] 24 nets routed again

Its routing reached 0 violations in five passes (1,207, 1,115, 1,113, 6, 0), but the placement
check after the fill then failed::

    [WARNING DPL-0005] Overlap check failed (2).
     u_release/_24010_ (sg13g2_a21oi_1) overlaps u_release/_24002_ (sg13g2_a21oi_2)
    [ERROR DPL-0033] detailed placement checks failed.

The ECO locked every cell that it had found before its edits, resized ones included, so the
legaliser could not move the cells that had grown. Only cells whose master is unchanged are
locked now.

The second ECO made the same edits, routed to 0 violations in five passes (1,217, 1,120, 1,124,
7, 0) and placed the fill; its session then read setup +0.05 ns (TNS 0) and hold 0.00 ns on
the routed parasitics.

SRAM clock leads
----------------

``make check-targets`` passed the outline figures and failed four of twelve SRAM clock pins::

    FAIL: u_deskew.g_finger[1].u_sram/u_macro/A_CLK arrives at 2.194 ns, lead 0.202 ns over the register mean (0.3 to 0.7 ns)
    FAIL: u_deskew.g_finger[2].u_sram/u_macro/A_CLK arrives at 2.161 ns, lead 0.235 ns over the register mean (0.3 to 0.7 ns)

The other four SRAMs lead by 0.386 to 0.636 ns. At the tree the two failing branches arrived at
1.930 and 1.916 ns against a target of 1.906 ns, and after routing 0.26 and 0.25 ns later. Their
repeater chains start south of the west column's pair of SRAMs, and the legaliser moved the last repeater of
each, which the stage had put over the column, to the channel above it (``sram_clk_rep_1_2`` at
465.6, 1009.3 um). The wire to it then crosses the SRAMs, where only Metal5 is free, and its
routed length is far above the estimate the stage balanced on. The branches of the east column
and the bottom SRAMs, whose chains do not cross a macro, moved by 0.05 to 0.07 ns. A chain
has to run along the channels, or be balanced again on the global routes.

Sign-off
--------

``signoff run signoff/rake.toml --record`` on the base outline: SIGNOFF FAIL, 24 checks passed. Every check passed but
these::

    FAIL  electrical   17 of 20 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_deskew.g_finger[3].u_sram/u_macro/B_DOUT[0] 64.29 fF (at most 64)
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 74658 loaded nets have no or partial parasitics (unrouted or open?): spare_6_tielo_net

and the items that only said that the pending rows of run 09 for setup, slew and clock slew had
nothing left to cover, which made the checks of slack and clocks fail as well. Those rows are
removed. The routing check finds no open on the spare tie net, but its SPEF entry
falls in two parts: the inputs of the group's buffer and inverter are joined to each other and to
no resistor of the tie's part. The cause is not known. The ECO took up the two
nets that its own extraction read over a limit, but read this SRAM output, which sign-off puts
0.45% over, just under it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 12
   * - setup, func, slow corner
     - -0.109 ns, 2 endpoints
     - +0.054 ns
   * - hold, func, fast corner
     - +0.003 ns
     - +0.0007 ns (SRAM write data of finger 1, whose clock lead is short)
   * - shift, setup and hold
     - +2.55 ns, +0.020 ns
     - +2.95 ns, +0.041 ns
   * - clock pin slew, typical corner
     - 274.5 ps on 3 pins
     - 62.7 ps, 0 of 9,650 clock pins over 150 ps
   * - slew over the limit
     - 3 pins
     - none
   * - capacitance over the limit
     - 6 pins, worst 329.9 fF against 300 fF
     - 1 pin, 64.29 fF against 64 fF
   * - IR drop, fed at the pin shapes
     - 0.115% (VDD), 0.113% (VSS)
     - 0.114% (VDD) and 0.115% (VSS)
   * - IR drop, fed at a TopMetal2 grid's crossings every 200 um
     - not run
     - 0.122% (VDD), 0.127% (VSS), 420 feed points
   * - power, typical, ``test=workload``
     - 77.8 mW
     - 82.5 mW
   * - placed cells
     - 69,002
     - 76,011
   * - DRC, LVS
     - clean
     - KLayout 0 (862 rules); LVS clean

The worst setup and hold path of each clock and mode are in ``12_worst_paths.txt``. The final
outline was cut from this database (``FLW-0099``: 47 rows removed, 60 straps cut) and signed off
as variant ``final``. That run had not ended when this record was written: of its checks that
had run, design, bench, coverage, equivalence, RTL, structure, crossings, frozen (no cell added,
removed or moved), placement, grid, macros, routing, antenna, LVS, power, IR drop, gate-level
simulation and the timing constraints passed, and parasitics and electrical failed on the same
two items as the base; its DRC had not finished.

``runs/signoff.csv`` holds this run's base figures from ``--record``. Its ``rake-final`` rows are
still those of run 09's final outline.
