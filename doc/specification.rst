Specification
=============

Winterset-RAKE combines the despread symbol pairs of up to ``NUM_FINGERS`` rake fingers into one
stream of combined pairs per code, for 15 HS-PDSCH codes and the DPCH, with no transmit diversity,
with STTD or with closed-loop mode 1 (TS 25.211 section 5.3.1, TS 25.214 section 7). Every finger
has its own two-port SRAM in which its pairs wait until the other fingers have delivered the same
pair. The pair is then read from all SRAMs at once, weighted in one lane per finger with that
finger's channel estimates, summed, scaled and sent out on the east port. A CPICH channel
estimator supplies the estimates, and a weight unit decides the feedback bit and verifies the
antenna-2 weight that the base station applied. The block is built flat as the level ``rake`` in
IHP SG13G2, with ``clk`` at 138.24 MHz. Ports, registers and the arithmetic of every output are
defined in ``interface.rst``, and this document does not repeat them.

Units
-----

Cell counts are planning estimates at eight fingers, before placement.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Module
     - Function
     - Cells (estimate)
   * - ``rake``
     - top level, instances and wiring only
     -
   * - ``rake_ingress``
     - west port register, tag decode, routing of CPICH pairs, invalid tag count
     - 1,000
   * - ``rake_release``
     - pair numbers, read pointers, drop and late checks, row lookup and write command, release
       check, skip and retirement, code arbiter, read command, output credits
     - 3,500
   * - ``rake_deskew``
     - channel write and read registers, read capture registers, one ``rake_sram`` per finger
     - 1,500
   * - ``rake_lane``
     - one per finger, one complex multiplier with the product schedule of the diversity mode
     - 2,100 each
   * - ``rake_combiner``
     - combining tree, antenna weights, rounding and saturation, output queue of ten pairs,
       east port
     - 3,500
   * - ``rake_chest``
     - CPICH antenna separation, slot sums and slot means per finger, filter, estimates in flops
     - 2,500
   * - ``rake_weight``
     - feedback bit decision, pilot verification, requested and verified weight indices
     - 1,500
   * - ``rake_regs``
     - AHB-Lite slave and register file on ``hclk``, settings and status transfer to ``clk``
     - 1,500
   * - ``rake_slot``
     - slot strobe register, slot and frame counters, slot load
     - 200
   * - ``rake_sram``, ``rake_clock_gate``, ``rake_sync``, ``rake_reset_sync``
     - wrappers for the SRAM macro, ``sg13g2_slgcp_1``, the two-flop synchroniser and the reset
       synchroniser
     -

The estimates add up to about 32,000 cells, of which about 5,200 are scan flip-flops, and about
600,000 um2 of standard cells.

Data formats
------------

A finger pair carries two consecutive symbols with 8-bit I and Q, and a combined pair carries the
same two symbols with 12-bit I and Q. Channel estimates are 12-bit complex values. Inside the block
a complex 12-bit value is packed as {Q, I} in 24 bits and a pair keeps the packing of
``desp_data``. Internal sums are wide enough to be exact, so rounding and saturation happen only
where ``interface.rst`` names a shift or ``sat12``. Bit positions, code tags and every formula are
given there.

Pipeline
--------

Edges are counted from the clock edge that accepts the last finger pair of a row.

=================  ==================================================  =========================
Edge               Stage                                               Region
=================  ==================================================  =========================
0                  ingress register                                    southwest
1                  row lookup, pair number update, write command       southwest
                   register
2                  channel write registers, code-complete flags        channel mouths, southwest
3                  SRAM port A write, arbiter grant, read command      SRAMs, southwest
                   register
4                  channel read registers                              channel mouths
5                  SRAM port B read (address taken at this edge)       SRAMs
6                  read capture registers                              beside the SRAM data pins
7                  lane input registers                                south band
8 to 15            products at one per cycle, combining tree, antenna  south band
                   weights, rounding and saturation
