Run 35: both outlines laid out again from the repaired RTL
==========================================================

Run 35 is the closing run of the RTL with five faults at the ports repaired: the field mark of
review row E-1, which releases 1.2 and 1.3 carried as the metal-only ECO of
``eco/field_good.patch``, and the four faults of review rows E-2 to E-5. Every repair changes
registers (a pending retirement per code, the DPCH's start into the weight unit, held words
without reset, a shift register per symbol), so none fits the spare gates of a metal-only ECO,
and the base and the final outline were laid out again from the RTL. The ECO level ``rake-eco``
is gone: the base is built and signed off as ``rake``, and the final outline is implemented again
from the routed base (``build/flow/6_final.odb``) and signed off as ``rake-final``.

It ran as ``make signoff SIGNOFF_ARGS=--record VIEWS_UPDATE=1`` from an empty build folder, with
the Makefile's thread counts (12 for the base, then 8 for the final's flow beside 6 for the
base's checks and sign-off run). The bench runs of the four new faults and ``pilot_bits`` joined
``design.json`` during the base's routing and ECO rounds. Synthesis now depends on the file list of
``design.json`` alone, so the layout did not start again, and both sign-off runs ran with the
bench of this commit.

Stops on the way
----------------

The clock tree stage stopped twice with ``FLW-0073``::

    [WARNING FLW-0072] u_deskew.cap_data\[134\]$_DFF_P_ on clknet_7_125_0_clk_regs_near1 stands 204 um from its buffer
    [ERROR FLW-0073] 1 clock sinks stand over 200.0 um from their buffer

The stage splits a leaf net whose sinks are spread over more than twice the 200 um reach and
centres the buffer of a narrower one, but it only centres a spread net whose upper net is full.
``clknet_7_125_0_clk_regs`` was split twice, and its second copy held two sinks about 400 um
apart under a full upper net, so centring left one of them 204 um away. Three more rounds of
splits, tried first, changed nothing. After the splits the stage now moves a sink that is still
far to the nearest net of its root with room under the fanout limit and an arrival within 50 ps,
as it does before the splits, and the new copies are candidates. The sink moved to a net 106 um
away::

    [INFO FLW-0071] u_deskew.cap_data\[134\]$_DFF_P_ moved from clknet_7_125_0_clk_regs_near1 (204 um) to clknet_leaf_246_clk_regs (106 um)
    [INFO FLW-0074] 54 clock sinks moved to a nearer net, 15 leaf buffers centred, 13 nets split

The second pass runs only when a sink is still far, so databases that passed the stage before are
built as they were.

When the base's GDS was written, the two sides of ``make signoff`` started together and both
refreshed ``build/flow/stamps/pin_buffers`` through one temporary file, and the base's side
stopped on ``rm: cannot remove 'build/flow/stamps/pin_buffers.new'``. The earlier flow ran the
ECO between the GDS and the two sides, which kept them apart. The stamp's temporary file is now
named by the shell's process ID, as the content stamps' files already were. The base's side was
started again by hand, 17 minutes later, with the same variables and 6 threads
(``make signoff-base NUM_CORES=6 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record VIEWS_UPDATE=1``) while the
final's flow went on.

The base's ECO rounds
---------------------

The base reached global route at -0.65 ns and its routed database at -0.53 ns (the ECO's own
extraction at the slow corner). The worst path ran from ``g_lane[4].u_lane/chan[18]`` to
``lane_product[18]`` of the same lane, and 1.2 ns of it was one cell::

    1    0.117    1.513    1.203    8.914 ^ g_lane[4].u_lane/_3869_/Y (sg13g2_xnor2_1)
    1    0.038    0.104    0.484    9.398 ^ g_lane[4].u_lane/place23858/X (sg13g2_buf_8)
                                    -0.529   slack (VIOLATED)

The kit has the XNOR2 in one strength only, so the two sizing rounds could not mend it. They
took the other four failing endpoints (``u_release`` ``release_ready`` and ``drop_event`` behind
the placement buffers of ``u_regs/finger_en[4]``, -0.20 ns) over the guard. The third round put a
buffer beside the XNOR's output, as it was written to do for a long wire from a single-strength
cell, and the path passed after its 10 nets were routed again.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at its start
     - Changes
     - Setup after routing
   * - 1
     - -0.53 ns
     - 10 cells sized up, 23 pin swaps, 9 hold delay cells, 46 nets routed again
     - -0.43 ns
   * - 2
     - -0.43 ns
     - 6 sized up, 31 pin swaps, 1 hold delay cell, 18 nets
     - -0.41 ns
   * - 3
     - -0.41 ns
     - a buffer beside ``g_lane[4].u_lane/_3869_``, 4 sized up, 25 pin swaps, 10 nets
     - +0.16 ns

Stages and times
----------------

Clock times of the stages' databases and logs. The base's synthesis, floorplan and placement ran
from 02:22, the third start of ``make`` at 02:43 went on from the scan chains, and the base's
side of the sign-off was started again at 04:42.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - base (12 threads): synthesis, floorplan, placement and scan chains
     - 02:28
   * - base: clock tree and repair after it
     - 02:52
   * - base: global route and fill
     - 03:07
   * - base: detailed route with antenna repair
     - 03:40
   * - base: ECO rounds 1, 2 and 3
     - 03:54, 04:08, 04:21
   * - base: final database and GDS
     - 04:25
   * - final (8 threads): netlist, floorplan, SRAMs and grid
     - 04:26
   * - final: placement, clock tree and repair
     - 04:35
   * - final: global route and fill
     - 04:44
   * - final: detailed route with antenna repair
     - 05:28
   * - final: ECO rounds 1, 2 and 3
     - 05:57, 06:16, 06:19
   * - final: final database and GDS
     - 06:23
   * - base (6 threads, beside the final): own checks, views, sign-off of ``rake``
     - 05:48
   * - final: outline and pin comparison, targets, chains, scan shift, views and their checks
     - 06:41
   * - final: sign-off of ``rake-final``
     - 07:27

