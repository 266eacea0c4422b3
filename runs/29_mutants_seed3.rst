Survivors of the seed 3 mutant draw
===================================

The mutant check of sign-off was run on another draw, ``signoff run signoff/rake.toml --only
mutants --seed 3 -j 3``, at 57efc96, with the RTL of release 1.2 and the bench after it. The
bench caught 25 of the 30 mutants drawn over all modules (bar 26) and 13 of the 20 drawn in
control logic (bar 14), so the draw fails both bars.
The default draw scores 29 of 30 and 20 of 20, with 100% line and 98.2% branch coverage.

Every survivor was repeated on the draw's mutated netlist with all twelve runs of
``design.json``. Each port was sampled at every ``clk`` and ``hclk`` edge and compared with the same
run without a mutant. A second build of the RTL carried a bound monitor that counts, in each run,
the cycles in which the mutant would first change internal state. Neither build is part of the
bench. Four survivors change a port in the bench runs and pass because the bench does not check
that port there (20, 29, 91 and 95). Three need a condition that no run reaches (1, 28 and 109).
The other five change no port in the twelve runs and are argued to change none outside the cases
that the table names (27, 92, 93, 98 and 106). These arguments were checked only against the
twelve runs and the tool's bounded check, and none of them is a proof.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 5 16 29 26 24

   * - Mutant
     - Place and change
     - What it changes, and when
     - Why the bench misses it
     - Run or check that would catch it
   * - 1 (all)
     - ``rake_release.sv:598``, ``hold_finger_select`` also loads while a pair is held (only this
       register, the other hold registers keep their enable)
     - During a hold the finger term of ``hold_cancel`` follows the pair waiting in the ingress
       port register, or with the port empty the last decoded ``desp_finger``, instead of the held
       pair. A held pair of an enabled finger is discarded (``DISCARD_COUNT`` + 1, its row combined
       without it) when the tag behind it names a disabled finger or one at or above
       ``NUM_FINGERS``. A held pair whose finger is disabled during the hold is written when the tag
       behind it names an enabled finger.
     - Only skew510 holds pairs (160 holds, 104 of them written after the first hold cycle). All
       six fingers are enabled there and every tag behind a held pair is in range, so the cancel
       term never differed and no port changed.
     - A skew510 hold in which the pair offered right after the held one carries a disabled
       finger or finger 7, checking the held pair's row and ``DISCARD_COUNT``.
   * - 20 (all)
     - ``rake_release.sv:367``, finger 5's flag clock gate of code 7 always open
     - While finger 5 is enabled, its passed and ahead flags for code 7 take the refresh result of
       the code refreshed in the cycle before, so code 7's complete flag is wrong between its own
       refreshes. In skew510 code 7's rows left the east port after rows of code 8 that the
       original sends later (first at 563.952 us). Each code's rows and values were unchanged.
     - The monitor saw wrong flag loads in six runs (32 to 10,002 each), and only skew510 moved
       a row at the port. The bench checks each code's rows in order but not the round-robin
       order between codes or the 16-cycle latency there (the round-robin watch runs only in
       nodiv).
     - The round-robin watch of the east port in skew510 (or sttd) with finger 5 serving code 7
       beside other codes, or a latency check of 16 cycles on rows with no other row waiting.
   * - 27 (all)
     - ``rake_combiner.sv:376``, ``hs_weight`` never reset
     - Argued to change no output. ``hs_weight[c]`` is read only for closed-loop HS-PDSCH pairs that
       are not the first of their slot. The pair index of every code resets with ``clk``, so the
       first row of a code after a reset has index 0 and writes ``hs_weight[c]`` at stage 11 before
       any later row of that code reads it at stage 10.
     - closed_loop and resets apply three ``clk`` resets with weights set, and the monitor found no
       closed-loop read of an entry left unwritten since the reset. No port differed, and the
       tool's bounded check found no difference in 8 frames.
     - None expected. Only a complete proof would retire it.
   * - 28 (all)
     - ``rake_release.sv:443``, finger 0, code 0 only: row 11 is marked whenever finger 0 is
       inactive
     - A read of code 0's row 11 sets ``rd_mask[0]`` while finger 0 is disabled, or after finger 0
       joins running code 0 above that row, so finger 0's stale buffer word is added to
       ``comb_data``. After a disable the row is read instead of skipped, which also lowers
       ``SKIP_COUNT[0]``.
     - Finger 0 is inactive with codes running in nodiv, sttd and resets, and in nodiv 125 reads
       of row 11 had a wrong mark, but all of them in other codes. Code 0 never runs while
       finger 0 is disabled, so no port differed.
     - Code 0 run for more than 16 rows with ``FINGER_EN`` = 2, checking the values of row 11,
       or finger 0 joined to running code 0 with a join number above the pair at row 11.
   * - 29 (all)
     - ``rake_regs.sv:474``, ``commands_apply`` inverted
     - A command is applied in every ``clk`` cycle of its transfer except the one after the load
       (13 cycles in these runs), and the commands of the first transfer after a ``clk`` reset are
       applied instead of dropped. Pairs of a started code that arrive in those cycles are
       discarded, and a strobe soon after ``SLOT_LOAD`` is undone. In nodiv, a stop of codes 2, 7
       and 12 lowered ``desp_ready`` for one cycle at 84.403 us, and the delivered pairs were
       unchanged.
     - ``settle()`` waits 24 ``hclk`` cycles after every command before traffic resumes. No pair of
       a started or stopped code, no strobe after ``SLOT_LOAD`` and no command before
       ``SETTINGS_LOADED`` falls in the window (monitor). The bench does not check ``desp_ready``
       to the cycle. The tool's proof found a difference in frame 4.
     - Pairs of a code sent within a few cycles after its start takes effect and expected from
       pair 0, a ``slot_strobe`` a few cycles after ``SLOT_LOAD`` with ``STATUS.SLOT_NUMBER``
       checked, or ``CODE_START`` written right after ``rst_n`` release with ``CODE_RUN``
       expected at 0.
   * - 91 (control)
     - ``rake_regs.sv:550``, ``status_start`` reduced to ``clk_settled``
     - The status snapshot reloads in every ``clk`` cycle, so a read returns a newer value than the
       handshake would give. ``ahb_rdata`` differed in closed_loop (``STATUS.FBI_LAST`` at
       7.37 us), tags_ahb,slots and resets. In silicon the snapshot can change while the ``hclk``
       side copies it, so a word can be read torn.
     - The values stay within the 20 ``hclk`` cycles of age that the interface allows, and the
       bench accepts either. A zero-delay simulation never tears a word.
     - No RTL run that keeps to the interface. A structural clock-domain check that the snapshot
       loads only at a handshake start, or gate simulation with timing.
   * - 92 (control)
     - ``rake_lane.sv:60``, lane 2's ``diversity`` set in every mode
     - Without diversity lane 2 runs four phases instead of two, so ``lane_product`` takes two
       extra products in the cycles after the pair's own. Argued to change no output. The combiner
       takes a pair's products at fixed edges after the capture, a new capture reloads the lane,
       and the extra products land only in tree, hold and ``second_symbol`` slots that no pair
       uses.
     - closed_loop captured 87 pairs without diversity with finger 2 in the mask, and no port
       differed. nodiv and resets never enable finger 2 in that mode.
     - None at the ports. A formal check of the combiner's sampling window would settle it.
   * - 93 (control)
     - ``rake_release.sv:129``, ``~late`` stuck at 1 in ``write``
     - A late pair is written, with its mark, into row (pair number mod 16), which belongs to a
       later pair of the same finger. Argued to change no output, because a late finger has not
       passed the read pointer. No row of the code completes until that finger writes its own
       pair for the row, which overwrites the word, the mark and the pilot mark, and a disable
       clears the marks. The exception is a late finger retired by a pair 480 ahead before it
       catches up. It keeps the false mark, and the row is read with the late word.
     - resets and finger_toggle classify 157 and 5 late pairs. Every late row was rewritten before
       it was read (monitor), no late finger was retired, and no port differed.
     - A finger joined below the read pointer and retired by another finger's pair 480 ahead
       while its pairs are still late, comparing the rows that follow.
   * - 95 (control)
     - ``rake_combiner.sv:478``, ``comb_data`` loads from the queue head while the queue is empty
     - While ``comb_valid`` is low, ``comb_data`` shows the entry at the read pointer (zeros after
       reset, later the pair nine pushes back) instead of holding the last pair. Every run shows
       it, for example sttd at 3.078 us.
     - The bench reads ``comb_data`` only with ``comb_valid``, and the interface defines the data
       only while a pair is offered.
     - A check that ``comb_data`` and ``comb_code`` hold while ``comb_valid`` is low, if the
       interface is to require it.
   * - 98 (control)
     - ``rake_lane.sv:59``, lane 4's ``run`` stays high after the first capture
     - The product gate stays open and the phase and swap flags keep cycling between pairs. With
       diversity the operands keep swapping and ``lane_product`` changes between pairs. Without it
       the same product is recomputed. A new capture reloads the lane. Argued to change no output
       for the reason given for 92, and to cost only power.
     - sttd, workload, skew510, bursts,stall, finger_silent and disable_lag511 capture diversity
       pairs with finger 4 in the mask, and no port differed.
     - None at the ports. The same formal check as for 92.
   * - 106 (control)
     - ``rake_deskew.sv:90``, ``valid_4`` never reset
     - In functional mode the synchronised reset stays low for two ``clk`` edges after ``rst_n``
       rises, and ``rd_valid`` is 0 at those edges, so ``valid_4`` is 0 at release. Only with
       ``test_mode`` high, where ``rst_n`` reaches the flops directly, can a pulse with no ``clk``
       edge leave ``valid_4`` at 1 from a read in flight. That would give one spurious pair of
       code 0 on the east port.
     - resets applies ``rst_n`` in test mode only to a quiet block, with ``clk`` running. No port
       differed. The test-mode case was reasoned and not simulated.
     - A ``rst_n`` pulse shorter than a ``clk`` period in test mode while a read is in flight,
       expecting no pair on the east port.
   * - 109 (control)
     - ``rake_release.sv:704``, ``grant_any`` ignores ``conflict``
     - When ``CODE_START`` or ``CODE_STOP`` of a code reaches the ``clk`` side in the cycle its row
       is granted, the release still issues ``rd_valid`` (or ``rd_skip``) with address 0, code 0
       and an empty mask. A pair of zeros with code 0 then leaves the east port, or code 0's pair
       count steps on a skip, and a credit and the read spacing are spent.
     - Commands come after ``settle()`` with the codes idle, and no grant met a command of its code
       in any run (monitor).
     - A stop or restart of a code while its rows stream, with ``comb_ready`` held low first to
       build a backlog, expecting no extra pair of code 0.

