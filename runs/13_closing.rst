Run 13: the closing run
=======================

Run 13 was built by ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` from an empty build
folder. The checkout started at commit a816072 and was brought forward to f238387 while the run
went on, each change before the stage that reads it: the tree stage's fix of a Tcl error (821b6fc)
before the tree stage, the ECO's changes (57486cd, c03d42b) before the ECO, and pending rows
(f238387) before sign-off. Every stage therefore ran the scripts of f238387. The build reached
the GDS and passed ``make check-targets``, and ``make signoff`` then stopped at the scan shift
simulation of the routed netlist (below). The remaining steps were run by hand on the same
build: the shift simulation with its fix (72c65d5), ``signoff run signoff/rake.toml --record`` on
the base outline, and ``make outline``, ``make check-outline check-outline-fails`` and ``signoff
run signoff/rake.toml -D variant=final --record`` on the final outline, all at f238387.

.. image:: 13_routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (the stage's own log)
   * - synthesis and scan
     - 1,041,277 um2 with scan (57.8% of the final core with the SRAMs); 9,650 scan flops on 8
       chains; 116 spare groups, 928 cells with their ties
   * - clock tree
     - 24 sinks moved to a nearer net, 8 leaf buffers centred, 8 nets split; SRAMs at 1.810 to
       1.939 ns against a target of 1.906 ns, register mean 2.406 ns
   * - repair after the tree
     - setup +0.05 ns, TNS 0, hold +0.10 ns
   * - global route and repair
     - 149 slew and 76 capacitance misses, then 37 and 4; -0.44 ns on the global-route estimate;
       SRAM clock leads 0.445 to 0.645 ns
   * - detailed route
     - 24,690, 4,980, 4,521, 98, 11, 11, 0 violations; antenna repair on 5 nets and then 1, 0
       violations after each
   * - routed timing before the ECO
     - setup -0.07 ns (TNS -0.08 ns), hold -0.08 ns, on the ECO's extraction
   * - ECO
     - 10 nets strengthened, 5 cells sized up, 1 hold delay cell, 34 nets routed again; 1,228,
       1,084, 1,081, 7, 0 violations, one antenna net repaired; setup +0.05 ns, hold +0.04 ns

SRAM clock leads, third attempt
-------------------------------

In run 12 the repeater chains of fingers 1 and 2 were drawn straight from sources south of the
west SRAM column to branch buffers in the channel above it. The legaliser moved their last
repeaters off the SRAMs, the routes then detoured, and both SRAMs arrived 0.25 ns later after
routing than at the tree. The tree stage now takes as a branch's source only a tree net from
whose driver an L-shaped path reaches the branch buffer without crossing an SRAM, and places the
repeaters on that path. The branch buffer stands on the side of the SRAM's clock pins, outside
its halo, so that every path starts clear of the macro. Fingers 1 and 2 are now fed from the
middle of the die along the channel between the west SRAMs (turning at 815.5 and 851.5 um in x,
four repeaters each). The global-route stage reports each lead, so that a run can be judged
there.

.. list-table:: Lead of each SRAM's clock over the mean clk register arrival, slow corner (ns)
   :header-rows: 1

   * - Finger
     - Run 12, routed
     - Run 13, tree
     - Run 13, global route
     - Run 13, routed
   * - 0
     - 0.386
     - 0.549
     - 0.507
     - 0.531
   * - 1
     - 0.202
     - 0.467
     - 0.509
     - 0.433
   * - 2
     - 0.235
     - 0.500
     - 0.515
     - 0.497
   * - 3
     - 0.636
     - 0.596
     - 0.645
     - 0.654
   * - 4
     - 0.52
     - 0.486
     - 0.448
     - 0.546
   * - 5
     - 0.52
     - 0.483
     - 0.445
     - 0.543

``make check-targets`` passes every SRAM clock pin inside the window of 0.3 to 0.7 ns. The worst
hold path at the fast corner still ends at an SRAM input, now with +37 ps against +0.7 ps in
run 12.

ECO: electrical margin and split extraction
-------------------------------------------

Run 12 failed sign-off on one SRAM output at 64.29 fF against 64 fF, which the ECO's own
extraction had read just under the limit. The ECO now strengthens every signal net within 10% of
a slew or capacitance limit, not only the violators. It reads the limit report as far as a slack
that no pin within the margin can have, since the report's time grows with the square of its
length (10,000 pins took 25 s, all 173,143 about ten minutes).

Run 12 also failed the parasitics check on ``spare_6_tielo_net``, the tie-low net of one spare
group. Its wire was ordered into two trees by OpenDB's wire ordering, which extraction uses, so
the inputs of the group's buffer and inverter formed a network of their own, although routing
found no open. The same split shows in the ECO's own extraction, which now lists such nets from
``report_parasitic_annotation`` and routes them again with the ECO's other nets.

Both changes were first tried on run 12's routed database. The ECO strengthened 12 nets, routed
``spare_6_tielo_net`` again (a single tree after that), and ``signoff run --only
electrical,parasitics`` passed both checks; it failed only on the two pending rows, which were
then removed. In run 13 no net was split, and 10 nets were strengthened (four SRAM outputs among
them).

Scan shift on the routed netlist
--------------------------------

``make signoff`` shifts a pattern through every chain of the routed netlist in Icarus. With the
kit's functional models, which have no delay, chains 5 and 7 came back short::

    SCAN CHAIN 5 FAIL: 1213 flops in the database, pattern back after 1212 shifts
    SCAN CHAIN 7 FAIL: 1159 flops in the database, pattern back after 1138 shifts

Behind the clock tree a flop's clock edge comes some zero-time steps after that of the flop
before it, which has already changed its output, so it takes the new value. The netlist for the
simulation now gives every register output a delay of 1 ps (``scripts/scan_q_delay.py``), and all
eight chains pass. The broken-chain case, which must fail, now also runs on the routed netlist.
Its search for the next flop goes through the hold delay cells and past functional buffers,
which it could not before.

Sign-off
--------

Both sign-off runs print ``SIGNOFF PASS``::

    SIGNOFF PASS rake: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rake-final: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - setup, slow corner (func)
     - +0.054 ns
     - +0.046 ns
   * - hold, fast and slow corner (func)
     - +0.0007 ns, +0.044 ns
     - +0.037 ns, +0.058 ns
   * - shift, setup and hold
     - +2.95 ns, +0.041 ns
     - +3.08 ns, +0.048 ns
   * - clock pin slew
     - 62.7 ps
     - 64.5 ps
   * - port register skew, clk and hclk
     - 0.16 ns, 0.21 ns
     - 0.17 ns, 0.20 ns
   * - slew and capacitance
     - one SRAM output at 64.29 fF (limit 64)
     - met; worst 52.96 fF at an SRAM output
   * - parasitics
     - one net partly annotated
     - every loaded net annotated
   * - DRC, LVS, routing
     - 0 (862 rules), clean, 0 opens and shorts
     - 0 (862 rules), clean, 0 opens and shorts
   * - power and IR drop (pins)
     - 82.5 mW, 0.114% and 0.115%
     - 82.4 mW, 0.147% (VDD) and 0.115% (VSS)
   * - placed cells, cell area
     - 76,011, 1,331,242 um2
     - 75,992, 1,331,078 um2

The final outline was cut from the same database (``make outline``). ``make check-outline``
passed every figure and failed on each of its three bad cases, and the final outline's sign-off
run adds the frozen check against the base, which passed. The worst paths of each clock and mode
are in ``13_worst_paths.txt``. The lock check, not applicable in these two runs, passed in the
release runs below.

Release runs
------------

``signoff run signoff/rake.toml --release`` and ``signoff run signoff/rake.toml -D variant=final
--release`` were run on the same build at commit 013898b, with the committed views included::

    SIGNOFF PASS rake: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rake-final: 32 passed; not applicable: levels, faults

Lock, rebuilt views and record (every recorded figure within 2% of runs/signoff.csv) passed in
both. The IR drop fed where a chip TopMetal2 grid of 200 um pitch crosses the straps (``-D
supply=tm2 --only power,ir``) was also measured on run 13: 0.155% on VDD and 0.127% on VSS.

Not checked or open
-------------------

* The recorded sign-off runs were made in a clone where the lock check found no lock to compare
  and reports N/A. ``signoff lock`` passes in the main checkout.
* ``make signoff`` did not run end to end: its steps after the scan shift were run by hand on the
  same build, as described above.
* ``make check-views`` fails at the slow corner on the hclk ports (26 to 29 ps against the
  model tolerance of 25 ps). The hclk pin net runs about 1 mm unbuffered from the pin to the
  tree's root buffer, and the model times that wire differently from the block with its driving
  cell. It is listed in signoff/pending; a buffer at the clock pin is the fix.
* The starting utilisation stays at 57.8% against 55% (pending).
* A trial of a ``sg13g2_buf_16`` beside each clock pin (branch ``clock-pin-buffers``), run from
  run 13's placed database to global route only, shortened the pin nets to about 25 um (clk) and
  18 um (hclk) from 598 and 1,037 um. It also changed the global route of
  ``clknet_4_15__leaf_clk``, an unrepeated leaf net of about 760 um that feeds the SRAM branch of
  fingers 4 and 5 and lanes 4 and 5. That net took a 0.39 ns detour (0.19 ns in run 13), so the
  leads of fingers 4 and 5 fell to 0.15 ns and the setup TNS at global route rose from -3.56 to
  -11.25 ns. The trial was not adopted. That leaf net needs a repeater or a nearer copy first.