The final's ECO rounds started at -0.03 ns on its routed database. The first sized 15 cells up, swapped pins on 3, added 2
hold delay cells and routed 39 nets again (+0.08 ns), the second sized 9 up and routed 19
(+0.13 ns), and the third found no path
within its guard and kept the database.

Verdicts
--------

::

    SIGNOFF PASS rake: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS rake-final: 31 passed; not applicable: levels, faults, record

``record`` is not applicable in a run with ``--record``, which wrote both outlines' figures into
``runs/signoff.csv``. ``rake-final``'s ``frozen`` check compares its ports, logic, pins and pin
order with the routed base. The project's own checks printed::

    XCHECK PASS
    RELEASE BENCH PASS
    targets check: all passed            (base; SRAM clock leads 0.396 to 0.546 ns)
    views check: passed                  (base)
    chain check: all passed              (routed database of the base)
    SCAN SHIFT PASS                      (chains 0 to 7 of the base's routed netlist)
    outline check: all passed            (208 signal and 2 supply pins, 0 with other shapes;
                                          starting utilisation 57.49% as PENDING)
    targets check: all passed            (final; SRAM clock leads 0.368 to 0.609 ns)
    chain check: all passed              (final)
    SCAN SHIFT PASS                      (final)
    views check: passed                  (final)

and each failing case that the run holds failed as it must: the target check on a base die cut
short and on a late SRAM clock (base and final), the views check on a model with a changed setup
and on one with a late clock to output (base), the outline check on a moved pin, a cell and a
wire in the strip and a core cut too low, and the shift through the routed netlist's chains on a
broken chain (base and final).

Figures
-------

The worst setup and hold path of every group, mode and corner of both outlines is in
`35_worst_paths.txt <35_worst_paths.txt>`_, written by ``scripts/worst_paths.py`` from the two
sign-off folders.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``rake``)
     - Final outline (``rake-final``)
     - Release 1.3, base after its ECO and final (run 33)
   * - setup slack, ``func``, slow corner
     - +0.1644 ns on ``clk`` (``u_ingress.pair_code_select[12]`` to a pair number clock gate of
       ``u_release``); ``hclk`` +0.2415 ns (``ahb_rdata[11]``)
     - +0.1253 ns on ``clk`` (``u_ingress.pair_code_select[2]`` to ``u_release/row_write``);
       ``hclk`` +0.4347 ns (``ahb_rdata[10]``)
     - +0.1637 and +0.1016 ns; ``hclk`` +0.2049 and +0.2717 ns
   * - hold slack, ``func``, fast and slow corners
     - +0.0365 ns (``ahb_wdata[8]`` to ``u_regs``), +0.0839 ns
     - +0.0559 ns (the scan connection from ``u_combiner`` ``first_symbol[9]`` into the output queue), +0.0912 ns
     - +0.0573 and +0.0527 ns at the fast corner
   * - ``shift``: reset recovery and setup at the slow corner, hold at the fast corner
     - +2.72 ns, +5.05 ns, +0.037 ns
     - +2.37 ns, +5.55 ns, +0.056 ns
     - +2.80, +4.94, +0.057 ns and +3.43, +5.56, +0.056 ns
   * - placed cells; cell area
     - 74,997; 1,326,279 um2
     - 74,885; 1,327,027 um2
     - 74,443 and 74,256; 1,318,581 and 1,322,151 um2
   * - wire length; vias
     - 4,668,492 um; 560,689
     - 5,005,497 um; 568,671
     - 4,662,255 um (base)
   * - clock pin slew, port register skew
     - 73.7 ps; 0.155 ns (``clk``), 0.210 ns (``hclk``)
     - 136.3 ps; 0.150 ns (``clk``), 0.273 ns (``hclk``)
     - 102.1 and 78.6 ps
   * - power at typical on ``test=workload``; IR drop ``VDD``, ``VSS``
     - 82.68 mW; 0.118%, 0.114%
     - 82.85 mW; 0.178%, 0.173%
     - 81.96 and 82.40 mW
   * - DRC, LVS
     - 0 of 862 rules; clean
     - 0 of 862 rules; clean
     - 0 of 590 rules (release deck); clean

Not checked
-----------

- ``rebuilt`` compared the views in ``views/`` with the ones that this run had copied there just
  before each sign-off run (``VIEWS_UPDATE=1``), so it shows only that the copy is complete. That
  the views rebuild equal from a clean checkout is shown only by a release run, and none has run
  on this RTL.
- The run is not a release run: it was not run with ``--release`` in a fresh clone, and the base's
  side was started again by hand. ``make`` ended with exit status 2 after 4 hours 39 minutes from
  its third start, because of the base side's stop, and the base side started by hand ended with
  status 0 after 66 minutes.
- The figures of the integration notes marked *run 13* and *run 29* (the supply study fed from a
  chip TopMetal2 grid) were not measured again.