16 at the latest   east output register, ``comb_valid``                southeast
=================  ==================================================  =========================

The stages after edge 7 are split between the lanes and the combiner as the slow corner needs, with
no more than about three adder levels in a stage. A lane forms four products per pair in STTD and
closed-loop mode and two without diversity. The limit of 16 cycles holds when no
other row waits for the release and ``comb_ready`` is high.

Release and drop rules
----------------------

Every finger keeps a 10-bit pair number for each code. It counts every pair that the finger has
delivered for the code since the code started, whether the pair was written, dropped or discarded
as late, so a lost pair never shifts the finger's later pairs. A pair is written to row
{code, pair number mod 16} of its finger's SRAM. Every code has a read pointer, which is the pair
number of its next row to be read. A row is complete once every enabled finger's pair number for
the code has passed it.

For every finger and code the release keeps two flags, from which completeness and the backlog
are found: whether the finger's pair number has passed the code's current row, and whether it
leads that row by four or more. At the row lookup each finger sets its flags from its own pair
number for the pair's code, and only the finger that sent the pair loads them. The number
selected across the fingers gives the row and the late, overrun and held classes. The ingress
finger select is one-hot or zero, so both see the same number, and the flags do not wait for
the selection across the fingers.

The arbiter chooses among the running codes with a complete row in round-robin order and reads
that row from every SRAM in the same cycle. Grants are at least four cycles apart, or two without
diversity, to match the rate at which a lane forms products. The read command takes the
``DIV_MODE`` of its grant cycle down to the lanes and the combiner with the row, so the spacing
and the product schedule of a pair always agree. Each read advances the code's read
pointer and so frees the row in every SRAM. With F enabled fingers sending round-robin the block
sustains min(1, F/4) pairs per cycle in STTD and closed-loop mode and min(1, F/2) without
diversity. One pair per cycle therefore holds from four enabled fingers.

A pair whose pair number is 16 or more ahead of the read pointer would overwrite a row that has
not been read. Where that row is the code's current row and is complete, the read will come
without further input, so the pair is held at the lookup and ``desp_ready`` falls until the row
has been read (R2-6). Otherwise the pair is dropped and counted, and the row is combined later
without that finger. A pair whose pair number is behind the read pointer arrives after its row
was read and is discarded. A disabled finger leaves the release check in the cycle its disable
reaches the ``clk`` side, and the grants are held off in that cycle and the next, until the row
marks have followed the disable.

A finger that stops delivering holds every code's read pointer, and the other fingers drop their
pairs once they lead it by 16 or more. When it is disabled, every row it held up becomes complete
at once. From a disable of any finger until a code is started again, a complete row at the code's
read pointer that holds no pair of an enabled finger is skipped (R2-5). Its grant advances the
read pointer and frees the row as a read does, but issues no read command, needs no read spacing
or credit and sends nothing to the east port, and the row is counted in the code's
``SKIP_COUNT``. DPCH skips keep the read spacing. A skipped row advances the code's slot count
(``HS_PAIRS``, ``DPCH_PAIRS``) and the pilot field position as a read row does, so slot borders
stay aligned, and it adds nothing to a pilot field's sum. Rows that a remaining finger wrote are
read and combined from that finger as before. Without a disable no row is skipped, even a row
below a join number that no other finger serves, which is read as zeros.

Pair numbers are compared modulo 1024 as signed 10-bit differences, so a lead of 512 or more
would be seen as late. A pair whose pair number is 480 or more ahead of its code's read pointer
therefore retires from that code every enabled finger that has not passed the code's current
row. A retired finger leaves the code's release check as a disabled finger does, its later pairs
for the code are discarded and counted in ``DISCARD_COUNT``, and the code skips rows as after a
disable. The retirement ends when the finger is enabled again with its join number, or when the
code is started. The retiring pair is an overrun, and the code's remaining fingers then lead its
read pointer by four or more, so ``desp_ready`` falls within five cycles of the pair's lookup.
No lead gets past about 485, and no pair number wraps against the read pointer at any lag. This
holds while every join number lies less than 480 pairs behind the code's other enabled fingers.
A finger that joins further behind is retired only by the leading finger's next pair, and the
leading finger gains a few pairs each time, so repeated joins that far behind could use up the
margin. A finger that joined less than 40 cycles before a retirement of a code may be retired
with the lagging ones, because its release flags are not yet settled.

