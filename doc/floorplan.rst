Floorplan
=========

The block is placed in its base outline: the final outline plus a full-width strip along the
north edge that the HS-DSCH soft buffer will take over. Every size below follows from the cell
area, the SRAMs and the outline rules, and ``derive_outline`` in ``flow/settings.tcl``
computes it in the same way. ``scripts/check_floorplan.tcl`` holds the placed database to it.

Outline
-------

The final core holds the scan-inserted standard cells and the SRAMs at 55% utilisation. The base
die is 1.6 times as wide as it is tall, and the strip is one eighth of the base die height,
rounded to whole rows. The core lies 10.08 um inside the die on the west and east and 11.34 um
on the south and north: 21 sites of 0.48 um, and 3 rows of 3.78 um, which is 27 horizontal
tracks of 0.42 um. The rows and the cells' pins therefore fall on the routing tracks.

With a die height *H*, margins *mx* and *my* and a final-core area *A*, the final core is
(1.6 *H* - 2 *mx*) wide and (7/8 *H* - 2 *my*) high, and *H* is the positive root of
(1.6 *H* - 2 *mx*)(7/8 *H* - 2 *my*) = *A*. The strip is then rounded to whole rows, the final
core upwards to whole rows, and the width to whole sites.

The cell area was read from the synthesised netlist, with every flop counted at the area of its
scan twin (``make floorplan`` with ``CELL_AREA=netlist``, logged as ``FLW-0010`` and
``FLW-0011``). At the RTL freeze the measured figure of the frozen netlist, 956,165 um2, was
written into the Makefile as the default ``CELL_AREA``, so the base outline no longer follows the
netlist. The table gives the planning estimate and the frozen netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Quantity
     - Planning estimate (8 fingers)
     - Frozen netlist (6 fingers)
   * - standard cells, scan-inserted
     - 600,000 um2
     - 956,165 um2
   * - SRAMs (702.83 x 136.97 um each)
     - 8, 770,133 um2
     - 6, 577,600 um2
   * - final core area needed, (cells + SRAMs) / 0.55
     - 2,491,151 um2
     - 2,788,663 um2
   * - base die
     - 2,171.04 x 1,357.02 um
     - 2,292.00 x 1,432.62 um
   * - base core
     - 2,150.88 x 1,334.34 um
     - 2,271.84 x 1,409.94 um
   * - strip
     - 170.10 um, 45 rows, 12.5% of the die
     - 177.66 um, 47 rows, 12.4% of the die
   * - final core
     - 2,150.88 x 1,164.24 um, 308 rows
     - 2,271.84 x 1,232.28 um, 326 rows
   * - utilisation of the final core
     - 54.7%
     - 54.8%

The strip carries the power grid and nothing else: its rows are covered by a hard placement
blockage.

Delivered netlist
~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 95dead4, with the hold of review row R2-6, and the outline above
follows from that netlist. Later changes to the RTL keep the frozen behaviour, or change it for
a review finding, and the outline stays as the freeze fixed it.

* The declarations of the hold state moved ahead of their first use, which the four-state check
  needed to compile (commit 8c6b707).
* The release's pair lookup was split by finger, because sign-off of run 05 missed setup on it
  by 0.584 ns at 230 endpoints: each finger sets its release flags from its own pair number
  (commit 4b50734). ``make release-equiv`` proves that release equal to the one of commit
  8c6b707, of which tests/release/reference holds a copy. The split adds 6,670 um2 (962,835 um2,
  55.0% of the final core with the SRAMs).
* Review row R2-5 changes the release after a disable and at a lead of 480 pairs: complete rows
  that no enabled finger wrote are skipped and counted in ``SKIP_COUNT``, and a pair 480 ahead
  of its read pointer retires the lagging fingers from its code. ``make release-equiv`` proves
  the release equal to the frozen one in every run without a disable and without a pair 480
  ahead, with the new state held at reset, and proves that it stays there in such runs. With
  the arbiter and release check arranged so that the new terms stay off the grant, refresh and
  lookup paths (run 11 had missed setup by 0.44 ns after the tree with the first form), the
  change adds 78,442 um2: the row marks that the skip looks up, the retirement flags and the skip
  counters with their status transfer. The scan-inserted area was then 1,041,277 um2, 57.8% of
  the final core (runs 12 to 14, release 1.0).