Checks added afterwards
-----------------------

Two of the survivors then got a check in an existing run, each seen to fail on a copy of the
RTL with its mutant applied by hand and to pass on the RTL:

* mutant 109: ``test=bursts,stall`` stops codes 1 to 15 while rows that finger 3 completed behind
  a held east port are still being read, sixteen times at shifted cycles, and fails on any
  further pair of code 0 (the mutant's extra pair came out 7 times in the run);
* mutant 1: ``test=skew510`` follows every pair of finger 0 with a pair tagged for finger 7
  while finger 5 trails by just under 512 chips, and checks that every row is combined from all
  six fingers with ``DISCARD_COUNT`` unchanged.

A check for mutant 28, code 0 run for 40 more rows with ``FINGER_EN`` = 2 in ``test=nodiv``,
caught its mutant but was taken out again. Placed ahead of the join part of that run, it changed
the part's traffic, and the default draw's mutant 97 (finger 0's enable stuck at 1 in
``fresh_complete``) survived every run. Placed after the run's last part, it failed on the RTL,
because that part leaves code 0 in another state. With the two checks, the same draw at 91a90ec
(``--seed 3 -j 12``) caught 27 of 30 over all modules and 14 of 20 in control logic, which meets
both bars. Mutant 20 was caught as well. The survivors left are 27, 28, 29, 91, 92, 93, 95, 98
and 106, as analysed above.