``desp_ready`` falls while any running code holds four or more complete rows that have not been
read, while a pair is held, and while the output credits are used up. There are ten credits
after reset, one for each place in the output queue and its output register. A grant takes one
and a pair taken on the east port returns one. Reads need no further input, so these conditions
clear by themselves and the west port cannot deadlock. ``desp_ready`` does not fall because one
finger runs ahead of the others past the skew window. Such a finger drops pairs instead, until it
leads by 480 and retires the others.

After a disable or a retirement ``desp_ready`` stays low while the rows that became complete at
once are read and skipped. A code then holds at most 486 complete rows, 480 below the
retirement threshold and those accepted before ``desp_ready`` falls. At most 16 of them, the skew
window, hold pairs of remaining fingers and are read. Reads take the slots of the read spacing
first, and skips of the other codes fill the cycles between them at one a cycle. With 16 running
codes in STTD or closed-loop mode and ``comb_ready`` high, 1,024 cycles of reads (16 rows of 16
codes, four cycles apart) and 7,520 skips (470 rows of 16 codes) pass every row, so
``desp_ready`` is low for at most 8,600 cycles (62.2 us) after the disable reaches the ``clk``
side or after the retiring pair. A single code is granted at most every other cycle, which bounds
one code alone at about 1,000 cycles.

The 16 rows of a code hold 16 pairs of 32 chips each at spreading factor 16, a skew window of
512 chips. When all 16 codes complete together, the last is read 64 cycles (under two chips)
later, and a leading finger's pair for a row still waiting is held, so skews up to 512 chips are
served without drops. The DPCH at spreading factor 32 or more
has a window of 1,024 chips or more.

Codes, slots and weights
------------------------

The following rules close faults found by review of the plan. Each names its row in
``design_review.rst``.

A finger that is enabled while a code runs is loaded with an absolute pair number, the number of
its next pair counted from the code's start. ``FINGER_JOIN.HS`` serves codes 0 to 14 and
``FINGER_JOIN.DPCH`` serves code 15. An offset from the read pointer would be one row off for the
codes whose current row had already been read when the finger joined (R2-2). One number serves
every HS-PDSCH code only while those codes share one pair count, which holds when they were
started by one ``CODE_START`` write. A finger must not join while HS-PDSCH codes started at
different times are running.

A reset of ``clk`` alone stops every code. Pairs of a stopped code are discarded until software
writes ``CODE_START``, because pair numbers that restarted from zero in mid-traffic would differ
between fingers by their skew for good (R2-1). Fingers that deliver the code at different delays
are then aligned by a join, with only the last finger enabled at the start.

The slot strobe marks the start of every downlink DPCH slot and carries no slot number. Software
writes ``SLOT_LOAD`` with the number of the slot that the next strobe opens. Feedback decisions and
pilot verification are held off after every ``clk`` reset until that strobe, because the axis of
the feedback bit depends on the slot number (R2-4).

A DPCH pair uses the verified weight decided from the last complete pilot field before it. Each
HS-PDSCH code counts ``HS_PAIRS`` pairs to a slot from its own start, skipped rows included, and
latches the verified weight at every such border, so its weight changes only where the base
station can change it.
The requested weight stands in for the verified one until a pilot field has been verified
(R2-3).

The DPCH slot number that selects the antenna-2 pilot pattern is counted in pairs from the DPCH
start (``DPCH_START_SLOT``, ``DPCH_PAIRS``). The antenna-2 pilot symbols of every slot are
programmed in ``PILOT2``, so any slot format can be served.

