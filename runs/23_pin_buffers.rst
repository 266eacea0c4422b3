Run 23: the carry trees with pin buffers and a third ECO round
=============================================================

Run 23 is run 21's design (carry trees by width, 1,031,051 um2 of scan-inserted cells, 57.46%
of the final core) built with ``PIN_BUFFERS=1``, which moves each port buffer beside its pin and
puts a buffer at each clock pin, since run 21's views check had failed on two port buffers left
far from their pins. It started from an empty build folder in a clone of c0bf428, whose ECO
rounds act on setup paths under +0.02 ns and hold paths under +0.01 ns and repair setup to
0.05 ns, with ``make NUM_CORES=12 PIN_BUFFERS=1`` stage by stage, as ``make signoff`` runs them
(``make signoff`` would stop at sign-off's rebuilt check, since ``views/`` held release 1.0's
views until this run replaced them).

After the second ECO round had left ``u_release/marked[11]`` at -0.058 ns, the flow got a third
round (commit 24a2f0c), and the run went on in the same build folder at that commit from
``5_5_eco.odb``. That commit adds ``flow/eco_buffer.tcl`` and the stage ``5_6_eco`` and makes
``flow/final.tcl`` open it; no file that a stage before ``5_6_eco`` reads changed, so those
stages were not run again. The area table by unit is run 21's (`21_area_units.txt
<21_area_units.txt>`_): synthesis and its inputs are the same.

Stages
------

Slow corner, mode ``func``, the flow's own figures (estimates before routing, the ECO's
extraction after it). Times are wall clock with 12 threads; for the stages after detailed
routing a second run of the checks or views shared the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 21 (``PIN_BUFFERS=0``)
     - Run 23 (``PIN_BUFFERS=1``)
   * - detailed placement: WNS, TNS
     - -0.54 ns, -30.52 ns
     - -0.54 ns, -31.09 ns; 179 port buffers moved beside their pins (FLW-0016)
   * - after the tree and its repair: setup, hold
     - +0.11 ns, +0.10 ns
     - +0.14 ns, +0.10 ns (22 minutes)
   * - global route, after repair: WNS, TNS, hold
     - -0.35 ns, -4.72 ns, +0.05 ns
     - -0.33 ns, -4.85 ns, +0.04 ns; overflow 0 (16 minutes)
   * - detailed route, violations after each pass
     - 13,852, 4,931, 4,340, 193, 33, 27, 27, 0; antenna repair, then 37, 6, 0
     - 25,112, 4,903, 4,362, 181, 11, 0 (61 minutes); antenna repair, then 30, 5, 0
       (13 minutes)
   * - routed, before the ECO: setup, TNS, hold
     - -0.59 ns, -0.70 ns, +0.01 ns
     - -0.676 ns, -2.38 ns (18 endpoints), -0.11 ns
   * - ECO round 1 (``5_4_eco``)
     - estimate +0.024 ns; after routing -0.063 ns
     - 10 nets strengthened, 15 cells sized up, 4 pin swaps, 2 delay cells for hold, 52 nets
       routed again; estimate +0.057 ns, after routing -0.073 ns, hold +0.02 ns (51 minutes)
   * - ECO round 2 (``5_5_eco``)
     - estimate +0.048 ns; after routing +0.0005 ns, hold +0.010 ns
     - 1 cell sized up, 3 pin swaps, 2 nets routed again; estimate +0.060 ns, after routing
       -0.058 ns (27 minutes)
   * - ECO round 3 (``5_6_eco``)
     - not in the flow
     - 2 buffers on slow outputs, 1 net strengthened, 1 pin swap, 6 nets routed again, no
       violation left; setup +0.04 ns, TNS 0, hold +0.02 ns (21 minutes)

Each sizing round's routing took back about the whole estimate again. The path to
``u_release/marked[11]`` (the row mark of code 11) runs through ``u_release/_33400_``, an
``sg13g2_nand3b_1`` that drives 106 fF to ``u_release/_33401_``, an ``sg13g2_o21ai_1`` that
drives 91 fF on: 1.44 and 1.38 ns of slew and 1.31 and 1.28 ns of delay, with the cells 482 um
and 220 um apart. Neither has a stronger size for the repair to take, so both rounds sized only
the buffer ahead of them (``u_release/place25528``, ``sg13g2_buf_4`` to ``_8`` to ``_16``),
which the timer credited on the old wires. The third round puts an ``sg13g2_buf_8`` beside each
output over 0.6 ns of slew on the setup paths under the guard, here those two, before its
sizing repair; after its routing the worst setup endpoint was ``ahb_rdata[6]`` at +0.04 ns.

Checks and views
----------------

The base outline's own checks ran on ``6_final`` at 24a2f0c (the four-state check and the
release bench, which read the RTL alone, were not run again):

::

    targets check: all passed       (SRAM clock leads 0.429 to 0.547 ns)
    views check: passed             (base)
    SCAN SHIFT PASS                 (eight chains on the routed netlist)

and the failing cases of the target, views and shift checks failed as they must. Every port's
model agrees with the routed block within 1 ps at every corner (input setup -0.000 to +0.001
ns, input hold -0.001 to +0.001 ns, clock to output -0.001 to +0.000 ns at the slow corner of
the final outline), against up to 29 ps at the ``hclk`` ports in release 1.0 and 48 ps at
``ahb_wdata[13]`` in run 21. The row ``views-model-hclk`` is therefore taken out of
``signoff/pending``.

The final outline's steps first ran in a second clone on the same build folder with
``make -o build/flow/6_final.odb``, so that make would not start the base's stages again. That
kept ``7_final_outline.odb`` from before the third round, which the first run had built before
it was stopped: make's ``-o`` also ignores a changed file's dependants. Its sign-off failed
twice for that reason, in ``slack`` (-0.057 ns at ``u_release/marked[11]``) and in ``frozen``
(the final outline lacked the third round's three buffers and their wires). The final outline
was then cut again from the base's ``6_final`` without ``-o``, and its checks, views and
sign-off ran once more.

Sign-off
--------

``signoff run signoff/rake.toml --record`` on the base outline passed every check group up to and
including ``lvs`` (lock, rebuilt, design, size, placement, bench, structure, grid, macros,
antenna, crossings, coverage, equiv, parasitics, electrical, corners, slack with 42 of 42 items,
gatesim, exceptions, constrained, clocks, sdc, power, mutants, ir, rtl, routing, lvs), and was
then ended in ``drc`` after 36 minutes by a kill meant for the stale final-outline sign-off,
which ran in the same process group. So it printed no verdict and recorded nothing, and no
``SIGNOFF PASS`` of run 23 exists. The base's groups were then run again with ``--record
--only`` all but ``drc`` (``--out build/signoff/base-nodrc``): 28 passed, ``SIGNOFF PARTIAL rake
(not signed off)``, and its figures are the ``rake`` rows of `signoff.csv <signoff.csv>`_; the
``rake-final`` rows are still release 1.0's. Its timing
(`23_worst_paths.txt <23_worst_paths.txt>`_, from that run's reports), against release 1.0
(run 14):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (release 1.0)
     - Run 23, base outline
   * - setup, slow corner, ``func``
     - +0.046 ns
     - +0.016 ns (``ahb_rdata[6]``, an ``hclk`` output); ``clk`` +0.039 ns (``desp_code[0]``)
   * - hold, fast corner, ``func``
     - +0.037 ns (an SRAM address input)
     - +0.022 ns (an SRAM write data input)
   * - hold, fast corner, ``shift``
     - +0.048 ns
     - +0.031 ns

Setup and hold are both lower than release 1.0's, and both met. The ECO's extraction had read
+0.04 ns of setup at ``ahb_rdata[6]``, 25 ps above sign-off's, and +0.02 ns of hold, close to
sign-off's +0.022 ns; the rounds' guards (+0.02 ns setup, +0.01 ns hold) left no more.

On the final outline cut again from the third round's ``6_final``, the outline check passed
(utilisation 57.46% pending, as in run 21) and so did the views check. Time did not allow its
full sign-off: ``signoff run signoff/rake.toml -D variant=final --only
lock,rebuilt,parasitics,electrical,corners,slack,frozen,clocks,sdc,constrained,exceptions`` (no
``--record``) passed all eleven groups and printed ``SIGNOFF PARTIAL rake-final (not signed
off)``, with setup +0.0155 ns and hold +0.0220 ns, the base's figures, and ``frozen`` 20 of 20
(every cell, wire and layer of the base outside the strip kept).

The layout picture of the base outline is `23_routed.png <23_routed.png>`_.

Outcome
-------

PIN_BUFFERS=1 with the third ECO round gives models that agree with the routed block within
1 ps and a base outline that passed every sign-off group that ran, with setup +0.016 ns and hold
+0.022 ns, both below release 1.0's. The views of both outlines are committed from this run.
What release 1.1 still needs is one clean ``make signoff NUM_CORES=12 PIN_BUFFERS=1
SIGNOFF_ARGS=--release`` at the commit that holds them, which also gives the first full
sign-off verdicts (with ``drc``) on this layout. Run 22 showed that the flow repeats byte for
byte at a fixed thread count, so that run is expected to build these views again; its rebuilt
check proves it or not.
