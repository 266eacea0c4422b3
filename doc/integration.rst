Integration notes
=================

Winterset-RAKE is delivered as the hard block ``rake`` in IHP SG13G2, in two outlines. The base
outline serves until the top level approves the growth of the HS-DSCH soft buffer. The final
outline then replaces it, without the strip along the north edge. Both outlines have the same
cell name, the same ports and the same pins on the west, south and east edges, so the top swaps
one set of views for the other without changing its netlist.

Both outlines carry the netlist of the same RTL. The final outline is implemented again from the
routed base in its own core: its registers, gates, clock gates and spare cells are the base's under
the same names, and its clock tree, buffers, hold cells, placement and routing are its own.

Figures of the base marked *run 36* were measured on the base of run 36, the run of the current
RTL, and figures of the final outline marked *run 37* on run 36's final outline after run 37's
three further ECO rounds. Their views are the ones in ``views/``. Run 38, the release run of
release 1.4, rebuilt both layouts from a clean checkout: its sign-off found every committed view
(LEF, netlists, constraints and the six Liberty models of each outline) equal to the one it
rebuilt, and gave the same sign-off figures and worst paths, so these figures stand for release
1.4. They were not measured again on run 38's layouts. Figures marked *run 13* or *run 29* were measured on
the layouts of releases 1.0 and 1.2 and have not been measured again.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 20 48

   * - Clock
     - Frequency
     - Uncertainty (setup, hold)
     - Notes
   * - ``clk``
     - 138.24 MHz (7.233 ns), 36 times the chip rate
     - 0.217 ns, 0.050 ns
     - Must be the clock of the despreader and the demapper, because the west and east ports
       are synchronous to it. ``slot_strobe`` and the feedback outputs are on ``clk`` as well.
   * - ``hclk``
     - 80 MHz (12.5 ns)
     - 0.375 ns, 0.050 ns
     - The clock of the AHB-Lite fabric, asynchronous to ``clk``. The block is timed at 80 MHz
       and works at any rate down to 40 MHz (Interface document, section Settings and status
       transfer).

No port runs on a divided clock. In shift mode the chip's test controller drives both clocks at
25 MHz (40 ns).

Each clock has its own tree inside the block, rooted at its pin. The timing models give the
insertion delay from the pin to the registers as clock tree paths, which the top balances its own
registers against. The table gives the rising edge at the register and SRAM clock pins without
derates, counted from the clock pin as in the models. The earliest sinks of ``clk`` are the SRAM
clock pins, which the block clocks ahead of its registers. They lead the registers' mean arrival
by 0.32 to 0.53 ns at the slow corner and by 0.17 to 0.25 ns at the fast corner (base, run 36).

.. list-table:: Insertion delay from the clock pin, earliest to latest sink (ns, base *run 36*, final *run 37*)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock, outline
     - slow
     - typical
     - fast
   * - ``clk``, base
     - 1.80 to 2.69
     - 1.14 to 1.74
     - 0.78 to 1.23
   * - ``clk``, final
     - 1.81 to 2.76
     - 1.14 to 1.81
     - 0.79 to 1.29
   * - ``hclk``, base
     - 1.57 to 1.94
     - 1.02 to 1.26
     - 0.71 to 0.87
   * - ``hclk``, final
     - 1.65 to 2.01
     - 1.05 to 1.38
     - 0.73 to 1.00

The final outline has its own clock trees, so the top takes the insertion delays from the views
of the outline that it holds. Its SRAM clock pins lead the registers' mean arrival by 0.37 to 0.63 ns
at the slow corner (``make check-targets-final``, run 37).

Resets
------

``rst_n`` resets the ``clk`` side. It may be asserted and released at any time without regard
to ``clk``. Assertion acts at once, and the release reaches the ``clk`` registers through a
two-flop reset synchroniser (``rake_reset_sync``), so the top needs no release timing for it.
Its paths inside the block are bounded to one ``clk`` period with the clock latency left out,
and it has no removal check. ``hresetn`` resets the AHB slave and the register file. It is
asserted asynchronously and must be released synchronously to ``hclk``, as AHB-Lite requires,
because it reaches the registers directly and is timed as an ``hclk`` input with the AHB budget.

Each reset may be asserted alone, in mid-traffic. While ``rst_n`` is low ``desp_ready`` and
``comb_valid`` are low, so neither port transfers, and while ``hresetn`` is low the AHB slave
ignores transfers. A ``clk`` reset alone stops every code and loses the slot number, while the
registers keep their values. An ``hresetn`` alone returns the registers to their reset values
while the ``clk`` side keeps running, and every pair is then discarded because ``FINGER_EN`` is
zero. The Interface document, section Resets, gives the full effect of each.

Ports and budgets
-----------------