The estimator separates the two antennas in every CPICH pair (e1 and e2 in ``interface.rst``) and
then averages over the slot. A slot holds five CPICH pairs, three of one pattern phase and two of
the other, and separation pair by pair leaves no leakage between the antennas whatever the counts
are (DR-8).

Memories
--------

Every finger has one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um, pins on one long
edge on Metal2, obstructions on Metal1 to Metal4) inside ``rake_sram``. Its 256 rows hold 16 codes
of 16 pair rows. Port A only writes and port B only reads. The wrapper ties the unused and test
inputs as the table shows. These are about 250 constant inputs per macro.

==========================  ====================================================
Macro input                 Connection
==========================  ====================================================
``A_MEN``, ``A_WEN``        write enable, forced low while ``scan_en`` is high
``B_MEN``, ``B_REN``        read enable, forced low while ``scan_en`` is high
``A_REN``, ``B_WEN``        0
``A_BM``                    all ones
``B_BM``, ``B_DIN``         0
``A_DLY``, ``B_DLY``        1, as the macro's datasheet requires
``A_BIST_*``, ``B_BIST_*``  0, including ``*_BIST_EN``
``A_CLK``, ``B_CLK``        ``clk``
==========================  ====================================================

Keeping the memory enables low in shift mode keeps scan shifting from writing or reading the
arrays. The macro has no handling for a read and a write of one row in one cycle, and the release
rules make that case impossible. A row is written only after the read that frees it, and read no
earlier than two edges after its last write.

The SRAM clock pins are clocked about 0.5 ns ahead of the registers. The read access is up to
5.57 ns at the slow corner, and the lead gives the read path the margin it lacks. The lead also
meets the hold times at the SRAM inputs (up to 0.40 ns at the fast corner) without hold buffers on
about 50 inputs per macro. The write and address paths lose the same 0.5 ns but have over 4 ns to
spare. Hold at the capture flops is safe because the fastest read access is about 1.9 ns.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Clock
     - Frequency
     - Uncertainty (setup, hold)
     - Logic
   * - ``clk``
     - 138.24 MHz (7.233 ns), 36 times the chip rate
     - 0.217 ns, 0.050 ns
     - everything except the ``hclk`` side of ``rake_regs``
   * - ``hclk``
     - 80 MHz (12.5 ns), asynchronous to ``clk``
     - 0.375 ns, 0.050 ns
     - AHB-Lite slave and register file

==========  ===========  =============  =========================  ==========
Mode        ``scan_en``  ``test_mode``  Clocks                     Use
==========  ===========  =============  =========================  ==========
``func``    0            0              as above                   operation
``shift``   1            1              both at 25 MHz (40 ns)     scan shift
==========  ===========  =============  =========================  ==========

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the slow and fast
corners. ``rst_n`` is asserted asynchronously and released through ``rake_reset_sync``, two
``clk`` flops whose output follows ``rst_n`` directly when ``test_mode`` is high. ``hresetn``
reaches the AHB slave and register file directly. Its release is synchronous to ``hclk`` and it is
timed as an ``hclk`` input, so the first transfer after it is accepted. The behaviour after each
reset alone is specified in ``interface.rst``.

Settings cross from ``hclk`` to ``clk`` as a held word with a four-phase request and acknowledge
through ``rake_sync``, and status crosses back the same way. Both loops run continuously. These
handshakes and the reset synchroniser are the only crossings. ``slot_strobe`` is a ``clk`` input
and is registered before use.

Clock gating and scan
---------------------

Registers that load rarely sit behind ``rake_clock_gate``, which holds ``sg13g2_slgcp_1`` with
``scan_en`` on SCE. There is one gate per lane, per estimator finger, per register group in
``rake_regs`` and one for the combiner. A flop goes behind a gate only when every load of the flop
is under that gate's enable. The gate lives in the same unit as its enable flop and its loads and
is placed between them, to keep both the enable path and the gated clock short.