* Synthesis builds the carry trees of adders narrower than 20 bits as Han-Carlson trees
  (``flow/carry_trees.v``) in place of Kogge-Stone trees, which takes 10,226 um2 off at equal
  function: 1,031,051 um2, 57.5% of the final core (run 21). Runs 18 and 19 measured the other
  synthesis settings that were tried, and why none of them was taken
  (runs/18_area_recovery.rst).
* Five faults at the ports were repaired in the RTL, and the block was laid out again from it
  (run 35). A field cut by ``DIV_MODE`` 0 no longer verifies (review row E-1), each code keeps
  its own pending retirement, the DPCH's start clears the verified index, the held words of the
  settings and status transfers have no reset, and each symbol keeps the ``OUT_SHIFT`` with which
  it was rounded. The repairs add 744 um2: 1,031,795 um2 of scan-inserted cells.
* The read command carries the ``DIV_MODE`` of its grant cycle to the lanes and the combiner
  (review row E-6, run 36). Its eight flops add 96 um2: 1,031,891 um2 of scan-inserted cells,
  still 57.49% of the final core.

The 55% of the requirements is therefore not met by the delivered netlist, and signoff/pending
lists it with its cause. At the bound of 962,149 um2 the function's 9,534 flops alone take
605,447 um2, and the row marks, pair numbers, settings and status copies and the output queue
that hold most of them are each needed in full by the interface.

SRAMs
-----

The SRAMs stand in two columns in the north of the final core, the lower half of the fingers in the
west column and the upper half in the east column, counted from the south. With six fingers
(the delivered design) each column holds one SRAM at the bottom and a pair above it, fingers 0 to 2
in the west and 3 to 5 in the east; with eight each column holds two pairs. The single SRAM is not
mirrored, so its pins face the rows of the south band below its halo. Each column is 10 um from its
core edge, and each SRAM has a 10 um halo in which no row is left. An SRAM has all its signal pins
on its bottom edge, so the lower SRAM of each pair is mirrored (MX) and the upper one is not (R0),
and both pin edges face the 100 um channel between them. Two pairs stand back to back, 20 um
apart, which is two halos.

.. list-table::
   :header-rows: 1
   :widths: 22 24 24 30

   * - Region
     - Planning estimate (um)
     - Frozen netlist (um)
     - Derivation
   * - SRAM column
     - 722.83 x 787.88
     - 722.83 x 550.91
     - 8 fingers: 4 x 136.97 + 2 x 100 + 20; 6 fingers: 3 x 136.97 + 100 + 20; and a 10 um halo
       at the top and bottom
   * - channel
     - 702.83 x 100
     - 702.83 x 100
     - 80 um of rows between the halos
   * - datapath column
     - 705.22 x 787.88
     - 826.18 x 550.91
     - core width less two columns of 10 + 702.83 + 10
   * - south band
     - 2,150.88 x 376.36
     - 2,271.84 x 681.37
     - final core height less the SRAM column

The stack is placed down from the strip line, so that the south band takes what is left of the
final core. The SRAM pins stand 0.51 um apart, so no offset puts them on the 0.48 um tracks: the
SRAMs are placed exactly where the table puts them, and the router reaches their pins off the
track grid. The macro stage finds the SRAMs as the instances of ``RM_IHPSG13_2P_256x32_c2_bm_bist``,
takes each finger from the index in the instance name (``g_finger[3]``), and stops if an SRAM
leaves the final core with its halo, lies off the manufacturing grid or comes within two halos of
another.

Pins
----

Every pin lies on the die edge, on a track: Metal3 on the west and east edges and Metal2 on the
south edge. The north edge carries no pins. The west and east pins stand in the south band, at
least 40 um from its ends, so that they stay below the strip line in both outlines.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Edge
     - Pins, in order from south or west
     - Place
   * - west
     - ``desp_ready``, ``desp_valid``, ``desp_finger``, ``desp_code``, ``desp_data``
     - spread over the south band
   * - east
     - ``comb_ready``, ``comb_valid``, ``comb_code``, ``comb_data``
     - spread over the south band
   * - south
     - ``hclk``, ``hresetn``, AHB-Lite inputs and outputs
     - 4.8 um apart from 160 um east of the core edge, below the register file
   * - south
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``scan_out``
     - 4.8 um apart about the middle, where the clock tree starts
   * - south
     - ``slot_strobe``, ``fbi_valid``, ``fbi_bit``
     - 200 um east of the middle

