Runs 15 to 17: buffers at the clock pins and port buffers at their pins
=======================================================================

These runs, after release 1.0, seek the cause of the pending row views-model-hclk: the timing
models of the hclk ports were 26 to 29 ps off the routed block at the slow corner, against the
views check's tolerance of 25 ps (runs 13 and 14). Their scripts were on a branch that was
lost before it was merged, so the commits named below can no longer be checked out and the runs
cannot be repeated from them. The two changes that run 17 combined were written again from this
record on the main line, behind the flow switch ``PIN_BUFFERS`` (off by default), and run 20 at
the end of this record repeated run 17 with it to global route. Each run is recorded with what
it measured and where it stopped.

Run 15: a buffer at each clock pin
----------------------------------

Lost commit aa11a2c, from run 13's placed database (``3_4_scan_chains``), 8 threads, to GDS.

The tree stage puts one ``sg13g2_buf_16`` beside each clock pin, which takes over every load of
the pin net. The first trial of that buffer (run 13's record) had rerouted
``clknet_4_15__leaf_clk``, an 808 um unrepeated wire from ``clkbuf_4_15__f_clk`` at (1967,
404.5) um to ``clkbuf_leaf_25_clk_near0`` at (1764, 1009.3) um, the copy that fed the SRAM
branches of fingers 4 and 5. That wire's delay is what the placement estimate misses and the
global route decides: a detour of 0.19 ns in run 13 and of 0.39 ns in that trial, where the two
leads fell to 0.15 ns. Run 15 therefore also bars, as the source of an SRAM branch, any buffer
whose own input wire is longer than the repeater spacing of 250 um. Fingers 4 and 5 were then fed
through four repeaters from ``clknet_1_1_0_clk_regs`` and ``delaynet_24_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - clk and hclk pin nets
     - 598 um and 1,037 um
     - 24.8 um and 17.7 um
   * - SRAM clock leads at global route
     - 0.445 to 0.645 ns
     - 0.426 to 0.595 ns
   * - setup at global route, after repair (estimate): WNS, TNS
     - -0.379 ns, -3.56 ns
     - -0.361 ns, -3.15 ns
   * - detailed route
     - 0 violations
     - 0 violations
   * - ECO, on its extraction
     - setup +0.05 ns, hold +0.04 ns
     - setup +0.03 ns, hold +0.02 ns; 9 nets strengthened, 2 hold delay cells
   * - SRAM clock leads after routing (``make check-targets``)
     - 0.433 to 0.654 ns
     - 0.432 to 0.573 ns, all passed
   * - ``make check-views``
     - passed; the hclk port rows at the slow corner pending (26 to 29 ps)
     - failed: 7 rows, none pending

The buffer cured the hclk ports: no port of that clock was then pending. Two of them failed
instead, on their data path: ``ahb_wdata[12]`` by 26 to 36 ps at the slow and typical corners,
and ``ahb_wdata[15]`` by 27 to 33 ps. Their port buffers stood 969 um and 566 um from their pins.
Left to the placer, a port buffer goes where the net's length is least, and for a net of one
pin and one buffer that may be either end. In run 13, 43 of the 208 ports had over 100 um of
pin net and 25 over 300 um (the longest: ``ahb_wdata[12]`` 969 um, ``desp_finger[0]`` 597 um,
``desp_finger[1]`` 578 um). A timing model times such a wire from a ramp at the pin, where the
block takes the driving cell into its delay. In run 13 the data-path and clock-path errors of
``ahb_wdata[12]`` partly cancelled, so that it was within the tolerance there. Run 15 was not
signed off: its sign-off run was stopped once the views check had shown this, for run 16.

Run 16: port buffers held at their pins through global placement
----------------------------------------------------------------

Lost commit f21c916, from the ties database (``2_6_ties``), 8 threads, to global route.

Each port buffer was set beside its pin and held there (FIRM) through global placement. 179
port buffers were held. The whole placement changed with them: setup at detailed placement was
-56.3 ns of TNS against -12.3 ns in run 13, and at global route after repair the worst path was
at -0.906 ns (TNS -11.6 ns), ending at ``u_weight/w2_ver[0]``; run 13's worst endpoint at
global route was its neighbour ``u_weight/w2_ver[1]``, at -0.379 ns. On the tree's database the
worst path started at ``u_combiner/ver_pattern[1]``. The run was stopped at global route and the
method dropped.

Run 17: port buffers moved to their pins after global placement
---------------------------------------------------------------

Lost commit 03d3811, from the ties database, 8 threads to global route and 12 after it.

Global placement runs as before, and each of the 179 port buffers is then moved beside its pin;
repair buffers the wire into the core and legalisation takes the buffer into a row. The rest of
the placement stays: setup at detailed placement was -12.8 ns of TNS (run 13: -12.3 ns), and the
clock tree's SRAM arrivals equalled run 15's to the picosecond.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 17
   * - SRAM clock leads at global route
     - 0.426 to 0.595 ns
     - 0.423 to 0.598 ns
   * - setup at global route, after repair (estimate): WNS, TNS
     - -0.361 ns, -3.15 ns
     - -0.377 ns, -8.28 ns
   * - detailed route
     - 0 violations, after antenna repair of 8 nets
     - 0 violations, after antenna repair of 7 nets and then 1
   * - ECO: setup and hold on its extraction, before; after
     - -0.03 ns (TNS -0.03 ns) and -0.02 ns; +0.03 ns and +0.02 ns; 9 nets strengthened, 2
       hold delay cells, 32 routed again
     - -0.11 ns (TNS -0.27 ns) and +0.03 ns; +0.09 ns and -0.00 ns; 13 nets strengthened, 48
       routed again
   * - SRAM clock leads after routing (``make check-targets``)
     - 0.432 to 0.573 ns
     - 0.424 to 0.588 ns, all passed

The views check, model against flat timing at nominal delays, over the 96 ports of each kind
(the output hold column is left out: it is one-sided):

.. list-table::
   :header-rows: 1

   * - Corner, figure
     - Run 14 (the release)
     - Run 15
     - Run 17
   * - slow, input setup
     - -0.007 to +0.029 ns
     - -0.035 to +0.001 ns
     - +0.000 to +0.001 ns
   * - slow, input hold
     - -0.029 to +0.009 ns
     - -0.001 to +0.036 ns
     - -0.001 to +0.001 ns
   * - slow, clock to output
     - -0.026 to -0.016 ns
     - -0.001 to +0.001 ns
     - -0.001 to -0.000 ns
   * - typical, input setup and hold
     - -0.024 to +0.024 ns
     - -0.026 to +0.028 ns
     - -0.001 to +0.001 ns
   * - fast, input setup and hold
     - -0.020 to +0.020 ns
     - -0.021 to +0.021 ns
     - -0.001 to +0.001 ns
   * - verdict
     - passed, the hclk ports at the slow corner pending
     - failed, 7 rows
     - passed, nothing pending

With a buffer at each clock pin and each port buffer beside its pin, the models agree with the
routed block within 1 ps at every port and corner. That is the cause of views-model-hclk found
and removed in a trial, not yet in a release.

Run 17 was signed off on the base outline (``signoff run signoff/rake.toml``, in its own
build folder) and failed on two items besides rebuilt, whose committed views are release 1.0's:

* hold at the fast corner in ``func`` and ``shift``: -0.0048 ns on one of 19,096 endpoints, the
  scan path from ``g_lane[5].u_lane/lane_product[38]$_DFF_PN0_/Q`` to
  ``u_deskew.cap_data[133]$_DFF_P_/SCD``. The ECO's own extraction had read hold at -0.00 ns
  after its repair, so its hold margin did not reach this endpoint.

Setup met at every corner and mode, and every other check that finished passed: LVS,
electrical, parasitics, power and IR drop among them. The DRC decks had not finished 27 minutes
into their run when this record was written (release run 14: 15 minutes for the whole sign-off
run), so run 17 has no DRC figure and no verdict here. The final outline was not cut from run
17. Adopting the change needs a hold margin in the ECO, or one delay cell at that endpoint by
the ECO stage, a full run from a clean build, new views and a new release.

Run 20: the switch PIN_BUFFERS, to global route
-----------------------------------------------

Commit b36a43b, ``make build/flow/5_1_grt.odb PIN_BUFFERS=1 NUM_CORES=4`` from copies of run
14's databases (``2_6_ties``), in 29 minutes. With ``PIN_BUFFERS=0`` the same commit rebuilt run
14's global placement and tree databases byte for byte (``cmp``) from the same inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 20
   * - port buffers moved beside their pins
     - 179
     - 179
   * - clk and hclk pin nets
     - 24.8 um and 17.7 um
     - 24.8 um and 17.7 um
   * - setup TNS at detailed placement, and after the scan chains
     - -9.28 ns, -12.81 ns
     - -9.28 ns, -12.81 ns
   * - SRAM clock leads at global route
     - 0.423 to 0.598 ns
     - 0.423 to 0.598 ns
   * - setup at global route, after repair (estimate): WNS, TNS
     - -0.377 ns, -8.28 ns
     - -0.377 ns, -8.28 ns
   * - overflow
     - 0
     - 0

Run 20's log equals run 17's line for line to global route, apart from the message numbers and
one added line that lists the 57 tree buffers barred as SRAM branch sources. The -12.8 ns of
TNS quoted for run 17 above, and run 13's -12.3 ns beside it, are the figures after the scan
chains stage, not after detailed placement. At global route no port's pin net is longer
than 49.3 um, against 34 ports over 100 um in run 14 (the ``hclk`` net 998.8 um).

The bar on branch sources judges a buffer's own input wire only, as before. In run 20 finger 0's
branch source has a 4 um input wire below a 339 um wire from ``clkbuf_4_7__f_clk`` to
``clkbuf_leaf_20_clk``; a bar on every wire above a source would have taken 340 of the 545 tree
buffers with room for a load, nearly the whole register tree, and was not tried. Run 20 was not
routed, and nothing in it addresses run 17's hold miss of 4.8 ps at sign-off.

