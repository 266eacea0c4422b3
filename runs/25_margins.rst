Runs 25 to 28: the margins of release 1.1
=========================================

Release 1.1 (run 24) closed with setup +0.0155 ns on ``hclk`` and hold +0.022 ns, where release
1.0 (run 14) had +0.250 ns on ``hclk``, +0.046 ns setup overall and +0.037 ns hold. Runs 25 to 27
read the two paths in run 24's routed database, followed them back through the stages, and
changed the flow at two causes. Figures marked "own" are OpenROAD's ``report_worst_slack`` on
the stage's database with the flow's estimate or the ECO's extraction; sign-off figures are the
``signoff`` command's.

The two paths
-------------

The ``hclk`` path starts at ``u_regs/phase_addr[9]`` and runs through the read select to the
output ``ahb_rdata[6]``. The AHB pins lie on the south edge between x = 170 and 546 um. The
register file's cells spread over x = 491 to 1,502 um (10th and 90th percentile, median
1,005 um) in the bottom 200 um, and the 55 registers that ``ahb_rdata[6]`` selects from lie
between x = 223 and 1,326 um. The path goes east and back west twice::

    u_regs/_1579_  nor2_2   136 fF  x =  283
    u_regs/_1720_  nor2_2   145 fF  x =  777
    place26919     buf_2
    u_regs/_2380_  nand3_1  120 fF  x =  995   slew 1.626 ns, delay 1.548 ns
    u_regs/_2382_, _2386_           x =  597
    u_regs/_2387_ ... _2437_        x =  963
    place25064     buf_2    149 fF  x =  959
    output2069     (404, 15), pin at x = 438

Run 21 (``PIN_BUFFERS=0``) has the same placement, since the port buffers move only after
global placement. There the path reads +0.33 ns in the ECO's extraction against +0.042 ns in run
24. Of the difference, 0.19 ns comes from ``place26919``, a ``buf_8`` in run 21 and a ``buf_2`` in
run 24, and 0.07 ns from the last two stages, where the port buffer now stands at the pin and
the long wire moved ahead of it. The pin buffers did not move the select logic. They moved the
load of the long wire onto a weak cell that repair did not see, as the stage figures show.

The hold path is ``u_deskew.write_data[7]`` to finger 1's SRAM data input at the fast corner.
Of the seven endpoints under +0.05 ns in run 24 (own), most are SRAM data inputs (``A_DIN``).
The ECO rounds acted on hold paths under +0.01 ns only, so they left these at +0.02 ns.

Stage figures of run 24
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage (run 24, own)
     - ``clk`` setup (ns)
     - ``hclk`` setup (ns)
     - ``ahb_rdata[6]`` (ns)
     - hold (ns)
   * - after the tree and its repair (``4_2``)
     - +0.137
     - +0.40
     - +0.40
     - +0.100
   * - global route estimate
     - -0.332
     - +0.907 (``ahb_rdata[8]``)
     - +1.55
     - +0.041
   * - detailed route (``5_3``)
     - -0.676 (``u_release/marked[11]``)
     - -0.078 (``ahb_rdata[8]``)
     - +0.096
     - -0.017
   * - ECO rounds 1, 2 and 3
     - -0.07, -0.06, +0.04
     -
     -
     -

The global-route estimate read ``ahb_rdata[6]`` 1.45 ns better than routing did. Its layer
capacitances come from the platform, and on Metal5 the platform gives 0.086 fF/um where the
sign-off extraction gives about 0.225 fF/um. The long Metal5 nets of the register file were
read at 40 to 45% of their routed load (``u_regs/_2380_/Y`` 44 fF in the estimate, 120 fF routed),
so repair at global route left them alone, and the ECO then had to make up 0.7 ns on ``clk`` as
well. The ECO rounds stopped at +0.02 ns setup and +0.01 ns hold in their own extraction, which
sign-off read as +0.0155 and +0.022 ns.

Changes
-------

Two changes were made, each at one of those causes:

- ``flow/eco.tcl`` acts on setup paths under +0.10 ns and hold paths under +0.05 ns and repairs
  setup to +0.15 ns (against 0.02, 0.01 and 0.05 ns).
- ``flow/global_route.tcl`` sets the signal layers' capacitance for the estimates to values fitted
  to sign-off's extraction, with the resistance from the platform. ``scripts/layer_capacitance.py``
  fits them by least squares over run 24's 9,017 nets of at least 100 um, from the routed
  lengths per layer in ``6_final.def`` and the nets' capacitance in sign-off's slow-corner SPEF.
  The fit has a median error of 9.3% and a 90th percentile of 22.3% a net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um)
     - Fitted, slow corner (fF/um)
   * - Metal2
     - 0.169
     - 0.1615
   * - Metal3
     - 0.183
     - 0.1864
   * - Metal4
     - 0.166
     - 0.1890
   * - Metal5
     - 0.086
     - 0.2246

Trials
------

