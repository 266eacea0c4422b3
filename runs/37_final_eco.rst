Run 37: three more ECO rounds on run 36's final outline
======================================================

Run 36 laid out both outlines from the RTL whose reads carry their grant's ``DIV_MODE``
(`36_div_mode.rst <36_div_mode.rst>`_). Its base was signed off. Its final outline missed setup by
0.036 ns at three endpoints after three ECO rounds. Run 37 left the base's layout alone and took the final
outline's third-round database (``build/final/5_6_eco.odb``) through three more rounds, each a
stage of ``flow/final.mk`` on 8 threads. It then ran the final stage, the GDS and ``make
signoff-final SIGNOFF_ARGS=--record VIEWS_UPDATE=1`` (``NUM_CORES=8``, ``SIGNOFF_CORES=5``).

ECO rounds
----------

All slacks below are the worst ``clk`` setup slack at the slow corner, read by each round on its
own extraction, which uses sign-off's rules and factors.

.. list-table::
   :header-rows: 1

   * - Round
     - Script
     - What it changed
     - Before, after routing (ns)
   * - ``5_7_eco``
     - ``flow/eco.tcl``
     - sizing alone: 1 cell sized up, pins swapped on 2 cells, 2 nets routed again
     - -0.036, -0.032
   * - ``5_8_eco``
     - ``flow/eco_chain.tcl``
     - removed 4 buffers on paths under the 0.10 ns guard, each driving at most 12 fF.
       Among them were the worst path's ``rebuffer33563`` and ``rebuffer31877``, two
       ``sg13g2_buf_1`` in series after ``u_release/_24032_``. Pins were swapped on 3 cells and
       the 3 joined nets were routed again.
     - -0.032, -0.002
   * - ``5_9_eco``
     - ``flow/eco_repeater.tcl``
     - one ``sg13g2_buf_8`` at (884.3, 311.9) um, ahead of ``u_release/_24032_/A``, in the
       wire from ``place29210``. 2 cells sized up, pins swapped on 1, 7 nets routed again.
     - -0.002, +0.16

The fourth round ran in run 36's session, after that run's sign-off. The session ended before
anything was built from it.

The fifth round's removal made this session's timer read +0.034 ns before routing. After routing
its extraction read -0.002 ns. The net that ``u_release/_24032_`` (``sg13g2_nand2_2``, the largest
NAND2) drives was routed again with 49 fF where 36 fF had been read. That NAND's input was the
cause. ``u_ingress.pair_code_select[11]``'s buffer ``place29210`` (``sg13g2_buf_16`` at x = 398 um)
reached it at x = 1,364 um through 0.33 pF of wire: 0.273 ns of wire delay and a 0.52 ns slew,
after which the NAND took 0.37 ns. All four of the worst endpoints started at that flop.

The sixth round puts a repeater halfway along each wire of more than 0.15 ns on the paths under
the guard. That was this one wire only. With the repeater, the timer read 0.255 ns for the NAND
(placement estimates for every net).

The fifth round's first start stopped with a Tcl error before it changed anything. The script had
read the report's capacitance range (``0.00382-0.00389``) as one number. The script now reads
both ends and keeps the larger.

After the fifth and sixth rounds had run, comments in ``flow/eco_chain.tcl`` and
``flow/eco_repeater.tcl`` were changed to give their results. No command changed. The stages'
databases were kept rather than built a second time: the stamps were updated and ``5_8_eco.odb``,
``5_9_eco.odb`` and ``6_final`` marked newer. To check that, the committed scripts were run again
on a copy of ``5_7_eco.odb`` in a scratch folder (8 threads, ``flow/eco_chain.tcl`` then
``flow/eco_repeater.tcl``). The DEF written from that ``5_9_eco.odb`` is byte for byte equal to
the one written from the database that was signed off. A full rebuild from a fresh clone was
started too, and was stopped during the base's detailed routing to leave the cores to that check.

Sign-off
--------

``make signoff-final`` passed the final's own checks. ``make check-outline`` left 0 pins moved,
0 cells or wires in the strip, and the pending starting utilisation at 57.49%.
``check-targets-final`` put the SRAM clock leads at 0.373 to 0.631 ns. Chains, scan shift and the
views check also passed, the views agreeing with the routed block within 1 ps at every corner.
The failing cases failed as they must. Sign-off printed::

    SIGNOFF PASS rake-final: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Final outline, run 37
     - Final outline, run 36
   * - setup slack, ``func``, slow corner, ``clk`` and ``hclk``
     - +0.1565 and +0.1394 ns
     - -0.0357 and +0.1383 ns
   * - hold slack, ``func``, fast and slow corners
     - +0.0517 and +0.0873 ns
     - +0.0510 and +0.0873 ns
   * - placed cells; cell area
     - 74,885; 1,330,521 um2
     - 74,888; 1,330,521 um2
   * - static IR drop, power at typical on ``test=workload``
     - 0.125% and 0.124%; 83.39 mW
     - 0.125% and 0.124%; 83.39 mW
   * - DRC, LVS, routing
     - 0 (KLayout, 862 rules); clean; 0 violations, 0 opens
     - the same

The worst ``clk`` setup path now runs from ``u_ingress.pair_code_select[15]`` to
``u_release/g_finger[0].g_code[6].ahead_q``, and the worst ``hclk`` path to ``ahb_rdata[10]``.
The worst path of every group, mode and corner is in
`37_worst_paths.txt <37_worst_paths.txt>`_. ``views/final`` holds this layout's views. The
final's figures in ``doc/integration.rst`` come from its sign-off copy and extraction
(``scripts/integration_figures.tcl``, one corner a session).

Base
----

The base was not laid out again. Its checks and sign-off ran again on run 36's base database
(``make signoff-base NUM_CORES=4 SIGNOFF_CORES=4 SIGNOFF_ARGS=--record``): ``XCHECK PASS``,
``RELEASE BENCH PASS``, targets, views, chains and scan shift passed, and sign-off printed::

    SIGNOFF PASS rake: 30 passed; not applicable: frozen, levels, faults, record

Its recorded figures are equal to run 36's.

Not done in this run
--------------------

- No release run was made. One ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone now
  builds six final ECO rounds, about 45 minutes more than run 36's four hours.