Every budget is an external delay, counted from the mean arrival of the clock at the block's
registers, which lies inside the block. The delivered constraints name the register clock pin
nearest that mean as the reference pin of each delay. In functional mode the minimum external
delay is 0 on every port. The margin is the worst slack of the port group at the routed
sign-off timing with 5% derates and the clock uncertainty.

.. list-table:: Port budgets in mode ``func`` and the margin by which each was met (ns, base *run 36*, final *run 37*)
   :header-rows: 1
   :widths: 12 28 8 10 21 21

   * - Edge
     - Ports
     - Clock
     - Budget in and out
     - Setup margin, slow: base, final
     - Hold margin, fast: base, final
   * - west
     - ``desp_valid``, ``desp_data``, ``desp_finger``, ``desp_code`` in, ``desp_ready`` out
     - ``clk``
     - 4.70
     - 0.38, 0.38
     - 0.08, 0.10
   * - east
     - ``comb_ready`` in, ``comb_valid``, ``comb_data``, ``comb_code`` out
     - ``clk``
     - 3.26
     - 1.05, 0.70
     - 0.09, 0.10
   * - south
     - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 5.0
     - 0.21, 0.14
     - 0.07, 0.07
   * - south
     - ``slot_strobe`` in, ``fbi_bit``, ``fbi_valid`` out
     - ``clk``
     - 3.6
     - 1.80, 2.13
     - 0.26, 0.10
   * - south
     - ``scan_in[6:0]``, ``scan_out[6:0]`` on ``clk``, ``scan_in[7]``, ``scan_out[7]`` on ``hclk``
     - both
     - 3.6
     - 1.69, 1.58
     - 0.11, 0.09

Setup is worst at the slow corner and hold at the fast corner in every group. The margins were
measured with OpenSTA (``scripts/integration_figures.tcl``) on sign-off's flat copy of each
outline and sign-off's extraction, one corner at a time. On the base the least setup margin is
the AHB read data's (``ahb_rdata[8]``, +0.209 ns), which equals sign-off's worst ``hclk`` setup
slack, and the despreader inputs follow (``desp_code[0]``, +0.383 ns). The least hold margin is
the AHB write data's (``ahb_wdata[8]``, +0.074 ns), then the despreader inputs'
(``desp_finger[0]``, +0.083 ns) and ``comb_ready`` (+0.088 ns).
On the final outline the least setup margin is the AHB read data's (``ahb_rdata[10]``,
+0.139 ns), which equals sign-off's worst ``hclk`` setup slack, and the despreader inputs follow
(``desp_code[4]``, +0.378 ns). The least hold margin is the AHB write data's
(``ahb_wdata[21]``, +0.070 ns), then the scan outputs' (``scan_out[3]``, +0.093 ns) and
``slot_strobe`` (+0.098 ns).

In shift mode every port has a budget of 20 ns at 40 ns. The north edge carries no pins. The
west and east pins stand beside the south band, below the line of the strip, so they keep their
coordinates in both outlines. The chip's paths to and from the west and east ports must fit in
the budgets of the table. The path from the despreader crosses the modem's fabric and has no
room for a retiming stage.

Supply
------

The block is fed at its supply pins ``VDD`` and ``VSS``, the TopMetal1 straps that run the full
height of its core (2.2 um wide, 75.6 um pitch), by the chip's grid. TopMetal2 belongs to the
chip. It is free over the whole block, and the chip joins every TopMetal1 strap from its
TopMetal2 stripes with TopVia2 cuts wherever they cross. The block draws nothing above
TopMetal1, and the SRAM array supply is joined to ``VDD`` inside the block.

The block's grid is designed for a static IR drop of at most 2% on each rail, measured from its
TopMetal1 pins. Run 36 measured 0.120% on ``VDD`` and 0.111% on ``VSS`` at 82.28 mW on the base,
and run 37 0.125% and 0.124% at 83.39 mW on the final outline (typical corner, sustained workload), with every strap held at
the supply along its whole length. That assumption holds only where the chip's TopMetal2 stripes
cross every strap at a pitch near the block's own. Fed instead only where a chip grid of one
``VDD`` and one ``VSS`` TopMetal2 stripe every 200 um crosses the straps (210 points a rail,
``make supply-tm2``), run 13 measured 0.155% and 0.127%, with the highest drop on ``VDD`` at an
output buffer beside finger 3's SRAM. On run 29's layout (base outline, the same 210 points a
rail) the drop is 0.170% (2.04 mV) on ``VDD``, at a wire near (1765, 687) um, and 0.132% (1.58 mV)
on ``VSS``, at the clock buffer of lane 5's product registers near (1710, 691) um.
The drop of the chip's grid down to the straps adds to the block's, so the chip divides its
budget between its grid and this level.

Scan
----