Global placement starts with a buffer at each port that drives logic or is driven by it (179
ports), apart from the clocks and the scan ports, whose buffers the chain stage places at their
pins. The placer puts each buffer where its nets are shortest, which can be far from the pin,
and the clock pins drive the tree's root buffers directly. Release 1.0 is built that way, and
``PIN_BUFFERS=0`` on the ``make`` command line still selects that form. By default (``PIN_BUFFERS=1``)
the flow keeps every pin net a few um long:

* After global placement each port buffer, a buffer whose net joins a port to exactly one cell
  pin, is moved to the core edge beside its pin. Repair buffers its wire into the core, and
  legalisation takes it into a row.
* The tree stage places an ``sg13g2_buf_16`` beside each of the ``clk`` and ``hclk`` pins,
  which takes over every load of the pin net.
* The tree stage takes no tree buffer whose own input wire is longer than the repeater spacing
  of 250 um as the source of an SRAM clock branch. The wires above that buffer are not judged.

Release 1.1 and later are built with ``PIN_BUFFERS=1``: without it, run
21's placement left two ``ahb_wdata`` port buffers 763 and 872 um from their pins, and their
models missed the routed block by up to 48 ps; with it, run 23's models agree within 1 ps at
every port. The value is kept in the build folder, and a change reruns global placement, the
tree stage and every stage after them.

Power grid
----------

The grid has Metal1 rails along the rows and TopMetal1 straps (2.2 um wide, 75.6 um pitch) from
south to north, which are the block's supply pins. The rails join the straps by via stacks. The
SRAMs have their supplies on upright Metal4 pins (``VDD!`` in the periphery, ``VDDARRAY!`` over
the array, ``VSS!``), and Metal5 straps (2 um wide, a pair every 20 um) cross them over each SRAM
and join the TopMetal1 straps above. ``VDD!`` and ``VDDARRAY!`` are both on ``VDD``. The grid
covers the strip too. Nothing is drawn on TopMetal2.

Final outline
-------------

The final outline is implemented again from the routed base (``6_final.odb``) into
``build/final/`` by the same stages as the base, so that its placement, clock tree and routing
are made for the smaller core. ``flow/final_netlist.tcl`` first takes out every cell that the base
flow inserted: the clock tree buffers and dummy loads, the port and clock pin buffers, the SRAM
clock buffers and repeaters, the repair, hold and ECO buffers, the diodes and the fill. A buffer's
input and output nets are joined, and the net that holds a port keeps its name. Registers,
gates, clock gates, ties and the spare groups keep their names, and so do the scan chain connections, so the chains keep the base's order. The
netlist is written flat, and the floorplan stage gives every name back its hierarchy divider and
stops if a cell is not found in the base under its name. The final flow's own tree, repairs and
diodes then create no name that the netlist holds.

The floorplan stage (``flow/final_floorplan.tcl``) sets the die and core to the base's less the
strip, 47 rows or 177.66 um, so the core ends on the base's strip line and the die keeps its
11.34 um margin above it. Every west, south and east signal pin is copied from the base database
by query with its layer, shape and coordinates. The SRAMs are placed by ``flow/macros.tcl``
against the final core's north edge, which is the base's strip line. That script and
``flow/spares.tcl`` take the line from the core's north edge or the foot of the strip, whichever
is lower, and find no strip in the final. The grid is built for the final core, and placement,
clock tree, repair, global routing, fill, detailed routing, the three ECO rounds and the final
stage follow as in the base, with three more ECO rounds after the base's three: a fourth sizing
round, a fifth that takes out buffers which only add delay on the failing paths
(``flow/eco_chain.tcl``) and a sixth that puts a repeater into each long wire on them
(``flow/eco_repeater.tcl``). The pins, scan and tie stages of the base are left out, since their
results come with the netlist. The base's 113 spare groups are moved to the centres of the
final's tiles and none are added.