Run 25 applied the new ECO guards alone to run 24's routed database (``5_3``). Round 1 resized 29
cells, strengthened 10 nets and added 7 hold delay cells (+0.02 ns setup, +0.02 ns hold, own).
Round 2 added 4 delay cells (+0.03 and +0.05 ns). Round 3 buffered six slow outputs
(``u_release/_33400_``, ``_33401_``, ``u_regs/_1579_``, ``_1720_``, ``_2380_`` and ``_2386_``) and
ended at +0.17 ns setup and +0.05 ns hold (own). Its sign-off timing run did not finish before
the machine was stopped, so run 25 has no sign-off figure.

Run 26 tried two global-route settings from run 24's tree (``4_2``, byte for byte equal in every
run since):

.. list-table::
   :header-rows: 1

   * - Global route (own estimate)
     - ``clk`` (ns)
     - ``hclk`` (ns)
     - ``ahb_rdata[6]`` (ns)
     - hold (ns)
     - Repair
   * - run 24's settings
     - -0.332
     - +0.907
     - +1.55
     - +0.041
     - 311 buffers, 325 resized
   * - setup margin 0.3 ns in the repair
     - -0.352
     - +0.907
     - not read
     - not read
     - 710 buffers, 797 resized
   * - fitted layer capacitances
     - -0.142
     - +0.199 (``ahb_rdata[5]``)
     - +0.358
     - +0.02
     - 312 buffers by ``repair_design``, 171 changes by ``repair_timing``

A larger margin more than doubled the repair and gained nothing, since the estimate still read
the Metal5 nets light. The fitted capacitances put the estimate within 0.26 ns of routing on
``ahb_rdata[6]`` and were kept (d3adbf2).

Run 27, the first closing run at d3adbf2 with ``--record``, was stopped with the machine during
its first ECO round. Run 28 started it again at 08c0d44, which differs from d3adbf2 in the README
alone, with ``make outline``, the views of both outlines and ``make signoff SIGNOFF_ARGS=--record``
in a fresh clone and an empty build folder, 12 threads. Both runs took run 24's placement and tree
and run 26's third trial at global route (-0.14 ns and +0.02 ns). Detailed routing went through
24,424, 4,926, 4,356, 152, 29, 16 and 0 violations and 122, 11, 6 and 0 after antenna repair in
both, and the routed design read -0.00 ns setup (run 24: -0.68 ns) and -0.11 ns hold before the
ECO.

.. list-table::
   :header-rows: 1

   * - Run 28, own
     - Setup (ns)
     - Hold (ns)
     - Changes
   * - detailed route (``5_3``)
     - -0.00
     - -0.11
     -
   * - ECO round 1 (``5_4``)
     - +0.08
     - +0.06
     - 2 cells resized, 1 pin swap, 9 hold delay cells, 21 nets routed again
   * - ECO round 2 (``5_5``)
     - +0.08
     - +0.06
     - 1 pin swap, no delay cell
   * - ECO round 3 (``5_6``)
     - +0.16
     - +0.06
     - buffers beside ``u_release/_33400_/Y`` and ``_33401_/Y``, 4 nets routed again

Run 24 needed its third round to reach +0.04 ns setup. Run 28's third round buffered the same
two outputs and ended at +0.16 ns setup and +0.06 ns hold, and its sign-off figures are in
`28_closing.rst <28_closing.rst>`_.

Two changed figures
-------------------

The worst clock pin slew rose from 64.5 ps (run 13) to 111.6 ps (run 24). In run 24 it is the
clock pin of ``spare_106_flop`` at the typical corner. That spare flop hangs on the level-7 net
``clknet_7_121_0_clk_regs``, driven by a ``buf_16`` over 1,190 um of wire and 0.277 pF with an
input slew of 103 ps, and lies 193 um from its buffer, inside the tree builder's reach of 200 um.
Run 21 (``PIN_BUFFERS=0``) reads 92.1 ps on the same pin with the same extraction. The buffer at
the clock pin lowered the root slew from 115 to 49 ps, so the rise is that one net's detailed
route (1,190 um against 1,120 um in run 21). The measurement itself is unchanged. Run 24 counts
9,647 clock pins, the 9,534 registers and 113 spare flops, where run 13 counted 9,650. Neither
figure is wrong. Run 13's worst pin was not recorded, so the pin of 64.5 ps cannot be compared.

The DRC rule count fell from 862 (runs 07 to 13) to 590 (run 24) because a ``--release`` run of a
design of over 10,000 cells runs the kit's main deck only and leaves out its 272 extra rules
(``signoff help decks``). Runs 07 to 13 were run without ``--release`` and ran 862 rules, which
was recorded correctly. Run 14 was a ``--release`` run, so its recorded 862 was wrong. Its report
was not kept, and the row in `runs.rst <runs.rst>`_ now gives 590 (f846e9f).

Open
----

- Run 25's sign-off timing was not finished.
- The register file's select logic still spans x = 223 to 1,326 um against pins at x = 170 to
  546 um. The flow does not place it nearer the pins, and the estimate now sees the cost.