Every flop is scan-replaced. There are eight chains, 0 to 6 on ``clk`` and 7 on ``hclk``, so no
chain crosses a clock domain. The chains are stitched in the back end, and ``scan_out`` is driven
low in the RTL. A synchroniser's first stage drives only its second stage, in the scan order too,
and no chain ends on a first stage. Otherwise a scan output would load the node that must resolve.

Floorplan
---------

The base outline is 1.6 times as wide as it is tall. The final outline removes a full-width strip
of one eighth of the base height from the north edge and holds 55% utilisation, counted as the
area of the scan-inserted standard cells and the SRAMs over the final core. Eight SRAMs take
770,000 um2, and with the 600,000 um2 of cells the final core needs about 2,491,000 um2. That gives
a final core of about 2,134 x 1,167 um and a base core of 2,134 x 1,334 um. In the base outline
the strip carries the power grid and nothing else, so both outlines place at the same density.
The floorplan is derived for ``NUM_FINGERS`` SRAMs, six in the delivered design (see Sizing).

The SRAMs stand in two columns of four along the north of the final core, 10 um from the west and
east core edges and with a 10 um halo. Pairs come in at the southwest, go up into the memories,
come down the datapath column to the lanes and leave at the southeast.

::

        +----------------------------------------------------------------+
        |            strip, power grid only (base outline only)          |
        +--------------------+------------------------+------------------+
        | SRAM 3   R0        |                        | SRAM 7   R0      |
        |  channel B  ->     |   datapath column      |   <- channel B   |
        | SRAM 2   MX        |   channel mouths,      | SRAM 6   MX      |
        | SRAM 1   R0        |   estimator, weight    | SRAM 5   R0      |
        |  channel A  ->     |   unit, slot counter   |   <- channel A   |
        | SRAM 0   MX        |                        | SRAM 4   MX      |
        +--------------------+------------------------+------------------+
 desp_* | ingress, release   |   lanes 0 to 7,        | combiner, output | comb_*
        |                    |   tree, registers      | queue            |
        +--------------------+------------------------+------------------+
              ahb_*, slot_strobe, fbi_*, clocks, resets, scan (south)

Pins face south in R0 and north in MX, so every channel takes the pins of the SRAM above and
below it.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Region
     - Size (um)
     - Contents
   * - SRAM column
     - 722.83 x 788, two
     - four SRAMs (4 x 136.97), two channels of 100, 20 between back-to-back SRAMs, 10 halo at
       top and bottom
   * - channel
     - 702.83 x 100, four
     - 80 of rows inside the halos, read capture flops and tie cells for two SRAMs
   * - datapath column
     - 688 x 788
     - channel write and read registers at the mouths, channel estimator, weight unit, slot
       sequencer
   * - south band
     - 2,134 x 379
     - ingress and release (southwest), lanes, tree and register file (centre), combiner and
       output queue (southeast)
   * - strip
     - 2,134 x 167
     - base outline only, power grid only

The datapath column is 2,134 less two SRAM columns of 10 + 702.83 + 10 um. Signals route on
Metal1 to Metal5. Over the SRAMs only Metal5 is free, running east to west, so routes from north
to south use the datapath column. The power grid has Metal1 rails, Metal5 horizontal straps that
also cross the SRAMs' Metal4 supply pins, and TopMetal1 vertical straps that carry the supply
pins. TopMetal2 is left to the chip. Static IR drop is at most 2% on each rail.

Budgets
-------

