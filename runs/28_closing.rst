Run 28: the closing run of the flow after release 1.1
=====================================================

Run 28 is the flow at 08c0d44 (fitted layer capacitances at global route, ECO guards of +0.10
ns setup and +0.05 ns hold) from an empty build folder in a fresh clone, 12 threads, with
``make outline`` and ``make views-update-base views-update-final`` in the clone. Every stage
through detailed routing equals run 27's. Its ECO ended at +0.16 ns setup and +0.06 ns hold in
the ECO's extraction after the third round, which put a buffer beside two slow outputs
(``u_release/_33400_/Y`` and ``_33401_/Y``, as in run 24) and routed 4 nets again.

To record its figures inside the session, both outlines were signed off with ``--record`` and
``--only function,logic,timing,layout,project``, which leaves out ``drc`` and ``lvs`` and is no
sign-off (``SIGNOFF PARTIAL``), as run 23's figures were recorded. ``make signoff`` ran the
project's own checks in the clone beside them and was stopped before its own sign-off run. The
clone's views were committed (e36e34c), and sign-off's ``rebuilt`` check passed 11 of 11 on each
outline against them.

Margins
-------

``clk`` setup rose from +0.039 ns (release 1.1) to +0.164 ns, above release 1.0's +0.046 ns, and
fast-corner hold from +0.022 ns to +0.057 ns, above release 1.0's +0.037 ns. ``hclk`` setup rose
from +0.0155 ns to +0.205 ns (``u_regs/phase_addr[6]`` to ``ahb_rdata[8]``) and stays 0.045 ns
under release 1.0's +0.250 ns. The ECO repairs every group to its one target of +0.15 ns, and
the read select still spans the register file between x = 223 and 1,326 um against pins at
x = 170 to 546 um (`25_margins.rst <25_margins.rst>`_), so ``hclk`` is left open at +0.205 ns.
The SRAM write data, release 1.1's hold path, now has +0.196 ns at the slow corner, and the
worst hold is ``u_weight/partial[17]`` to ``u_weight/operand_digits[2]`` at the fast corner.

.. list-table:: Worst slack of each group, mode and corner (ns, sign-off)
   :header-rows: 1

   * - Mode
     - Group
     - Check, corner
     - Release 1.0 (run 13)
     - Release 1.1 (run 24)
     - Run 28
   * - func
     - asynchronous
     - setup, slow
     - +2.4064
     - +2.2627
     - +2.3394
   * - func
     - clk
     - setup, slow
     - +0.0455
     - +0.0392
     - +0.1641
   * - func
     - hclk
     - setup, slow
     - +0.2497
     - +0.0155
     - +0.2050
   * - func
     - path
     - setup, slow
     - +6.1578
     - +5.6479
     - +5.8013
   * - func
     - asynchronous
     - setup, fast
     - not kept
     - +5.1899
     - +5.2109
   * - func
     - clk
     - setup, fast
     - not kept
     - +1.3921
     - +1.5306
   * - func
     - hclk
     - setup, fast
     - not kept
     - +4.7044
     - +4.7205
   * - func
     - path
     - setup, fast
     - not kept
     - +6.6907
     - +6.7491
   * - func
     - asynchronous
     - hold, slow
     - not kept
     - +0.8366
     - +0.8316
   * - func
     - clk
     - hold, slow
     - not kept
     - +0.0224
     - +0.1961
   * - func
     - hclk
     - hold, slow
     - not kept
     - +0.1949
     - +0.2603
   * - func
     - asynchronous
     - hold, fast
     - +0.1692
     - +0.3167
     - +0.3147
   * - func
     - clk
     - hold, fast
     - +0.0372
     - +0.0220
     - +0.0575
   * - func
     - hclk
     - hold, fast
     - +0.0484
     - +0.0451
     - +0.0573
   * - shift
     - asynchronous
     - setup, slow
     - +16.1591
     - +15.3320
     - +15.3871
   * - shift
     - clk
     - setup, slow
     - +16.5328
     - +16.7645
     - +16.7951
   * - shift
     - hclk
     - setup, slow
     - +12.7498
     - +12.5153
     - +12.7051
   * - shift
     - path
     - setup, slow
     - +3.0807
     - +2.7658
     - +2.8017
   * - shift
     - asynchronous
     - setup, fast
     - not kept
     - +17.9246
     - +17.9412
   * - shift
     - clk
     - setup, fast
     - not kept
     - +18.5310
     - +18.5420
   * - shift
     - hclk
     - setup, fast
     - not kept
     - +17.2044
     - +17.2205
   * - shift
     - path
     - setup, fast
     - not kept
     - +5.5824
     - +5.5960
   * - shift
     - asynchronous
     - hold, slow
     - not kept
     - +0.8366
     - +0.8316
   * - shift
     - clk
     - hold, slow
     - not kept
     - +0.1964
     - +0.2462
   * - shift
     - hclk
     - hold, slow
     - not kept
     - +0.1949
     - +0.2603
   * - shift
     - asynchronous
     - hold, fast
     - +0.1692
     - +0.3167
     - +0.3147
   * - shift
     - clk
     - hold, fast
     - +0.0637
     - +0.0307
     - +0.0575
   * - shift
     - hclk
     - hold, fast
     - +0.0484
     - +0.0451
     - +0.0573

Release 1.0's table (`13_worst_paths.txt <13_worst_paths.txt>`_) holds setup at the slow corner
and hold at the fast corner only. Run 28's paths are in `28_worst_paths.txt <28_worst_paths.txt>`_.

Open
----

- Its ``mutants`` check ran the bench of 08c0d44, before the added checks, and listed release
  1.1's seven survivors. The bench at 091f26d leaves two in the default draw (README, Open).

- Neither outline ran ``drc`` or ``lvs`` on run 28's layout, so run 28 is not signed off. The
  release run is to follow from an empty build folder.
- ``hclk`` setup is +0.205 ns against release 1.0's +0.250 ns.