There are eight scan chains of scan flops in mux-scan style, with the chains stitched by
placement. Chains 0 to 6 are on ``clk`` and chain 7 on ``hclk``, so no chain crosses a clock
domain, and each chain runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - operation
   * - ``shift``
     - 1
     - 1
     - scan shift, both clocks at 25 MHz

In shift mode the clock gates are held open and the SRAM enables are held low. ``test_mode``
passes ``rst_n`` straight to the ``clk`` flops, bypassing the reset synchroniser, and the tester
holds ``rst_n`` and ``hresetn`` inactive while it shifts. ``scan_en`` and ``test_mode`` are
static in both modes and must settle before the first capture edge. The SRAM BIST ports are tied
inactive inside the block, so the chip's memory BIST cannot reach the macros.

Clock-domain crossings
----------------------

Every crossing between ``clk`` and ``hclk`` lies inside the block: the settings word, which
crosses from ``hclk`` to ``clk`` with a four-phase request and acknowledge through two-flop
synchronisers, the status word, which crosses back in the same way, and the release of
``rst_n`` through the reset synchroniser. The top must treat ``clk`` and ``hclk`` as asynchronous.
No port of one clock is timed against the other, and the timing models have no arc between the
two clocks.

Each input must be driven from a register of its own clock, except ``rst_n``, which may come
from any source. ``slot_strobe`` is a one-cycle pulse on ``clk`` and is registered at the pin.

Software rules
--------------

After both resets are released and ``STATUS.SETTINGS_LOADED`` is set, software programs the block
in this order:

#. ``CTRL`` with the diversity mode, output shift and filter shift.
#. ``FINGER_JOIN`` for every finger that may join a code while it runs. A finger enabled while a
   code runs takes its pair number from this register, so it must be written before
   ``FINGER_EN``.
#. ``PILOT2`` for slots 0 to 14, from the antenna-2 pilot pattern of the DPCH slot format
   (TS 25.211 section 5.3.2).
#. ``DPCH_CFG`` and ``HS_CFG`` with the pairs per slot, the DPCH start slot and the pilot pairs.
#. ``FINGER_EN``.
#. ``SLOT_LOAD`` with the number of the slot that the next ``slot_strobe`` opens. Feedback
   decisions and verification wait for it.
#. ``CODE_START`` at a symbol boundary, timed as described in the Interface document, section
   Codes. When the fingers deliver the code at different delays, step 5 enables only the finger
   whose pair 0 comes last, and the other fingers join after the start. HS-PDSCH codes are
   started together, in one write, at an HS-PDSCH slot border.

A write reaches the ``clk`` side within 20 ``hclk`` cycles, far shorter than one pair at any
spreading factor. After a ``clk`` reset software writes commands only once ``SETTINGS_LOADED``
reads the new load, because earlier commands may be discarded. The Interface document, section
Resets, gives how long that takes. After a ``clk`` reset alone, codes stay stopped until they are
started, and the registers keep their values. Software writes ``SLOT_LOAD`` again and restarts
the codes as in steps 5 to 7. In mid-traffic the fingers deliver each code at different delays,
so the later fingers join after the start. After an ``hresetn`` alone, software writes
``CODE_STOP`` for every code and then runs the whole sequence.

A finger that stops delivering needs no action within a time limit. Once another enabled finger
leads a code's read pointer by 480 pairs, the silent finger is retired from that code, and the
rows that no remaining finger wrote are skipped and counted in ``SKIP_COUNT[c]``. Software
disables the finger when it sees it silent. ``desp_ready`` may stay low for up to 8,600 ``clk``
cycles (62.2 us) after a disable or a retirement, while the skipped rows pass, so the despreader
must hold its pairs that long. A join number must lie less than 480 pairs behind the code's
other enabled fingers, since repeated joins further behind could let the pair numbers wrap.

North strip
-----------

In the base outline the strip along the north edge holds the block's power grid and nothing
else, under a hard placement blockage. When the top level approves the final outline, it takes
the strip and replaces every view of the base outline by that of the final outline. The final
die is 2,292.00 x 1,254.96 um, the base die less the 177.66 um strip, and the pins on the west,
south and east edges keep their coordinates. The TopMetal1 supply straps end at the new north
edge. Each outline is signed off on its own layout, with its own views (``views/eco`` for the base
outline and ``views/final`` for the final outline).

Hand-off views
--------------