Figures are for ``clk`` at the slow corner with a scan flop setup of about 0.3 ns. Budgets that
rest on the SRAM's Liberty model are estimates until placed timing confirms them.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Path
     - Budget
     - Derivation and placement
   * - west pin to ingress register
     - about 1.5 ns
     - The external delay of 4.70 ns leaves 2.53 ns. Less 0.22 ns uncertainty, 0.3 ns setup and
       about 0.5 ns for clock skew to the ingress flops and OCV. Ingress flops stand within about
       300 um of the west pins with no logic before them.
   * - ``desp_ready`` to west pin
     - 2.53 ns
     - Covers clock latency, clock to output and wire. The ``desp_ready`` flop stands beside its
       pin.
   * - write command to channel mouth
     - one cycle
     - At most about 1.7 mm from the southwest to the farthest mouth.
   * - channel register to SRAM pin
     - one cycle less 0.5 ns
     - Up to 0.7 mm along a channel, over 4 ns spare.
   * - release flags to all read enables
     - two cycles
     - One cycle for the grant and the read command, one to the channel read registers at the
       mouths.
   * - SRAM ``B_CLK`` to capture flop
     - about 0.85 ns plus the 0.5 ns lead
     - 7.233 less 5.85 (5.57 access with 5% derate), 0.22 uncertainty and 0.32 setup. Capture
       flops stand beside the data pins.
   * - capture flop to lane register
     - one cycle
     - At most about 1.9 mm (0.7 along the channel, 0.8 down the datapath column, 0.4 across the
       south band), about 1.1 ns buffered against about 6.2 ns available.
   * - east output register to pin
     - 3.97 ns
     - The external delay of 3.26 ns leaves 3.97 ns for clock latency, clock to output and wire.
       The output register stands beside the east pins.
   * - ``comb_ready`` to the arbiter
     - two cycles
     - Registered beside the east pins, then one cycle over about 2 mm to the release. A credit
       returns late, which only delays a read and never overfills the queue.
   * - AHB input to register, register to output
     - 7.5 ns
     - 12.5 less the external delay of 5.0, then less 0.375 uncertainty. The register file sits
       in the south band near the AHB pins.
   * - ``slot_strobe`` in, ``fbi_bit`` and ``fbi_valid`` out
     - 3.63 ns
     - 7.233 less the external delay of 3.6. Registered at the pins.

Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty, should be
within 5% of the period before clock tree synthesis starts.

Sizing
------

The requirement counts cells as placed. Placement adds tie cells for the constant SRAM inputs,
port buffers and the buffer trees that the fanout limit of 8 requires, and the clock tree and hold
repair add more later. Each finger adds a lane, an SRAM with its tie cells and its share of the
release state. ``NUM_FINGERS`` is set within 6 to 10 so that the placed count comes nearest the
requirements' estimate of about 31,000.

The planning estimates were far below what the function needs. The release alone holds 960
pair-number bits and 1,536 row marks at six fingers, and every flip-flop becomes a scan flop. At
eight fingers the first netlist had 80,699 cells and placed at 97,975 (run 01 in ``runs/``). After
the units were reduced at equal function, six fingers synthesise to 48,662 cells and place at
59,121 (run 03; 60,349 in run 04 after the timing fixes), so ``NUM_FINGERS`` is 6, the value nearest the planned count. The floorplan then
holds six SRAMs.

The requirements call every cell figure an estimate, so the planned size is corrected to the
measured one: **about 75,000 placed cells** at six fingers. Run 23, with the carry trees by width
of release 1.1, placed 74,566 standard cells (SRAMs and fill aside, spares included), and run 13,
release 1.0's closing run, placed 75,992: the synthesised netlist with every flip-flop a scan
flop, port and repair buffers, the clock tree, hold cells, antenna diodes, and 928 spare cells
with their ties (75,064 without the spares). What dominates it is state: the release holds 960
pair-number bits and 1,536 row marks at six fingers with the lookup, skip and retirement logic
around them, the channel estimator keeps per-finger accumulators, and the 9,650 flip-flops each
take a scan flop, while the fanout limit of 8 adds buffer trees to every wide enable and select.
Three attempts approached the estimate without cutting function: the release rebuilt around
absolute row marks and clock-gated state (run 02), the datapath units reduced at equal function
(run 03), and the lowest finger count that the requirements accept (runs 02 to 04). None came
near 31,000, and nothing is padded to reach a figure.
