Run 36: both outlines laid out from the RTL whose reads carry their DIV_MODE
===========================================================================

The release spaced its reads by the ``DIV_MODE`` of the grant cycle, while the lanes and the
combiner took the mode at capture, four cycles later (review row E-6). The read command now takes
the mode of its grant cycle down the deskew pipeline (``div_3`` to ``cap_div``), and the lanes and
the combiner use that. The change adds eight flops and changes registers, so both outlines were
laid out again.

It ran as ``make signoff SIGNOFF_ARGS=--record VIEWS_UPDATE=1`` from an empty build folder with
the Makefile's thread counts (12 for the base, then 8 for the final's flow beside 6 for the
base's checks and sign-off). ``test=div_switch`` joined ``design.json`` during the base's
placement, which leaves synthesis alone, so both sign-off runs ran with it.

Base
----

The base reached global route at -0.09 ns and its routed database at +0.10 ns in the ECO's own
extraction, with four endpoints inside the 0.10 ns guard. Its first ECO round sized one cell,
swapped pins on one and added nine hold delay cells, and the base's setup stayed at +0.09 to +0.10 ns. ``rake`` printed::

    SIGNOFF PASS rake: 30 passed; not applicable: frozen, levels, faults, record

with ``clk`` setup +0.1041 ns (``u_ingress.pair_code_select[9]`` to a pair number clock gate of
``u_release``), ``hclk`` +0.2088 ns (``ahb_rdata[8]``) and hold +0.0519 ns at the fast corner
(``u_deskew.write_data[59]`` into an SRAM). The project's checks passed: ``XCHECK PASS``,
``RELEASE BENCH PASS``, targets (SRAM clock leads 0.340 to 0.552 ns), views, chains and
``SCAN SHIFT PASS``, and each failing case failed as it must.

Final outline
-------------

The final's routed database stood at -0.11 ns. Its first ECO round routed the changed nets again
and ended at -0.34 ns, the second at -0.19 ns and the third at -0.04 ns, each in the round's own
extraction. Sign-off agreed::

    fail setup/func/slow_1p08V_125C: -0.035654 ns (at least 0), u_ingress.pair_code_select[11]$_DFFE_PN0P_/Q
         to u_release/drop_event$_DFF_PN0_/D; 3 of 19851 endpoints miss, by 0.07079 ns in all

Every other check of ``rake-final`` passed, among them DRC, LVS, IR drop, hold (+0.0510 ns at the
fast corner) and ``frozen``, and so did the final's own checks (outline with 0 pins moved and
starting utilisation 57.49% as pending, targets, chains, scan shift, views). The failing path
runs through 26 cells of ``u_release``, with a two-input NAND at 0.61 ns and two single-strength
buffers in series behind it::

    2   39.6755    0.2524    0.6070    3.7886 ^ u_release/_24032_/Y (sg13g2_nand2_2)
    1    3.8878    0.0485    0.1959    3.9845 ^ rebuffer33563/X (sg13g2_buf_1)
    1    3.5567    0.0387    0.1070    4.0915 ^ rebuffer31877/X (sg13g2_buf_1)

No output on it exceeds the third round's 0.6 ns slew threshold, so that round only sized. A
fourth sizing round on the third round's database was started and stopped with the session, and
its result is unknown. The final outline of this RTL is therefore not signed off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``rake``)
     - Final outline (``rake-final``)
     - Run 35, base and final
   * - setup slack, ``func``, slow corner, ``clk`` and ``hclk``
     - +0.1041 and +0.2088 ns
     - -0.0357 and +0.1383 ns
     - +0.1644 and +0.2415 ns; +0.1253 and +0.4347 ns
   * - hold slack, ``func``, fast and slow corners
     - +0.0519 and +0.0731 ns
     - +0.0510 and +0.0873 ns
     - +0.0365 and +0.0839 ns; +0.0559 and +0.0912 ns
   * - placed cells; cell area
     - 75,100; 1,327,163 um2
     - 74,888; 1,330,521 um2
     - 74,997 and 74,885; 1,326,279 and 1,327,027 um2
   * - static IR drop, power at typical on ``test=workload``
     - 0.120%; 82.28 mW
     - 0.125%; 83.39 mW
     - 0.118% and 0.178%; 82.68 and 82.85 mW

The worst setup and hold path of every group, mode and corner of both outlines is in
`36_worst_paths.txt <36_worst_paths.txt>`_.
