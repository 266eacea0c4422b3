Design review
=============

The plan of the block was reviewed before design work by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Every fault below was shown with a failing case, and
the fix is part of ``specification.rst`` and ``interface.rst``. Rows DR-1 to DR-11 come from the
first review of the plan and rows R2-1 to R2-6 from a second review of the plan after those fixes.
Rows OC-1, OC-2, OC-4 and OC-5 come from a review of the plan for the final outline,
implemented again from the routed base. Rows E-1 to E-6 are faults at the ports found in simulation after the layout,
each repaired in the RTL, which both outlines were laid out from again.
Where a fix was later replaced, the table gives the fix in force.

Bench runs are named by their plusargs, and every one of them passes on the current RTL. Each run
of rows E-1 to E-6 fails on the RTL before its repair. Placement runs are named as in ``runs/``.
Rows whose check needs the clock tree or routing say planned.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Closed-loop mode 1 had no antenna-1 weight. With h1 = h2 = 1 and w2 = (1 - j)/2 a unit
       symbol came out as 2.061 - 0.146j, rotated by 4.1 degrees on every closed-loop symbol.
     - serious
     - The antenna-1 sum is scaled by 1/sqrt(2) by shift and add, in the verification
       hypotheses as well.
     - ``test=closed_loop``
   * - DR-2
     - Nothing tied the release to lane occupancy. The arbiter could grant every cycle while a
       lane needs four cycles per STTD pair, so 15 of 16 rows were decoded from overwritten lane
       inputs. With two fingers rows were overwritten after about 1,024 cycles with
       ``desp_ready`` high, and a long ``comb_ready`` stall overwrote rows after about 2,048
       cycles.
     - serious
     - Grants at least four cycles apart (two without diversity), a read pointer per code, a drop
       when the row holds an unread pair, ``desp_ready`` low on a backlog of complete rows and on
       empty credits. The sustained rate min(1, F/4) is specified.
     - ``test=bursts``, ``test=nodiv``, ``test=stall``, ``test=workload``
   * - DR-3
     - The overrun check counted from the release point, so a pair exactly 16 ahead overwrote its
       own unreleased pair at a skew of 512 chips. A dropped pair did not advance its finger's
       count, and the finger's later pairs were combined one pair off for good. A DPCH at
       spreading factor 8 had only 256 chips of window.
     - serious
     - Drop when the pair number is 16 or more ahead of the read pointer. The pair number advances
       on every pair, and the row is combined without the dropping finger. The window of 512 chips
       at spreading factor 16 (with the hold of R2-6) and the DPCH at spreading factor 32 or more
       are specified.
     - ``test=skew510``, ``test=skew_drop``
   * - DR-4
     - A finger that stalled and was then disabled, or that was enabled while a code ran, left the
       other fingers' rows misaligned by the pairs it had missed, with nothing counted.
     - serious
     - The pair number advances on every accepted pair, a disabled finger leaves the release check
       at once, and a joining finger is loaded with an absolute pair number (R2-2).
     - ``test=finger_toggle``
   * - DR-5
     - With ``hresetn`` released through a synchroniser, an AHB transfer whose address phase fell
       in the first ``hclk`` cycle after reset got an OKAY response and was lost.
     - serious
     - ``hresetn`` drives the AHB slave directly. Its release is synchronous to ``hclk`` and it is
       timed as an ``hclk`` input.
     - ``test=resets``
   * - DR-6
     - After a reset of one domain alone, the ``clk`` copy of the settings depended on the parity
       of a transfer toggle. The datapath could run on reset values while the registers read back
       programmed ones, or take reset values at an arbitrary cycle.
     - serious
     - The ``clk`` side loads the settings after its own reset and before ``desp_ready`` rises,
       and the transfer runs continuously as a four-phase handshake.
     - ``test=resets``
   * - DR-7
     - A status counter sent to ``hclk`` as a held word with a toggle could tear when it changed
       every cycle (0x00FF to 0x0100 read as 0x01FF).
     - minor
     - Status crosses with a request and acknowledge of a held snapshot.
     - ``test=tags_ahb``
   * - DR-8
     - A slot holds five CPICH pairs, three of one pattern phase and two of the other. Plain sums
       leaked 20% of each antenna into the other, an 11 degree rotation in STTD and a biased
       feedback bit.
     - minor
     - The estimator separates the antennas in every pair before it averages (e1 and e2 in
       ``interface.rst``), which leaves no leakage for any mix of phases.
     - ``test=sttd``, ``test=closed_loop``
   * - DR-9
     - Two SRAM columns and three logic columns added up to 2,135.66 um in a 2,134 um core
       without halos. A 40 um halo left 20 um of rows in a 100 um channel.
     - serious
     - SRAMs 10 um from the core edges with a 10 um halo, and column widths derived from the core
       width (datapath column about 688 um).
     - runs 01 and 03 with ``scripts/check_floorplan`` (macro legality, halos, channel rows),
       passed
   * - DR-10
     - The datapath column (about 321,600 um2) could not hold the lanes, tree, combiner and
       estimator (about 427,500 um2), so the read buses would have run 1.5 to 1.7 mm anyway.
     - serious
     - Lanes, tree and combiner are placed in the south band, and read data takes one registered
       cycle from the capture flop to the lane over at most about 1.9 mm.
     - run 03: no capture-to-lane path among the failing paths at placement; region density not
       measured yet
   * - DR-11
     - The cell count was set from synthesis although the requirement counts placed cells.
       Placement adds tie cells for about 2,000 constant SRAM inputs, scan-enable and clock
       buffers, and hold cells at the SRAM inputs.
     - minor
     - ``NUM_FINGERS`` is set from the placed count, and the SRAM clock pins lead the registers by
       about 0.5 ns to meet hold at the SRAM inputs.
     - runs 01 to 03 (placed count, ``NUM_FINGERS`` set to 6); run 13: SRAM clock leads of 0.433
       to 0.654 ns after routing (``make check-targets``), and hold met at the SRAM inputs in
       sign-off
   * - R2-1
     - After a reset of ``clk`` alone the pair numbers restarted from zero in mid-traffic. Each
       finger counted its first pair after the reset as pair 0, and fingers with different skews
       stayed misaligned for good.
     - serious
     - A ``clk`` reset stops every code, and pairs are discarded until software writes
       ``CODE_START``. Fingers that deliver a code at different delays are aligned by a join:
       only the finger whose pair 0 comes last is enabled at the start, and the others join with
       ``FINGER_JOIN`` (interface, Codes).
     - ``test=resets``
   * - R2-2
     - A finger joining a running code was loaded with the read pointer plus an offset. Codes whose
       current row had already been read at that moment got a start one row off.
     - serious
     - The finger is loaded with an absolute pair number, ``FINGER_JOIN.HS`` for codes 0 to 14
       and ``FINGER_JOIN.DPCH`` for code 15.
     - ``test=finger_toggle``
   * - R2-3
     - No rule said which closed-loop weight HS-PDSCH pairs use or when it changes, so a weight
       could change in the middle of an HS-PDSCH slot.
     - serious
     - HS-PDSCH pairs use the verified weight latched per code at the code's slot border, counted
       in ``HS_PAIRS`` pairs from its start. The requested weight stands until a pilot field has
       been verified.
     - ``test=closed_loop``
   * - R2-4
     - The slot strobe carries no number, so the block could not know slot 0. Feedback bits could
       use the wrong axis, and at every frame wrap two even slots follow each other.
     - serious
     - Software loads the number of the next strobe's slot (``SLOT_LOAD``). Feedback decisions
       and verification wait for it after every ``clk`` reset.
     - ``test=slots``, ``test=resets``
   * - R2-5
     - A finger that went silent and was disabled late released every row it had held up at
       once. The other fingers' pairs past the 16-row window had been dropped, so the rows were
       read out as zero pairs, one every four cycles, with ``desp_ready`` low for most of that
       time. A lag of 512 pairs or more also wraps the 10-bit pair numbers, and the code's pair
       count then moves by 1,024 against the slot borders.
     - serious
     - After a disable, a complete row that holds no pair of an enabled finger is skipped: the
       read pointer passes it without a read or an output pair, the code's slot count advances
       over it, and it is counted in ``SKIP_COUNT``. A pair 480 or more ahead of its read pointer
       retires from the code the fingers that have not passed its current row, which then count
       as disabled for it, so no lag wraps the pair numbers. ``desp_ready`` is low for at most
       8,600 cycles after a disable or a retirement.
     - ``test=finger_silent``, ``test=disable_lag511``, unit bench ``test=late_disable`` and
       ``test=silent_wrap``; ``make release-equiv`` proves the release unchanged while no finger
       is disabled and no pair is 480 ahead
   * - R2-6
     - A leading finger's pair for a row that was complete but not yet read was dropped. With 15
       codes completing together, codes 12 to 14 were read after the leading finger's next pair
       for them at a skew of 511 chips, so they lost that finger for good inside the 512-chip
       window.
     - serious
     - The pair is held at the lookup and ``desp_ready`` falls until the row has been read.
       Pairs accepted behind it wait in order. Only a pair for a row that is not complete is
       dropped.
     - ``test=skew510`` (511 and 512 chips)
   * - E-1
     - A pilot field opened in closed loop and continued in ``DIV_MODE`` 0 kept the weight unit's
       field mark set, because pilot pairs of other modes never reach the unit. The next field,
       begun in ``DIV_MODE`` 0 and ended in closed loop, then verified from the sum of both
       fields' closed-loop pairs: verified index 1 where the interface keeps 2, and five DPCH rows
       combined with the wrong weight.
     - serious
     - The interface verifies a field only while ``DIV_MODE`` stays at closed-loop mode 1 from its
       first pilot pair to its last. The mark is cleared in every cycle without closed loop or a
       loaded slot number.
     - ``test=field_mix``
   * - E-2
     - Retirements of two codes met in one cycle. A pair 480 ahead whose code was read in the
       cycle of its lookup waited one cycle for the flags, and another code's pair 480 ahead took
       the one pending retirement in that cycle. The first code retired nobody, the silent finger
       held it until the leader's next pair, and that pair was dropped as the retiring overrun.
     - serious
     - Each code keeps its own pending retirement, so every retirement that meets another in one
       cycle takes effect.
     - ``test=retire_codes``
   * - E-3
     - After a DPCH start the verified index stayed until the first pair of the new run was
       combined, so an HS-PDSCH slot that opened in between latched the old verified index, and
       a finger that stayed silent kept it for good.
     - serious
     - The verified index gives way to the requested one from the arrival of the DPCH's start at
       the ``clk`` side, and a field under way is abandoned.
     - ``test=dpch_restart``
   * - E-4
     - The sending domain's reset cleared a held word that the receiving domain was loading. With
       ``rst_n`` asserted during a status transfer ``STATUS`` and the counters read zero while
       ``rst_n`` was low, and with ``hresetn`` asserted during a settings transfer the ``clk``
       side took the reset values, or in silicon a torn word.
     - serious
     - The held words of both transfers have no reset, so a transfer under way completes with the
       word that it carries.
     - ``test=reset_hold``
   * - E-5
     - A symbol was rounded with the ``OUT_SHIFT`` of one cycle and shifted by that of the next,
       so a ``CTRL`` write that changed it between the two edges gave an error of
       2^(old - 1 - new) LSB.
     - minor
     - Each symbol keeps the ``OUT_SHIFT`` registered with its rounding bit.
     - ``test=shift_change``
   * - E-6
     - The release spaced reads by the ``DIV_MODE`` of the grant cycle, while the lanes and the
       combiner took it four cycles later at capture. With one finger and rows read two cycles
       apart, a ``CTRL`` write from ``DIV_MODE`` 0 to 1 that landed in between gave the pairs
       granted just before it the four-phase schedule, and the next pair overwrote their operands,
       so the second symbol was wrong (code 5 row 7: s1 = (26,-5) where (12,42) was due).
     - serious
     - The read command carries the ``DIV_MODE`` of its grant cycle down the deskew pipeline to the
       lanes and the combiner, so read spacing and product schedule use one mode per pair.
     - ``test=div_switch``
   * - OC-1
     - The routed base netlist already holds the spare groups (904 cells), the clock tree, the pin
       and SRAM clock buffers, the hold delay cells and the SRAM diodes. Implemented again from
       it, the placement stage's spare script would create ``spare_0_tielo`` a second time and
       stop on the name, and counting anew over the routed cells would add 11 groups. The tree,
       ECO and route stages would create names that exist in the same way.
     - serious
     - Every buffer, delay cell, dummy load, diode and fill cell that the base flow inserted is
       taken out before the final's floorplan (``flow/final_netlist.tcl``). The base's spare
       groups are moved under their names, and none are added.
     - the final flow's run record (runs/32_final_outline.rst); ``frozen`` logic of the final
   * - OC-2
     - The SRAM and spare scripts took the strip line from the first placement blockage, which the
       final does not have, so the stage would stop. The target check judged a 1.6:1 die with a
       strip and ran only on the base, as did the chain check and the scan shift, so the final's
       new tree, scan wiring and hold cells would go unmeasured.
     - serious
     - Shared scripts take the lower of the core's north edge and the strip's foot. The target,
       chain and shift checks run on the final's routed database, with the aspect and the strip
       judged on the base alone.
     - ``make check-targets-final`` and ``check-targets-final-fails``, ``make scan-shift-final``,
       in ``make signoff``
   * - OC-4
     - The supply pins are the TopMetal1 straps, which on a grid built for the final core end
       177.66 um lower than in the base, so the ``pins`` key of the final's ``[frozen]`` table was
       expected to fail on ``VDD`` and ``VSS``.
     - serious
     - An exception for ``VDD`` and ``VSS`` was planned. The check reports no change on either
       supply pin and fails an exception that matches no change, so the table keeps ``pins``
       without one.
     - ``frozen`` of ``rake-final`` (pins: 0 changes)
   * - OC-5
     - The final's flow needs the routed base, so it cannot overlap the base's placement
       and routing. Serially the release run would take about 3.9 hours at run 29's speed.
     - serious
     - ``make signoff`` runs the final's flow on 8 threads beside the base's checks and sign-off
       runs on 6, and the stage times are recorded. A release is declared only if its run ends
       inside one session.
     - the release run's record with stage times: run 33 ended in 4 hours 20 minutes
       (runs/33_release.rst); run 38, with the final's six ECO rounds, in 5 hours 3 minutes
       (runs/38_release.rst)