Each outline is delivered as the views below, which ``make views`` builds from the outline's
signed-off routed database. The views folder of the repository holds the small ones, and
sign-off proves each committed file equal to a rebuilt one.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - the signed-off stream
   * - abstract LEF
     - signal pins on Metal2 (south) and Metal3 (west, east) with their gate and diffusion
       antenna areas, supply pins on TopMetal1, obstructions over the whole die on Metal1 to
       Metal5 with one track pitch of clearance round each pin, nothing on TopMetal2
   * - netlist
     - gate-level Verilog without supply pins, for timing and simulation at the top, and with
       ``VDD`` and ``VSS`` on every cell, for LVS and power-aware simulation
   * - SPEF
     - parasitics at the slow (capacitance 1.12 times nominal), typical and fast (0.88 times)
       corners, from the extraction that the block's routed timing uses
   * - SDC
     - the constraints of modes ``func`` and ``shift`` as signed off, with the reference pins
       of the port budgets resolved
   * - Liberty
     - a timing model of each mode at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C) corners: setup and hold at every input, clock to output at every output,
       capacitance at every pin, the clock insertion delay, and ``VDD`` and ``VSS`` as supply
       pins

Each model is written in an OpenROAD session with its own corner alone. With several corners
loaded, every model takes the slow corner's clock to output, which hides hold misses at the top.
The models are written without the driving cell of the block's constraints, because its delay
would count twice at the top, but each input keeps the slew of that driving cell (an
``sg13g2_buf_4``) into the block's own load. That slew matters at the clock pins, whose nets
carry about 150 fF up to the first tree buffer. The check and hold values do not follow the slew
that the top gives. The outputs carry no load while a model is written. ``write_timing_model``
sets the port loads aside, but a net whose parasitics were reduced with its load keeps it, and
every clock-to-output table then counted the 20 fF of the constraints twice (0.09 ns at
``desp_ready``, slow corner).

``make check-views`` times each model in a top level that holds only the block, with the
functional constraints, and compares every port's slack with that of the routed block with its
own parasitics at the same corner. Without derates on either side, each input setup, input hold
and clock to output must agree within 25 ps, which covers the slew at the first cell behind a
port. In release 1.0 (run 13) every port met it at the typical and fast corners, and at the slow
corner the ``hclk`` ports exceeded it by up to 4.5 ps, because the ``hclk`` pin net ran about
1 mm unbuffered from the pin to the tree's root buffer and the models time the pin nets from a
ramp at the pin. The views in ``views/`` are run 36's (base) and run 37's (final outline), built with ``PIN_BUFFERS=1`` (floorplan
document, section Pins): a buffer beside each clock pin and each port buffer beside its pin keep
every pin net a few um long. In release 1.2 (run 29) every port's model agreed with the routed
block within 1 ps at every corner, on both outlines, so the models' clocks arrived within 1 ps of
the block's, and so did run 36's on the base, as the table gives. The final outline's models of run 37 agreed with its routed block within 1 ps in the same way,
with derates at most +0.24 ns on input setup and +0.18 ns on input hold.
``make check-views-fails`` runs the same check on two damaged copies of the slow model, one with
the setup at ``desp_valid`` cut by 0.3 ns and one with the clock to output at ``desp_ready``
0.094 ns late, and passes only if the check reports both ports. A negative difference in the
table is pessimistic for setup at the top.

.. list-table:: Model against the routed block, largest differences of slack, model less block (ns, *run 36*, base outline)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Input setup
     - Input hold
     - Clock to output
     - With derates, worst
   * - slow
     - +0.001 to +0.001
     - -0.001 to -0.001
     - -0.001 to -0.000
     - +0.22 setup, +0.17 hold
   * - typical
     - +0.001 to +0.001
     - -0.001 to -0.001
     - -0.001 to -0.000
     - +0.14 setup, +0.11 hold
   * - fast
     - +0.001 to +0.001
     - -0.001 to -0.001
     - -0.001 to -0.000
     - +0.09 setup, +0.08 hold

Known limits
------------

* The models carry no on-chip variation. ``write_timing_model`` sets the 5% derates aside, so
  with the derates of the block's constraints the model is optimistic on input setup and hold by
  5% of the data path and the clock tree together, up to the figure of the last column above.
  The top must keep that margin at the block's inputs. On clock to output the top's own derate
  of the model's arc stands in for the block's.
* A model holds the latest clock to output only. Where an output is reached by paths of very
  different length (``ahb_rdata``), the earliest arrival is up to 4.9 ns (slow corner) and
  1.7 ns (fast corner) before the model's (*run 36*, base), so hold at the top on those outputs is checked with
  the netlist and SPEF, or with that figure as margin.
* ``rst_n`` appears in the models with recovery and removal arcs against ``clk``. The block
  bounds it with a one-period maximum delay instead, which a Liberty arc cannot hold, so the top
  treats ``rst_n`` as asynchronous and times it in neither direction.
* The abstract gives the gate and diffusion areas behind each pin, not the metal inside the
  block, so the top's antenna check of a net across the edge is approximate.
* IR drop was analysed with the supplies ideal at every TopMetal1 strap and at the crossings of
  an assumed TopMetal2 grid, not from the chip's pad or bump plan.