The final's database is flat, so its cell and net names hold the hierarchy divider as a plain
character (``u_release/_36171_``), where the base's database resolves them through its module
instances. OpenROAD's SPEF reader splits such a name at the divider and finds no cell, so the ECO
rounds, the final stage and the target check escape the names in the database and in the name
map of a copy of each SPEF while it is read (``read_block_spef`` in ``flow/open.tcl``). The
views check reads the final's SPEF in the same way.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Final outline
   * - die
     - 2,292.00 x 1,254.96 um, 2,876,368 um2
   * - core
     - 2,271.84 x 1,232.28 um, 326 rows
   * - frozen netlist and SRAMs over the final core
     - 54.8%

Routing layers
--------------

Signals route on Metal2 to Metal5 in the global router, and the detailed router reaches the cells'
pins on Metal1, so all signals stay within Metal1 to Metal5. Tracks on Metal1 to Metal5 are 0.48 um
apart in x and 0.42 um apart in y, on the cells' own grid. Over the SRAMs only Metal5 is free.

Spare cells
-----------

Groups of spare cells are placed after global placement for changes that reach only the metal
layers after release. A group holds a scan flop (``sg13g2_sdfrbpq_1``), a NAND2, a NOR2, an
inverter, a MUX2 and a buffer (``sg13g2_buf_2``), with a tie-low and a tie-high cell for their
inputs. The number of groups is 1% of the placed standard cells divided by six, rounded, and the
groups are shared out over tiles of 150 x 150 um of the final core in proportion to the cell area
in each tile, by largest remainder. A tile's groups stand at the centre of its cells, and detailed
placement legalises them there, so spares lie where the logic is dense and none lie over the SRAMs
or in the strip. The gates and ties are ``dont_touch``. The flop is clocked by ``clk`` and has its
reset tied high and its data input tied low. It is taken into the scan chains like every other
flop, which keeps it tested and under the check that every flop is a scan flop. The spares are
named ``spare_N_KIND`` and are counted apart from the logic in the cell figures.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed database. It fails
when the utilisation of the final core lies outside 50% to 65% (placement adds ties, buffers and
spares to the scan netlist, which fills 57.8% of the final core since the fix of review row
R2-5 and filled 54.8% at the freeze), when a cell lies in the strip or within a halo, when an SRAM is not
10 um from its core edge or does not face its partner across a channel, when a pin is on the wrong
edge or layer or above the strip line, when a flop has no scan twin, when the routing layers or
tracks differ from the above, or when anything lies on TopMetal2. ``make check-floorplan-fails``
runs it on the same database with ``desp_valid`` moved to the north edge
(``tests/cases/north_pin.tcl``) and passes only if the check fails.

``make check-outline`` runs ``scripts/check_outline.tcl`` on the routed databases of the base
and of the final outline. It fails when the final die and core are not the base's less the strip, when the
frozen cell area and the SRAMs fill the final core at other than 55% within 0.5 points, when a
signal pin differs in layer, place or size between the outlines or a supply pin other than at its
north end, when a pin lies outside the final die, or when a cell other than fill, a signal wire
or a signal pin lies in the base's strip. ``make check-outline-fails`` passes only if the check
fails on a pin moved by one track (``tests/cases/moved_outline_pin.tcl``), on a cell and a wire
in the strip (``tests/cases/filled_strip.tcl``) and on a final outline cut 30 rows too low
(``tests/cases/short_core.tcl``).

The final outline is signed off as the variant ``final`` of the sign-off configuration
(``signoff run signoff/rake.toml -D variant=final``) under the same limits, with its own goal on
the die area. Its ports, logic, pins and pin order are held to the routed base database, where
only sizes, buffers, inverter pairs, cloned gates and swaps of like pins may differ and every
register keeps its name. ``make check-targets-final`` and ``make scan-shift-final`` measure the
SRAM clock lead, the port register arrival, the chains and a shift through every chain on the
final's routed database as on the base's, with the aspect and the strip judged on the base alone.
``make signoff`` builds and signs off the base and the final outline.
