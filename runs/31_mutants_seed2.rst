Survivors of the seed 2 mutant draw
===================================

The draw of ``--seed 2`` had no score. With no mutant on, ``test=tags_ahb,slots`` failed on the
netlist that the mutant check builds for that draw::

   ERROR cycle 113: register 01c reads 0000000a, expected 0000100a (mask ffffffff)

The draw holds a lost reset of ``PILOT_PAIRS`` (mutant 69), and its netlist clears that register
from the net ``hresetn | on[69]``. Verilator 5.046 saw no falling edge on that net while the bench
drove ``hresetn`` through its virtual interface, so the field kept its start value 0. At 1ac1e5f
the pin is driven from a process of ``rake_tb`` that copies the interface's value in the same
time step, as the AHB request is copied at the falling edge of ``hclk``. On the draw's netlist
``tags_ahb,slots`` then passes with no mutant on, from zeros and from all ones, and fails with
mutant 69 on. On the RTL the twelve runs print the same lines as before the change.

At 1ac1e5f the draw (``signoff run signoff/rake.toml --only mutants,coverage --seed 2 -j 2``)
caught 25 of the 30 mutants over all modules, under the bar of 26, and 15 of the 20 in control
logic (bar 14). Mutants 8 and 28 were proved equivalent and 31 was set aside. All ten survivors
are new. A check was added for six of them, and each of the six was applied by hand to a copy of
the RTL. Every added check failed on its hand-applied mutant and passed on the RTL, and each run
that holds one was also seen to fail on the draw's netlist with the mutant on. The checks are added at
the end of their runs, so no earlier traffic changed, and the default draw still catches every
mutant it caught before. At dad76b4 the draw catches 29 of 30 and 17 of 20.

Mutant 106 was first applied by hand as ``cross_sum < 1``, which an exact zero catches. In the
netlist the constant is one signed bit, so the mutant compares with -1, and the draw at 31ce283
(27 of 30, 16 of 20) left it alive. A fourth decision, with ``Re X`` = -1, catches it.

At dad76b4 four survivors were left (14, 96, 99 and 103), each with an argument and no proof. At
2447b56 the resets run gained a check that catches mutant 103, and at 35f3e62 ``make
proof-lane-mutants`` proves that mutants 14, 96 and 99 change no output of the combiner. At 35f3e62
the draw catches 29 of 30 and 18 of 20, and its only survivors are the three proved mutants. Gate-level simulation
was not run for the changed bench.

Scores
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14

   * - Draw
     - Commit
     - All modules (bar 26)
     - Control logic (bar 14)
     - Lines
     - Branches
   * - default
     - 1ac1e5f
     - 29 of 30
     - 20 of 20
     - 100%
     - 98.8%
   * - default
     - dad76b4
     - 29 of 30
     - 20 of 20
     - 100%
     - 98.8% (490 of 496)
   * - default
     - 35f3e62
     - 29 of 30
     - 20 of 20
     - 100%
     - 98.8% (490 of 496)
   * - ``--seed 2``
     - 4e0fc88
     - no score
     -
     -
     -
   * - ``--seed 2``
     - 1ac1e5f
     - 25 of 30
     - 15 of 20
     - 100%
     - 98.8%
   * - ``--seed 2``
     - dad76b4
     - 29 of 30
     - 17 of 20
     - 100%
     - 98.8%
   * - ``--seed 2``
     - 35f3e62
     - 29 of 30
     - 18 of 20
     - 100%
     - 98.8% (490 of 496)
   * - ``--seed 3``
     - 1ac1e5f
     - 27 of 30
     - 14 of 20
     - 100%
     - 98.8%
   * - ``--seed 3``
     - dad76b4
     - 27 of 30
     - 14 of 20
     - 100%
     - 98.8%
   * - ``--seed 3``
     - 35f3e62
     - 27 of 30
     - 14 of 20
     - 100%
     - 98.8% (490 of 496)

The default draw's one survivor is mutant 3, ``scan_en`` inverted at a clock gate, which is
covered outside the bench. The seed 3 draw leaves the nine survivors of
`29_mutants_seed3.rst <29_mutants_seed3.rst>`_ (27, 28, 29, 91, 92, 93, 95, 98 and 106), also
after the checks of this draw and at 35f3e62. Its mutants 92 and 98 change lane control as 96 does,
but the proof of this draw does not cover them. Each draw at 35f3e62 ran as ``signoff run
signoff/rake.toml --only mutants,coverage -j 2`` with its own ``--out``, and took 8 min 21 s (seed
2), 5 min 4 s (default) and 15 min 20 s (seed 3).

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 18 28 24 24

   * - Mutant
     - Place and change
     - What it changes, and when
     - Why the bench missed it
     - Check or argument
   * - 0 (all)
     - ``rake_weight.sv:195``, ``base_q`` loads 1 instead of 0 at ``ver_start``
     - The imaginary part of a pilot field's sum Z is one too high, so the verified index flips
       when ``Im Z`` is exactly -1.
     - The closed-loop fields carry pilot symbols of amplitude 1 to 3 on channels of up to 20,
       which keeps Z well away from -1, and the output shift of 6 hides small weight terms.
     - closed_loop, ``fields_near_zero``: 30 fields of one pilot pair of random data of
       amplitude 1, with ``h2`` = 1 on finger 0 alone and the output unshifted. The model counts
       the fields with ``Im Z`` = -1 (the run asks for two). Fails on 25 DPCH rows combined
       with the other weight.
   * - 14 (all)
     - ``rake_lane.sv:69``, lane 2 sets ``chan_swap`` in the first two run cycles also without
       diversity
     - Without diversity the channel operands swap at the second product edge and back at the
       next one.
     - It changes no output. The product register loads at that edge from the operands before
       it, the product gate is closed while the swapped operands stand, and a capture in either
       cycle reloads both operand registers. With diversity nothing changes.
     - Proved, task ``m14``: at every edge at which either lane loads its product register both
       load, from equal operands, so the lane's products are the RTL's in every cycle.
   * - 22 (all)
     - ``rake_weight.sv:167``, ``cross_sum[8]`` stuck at 0 in ``cross_sum > 0``
     - In an odd slot a sum of exactly +256 gives the feedback bit 0 instead of 1.
     - The bench's channels gave the same few decisions with large sums.
     - closed_loop, ``edge_decisions``: ``Im X`` = 256 from ``h1`` = 16 and ``h2`` = 16j in an
       odd slot. Fails on ``fbi_bit``.
   * - 24 (all)
     - ``rake_weight.sv:140``, bit 12 of the doubled multiple of Booth digit 0 stuck at 0
     - A product of a negative ``h1`` component with an ``h2`` component whose two lowest bits
       are 10 is 4096 too low.
     - With a filter shift of 0 every estimate is a multiple of 4, so digit 0 is never 2, and
       every closed-loop run filters with a shift of 0.
     - closed_loop, ``edge_decisions``: ``Re X`` = 24 from ``h1`` = -12 and ``h2`` = -2, reached
       with a filter shift of 1. Fails on ``fbi_bit``.
   * - 27 (all)
     - ``rake_release.sv:408``, finger 2's passed flag of code 15 loads 1 at every hit
     - After a late DPCH pair of finger 2 the flag claims that the finger has passed the read
       pointer until the next refresh, so rows waiting for finger 2 are read without its pair.
     - Finger 2 never joined the DPCH below its read pointer.
     - nodiv, ``dpch_join_below_pointer``: finger 2 joins eight pairs below the pointer with
       eight rows of fingers 0 and 1 waiting, four times. Fails on 14 rows read early.
   * - 93 (control)
     - ``rake_lane.sv:64``, lane 5 sets ``chan_swap`` at every capture
     - Without diversity the second symbol of finger 5 is multiplied with ``h2`` instead of
       ``h1``.
     - No run enabled finger 5 with ``DIV_MODE`` 0 or 3.
     - nodiv, ``last_lanes_without_diversity``: fingers 4 and 5 run codes 0 and 1 for 24 rows
       without diversity. Fails on 48 rows.
   * - 96 (control)
     - ``rake_lane.sv:66``, ``run`` stuck at 1 in the condition of lane 4's run branch, in the
       logic of ``run`` alone
     - After the last phase of a pair ``run`` rises again, so between pairs the phase keeps
       counting and, with diversity, the operands keep swapping and ``lane_product`` changes.
     - It changes no output. A capture sets every control register and both operand registers,
       so up to the last phase of a pair the lane loads the RTL's products, and the combiner
       uses none loaded after that. This is also the argument of the seed 3 draw's mutants 92
       and 98.
     - Proved, tasks ``m96`` and ``data4``: lane 4 loads the RTL's product at every edge of the
       window, and the combiner's outputs are equal whatever lane 4 gives outside it.
   * - 99 (control)
     - ``rake_lane.sv:49``, lane 0's last phase never comes with diversity
     - After a capture with diversity ``run`` stays high and the lane keeps cycling its four
       phases until the next capture.
     - It changes no output, as for 96. The four products after a capture are the RTL's.
     - Proved, tasks ``m99`` and ``data0``, as for 96.
   * - 103 (control)
     - ``rake_regs.sv:394``, ``hclk_settled`` inverted
     - The settling count never counts, so after ``hresetn`` the ``hclk`` side starts a settings
       transfer and acknowledges a status request as soon as its synchronisers allow. In the
       resets run the first status copy after a pulse lands four or five ``hclk`` cycles early.
     - After ``hresetn`` alone the reset values land earlier, inside the 40-cycle window that the
       bench allows for a settings change, and the reads of ``INVALID_COUNT`` after the pulse
       accept the reset value or the count up to read 24.
     - resets, ``hresetn_phases``: sixteen pulses, one at each ``hclk`` cycle of the settings
       loop, one or three cycles long, each followed by 28 reads of ``STATUS``. The first eight
       reads must give the reset value. Fails at every pulse, with ``STATUS`` loaded in read 6
       or 7 (read 11 on the RTL).
   * - 106 (control)
     - ``rake_weight.sv:167``, ``cross_sum < 0`` becomes ``cross_sum < -1``
     - In an even slot a sum of exactly -1 gives the feedback bit 0 instead of 1.
     - Estimates of a filter shift of 0 are multiples of 4, so ``Re X`` is a multiple of 16.
     - closed_loop, ``edge_decisions``: ``Re X`` = -1 from ``h1`` = 1 and ``h2`` = -1, reached
       with a filter shift of 2 from estimates of zero. Fails on ``fbi_bit``.

Check of mutant 103
-------------------

After ``hresetn`` the ``hclk`` side holds its status acknowledge through the seven edges of its
settling count, so the first status copy can land at the ninth edge after the release and no
earlier. The resets run now ends with sixteen ``hresetn`` pulses, one at each ``hclk`` cycle of the
settings loop, the first eight one cycle long and the rest three. Each release is followed by 28
back-to-back reads of ``STATUS``. The first eight must give the reset value, reads from the 25th
on the value read before the pulses, and the ones between either. On the RTL the status lands in
read 11 after every pulse. On a copy of the RTL with ``hclk_settled`` inverted it lands in read 6,
or 7 after the second pulse, and the run fails with 31 errors.

Proof of mutants 14, 96 and 99
------------------------------

``make proof-lane-mutants`` (``scripts/lane_mutant_proof.sh``, ``tests/proofs/``) compares the RTL
lane with a copy that carries the mutant, in two steps. The lane step shows that both lanes load
their product register at every edge of a window after each capture, from equal operands. The
window is edges one to four after a capture with diversity and one to two without, and a capture
edge counts for the capture before it. For mutant 14 the same holds at every edge at which either
lane loads. The product logic is the same text in both copies, so equal operands give equal
products, and the solver does not see the multipliers.

The combiner step takes two copies of ``rake_combiner`` at six fingers. The mutated lane's product
is equal in both copies inside the window and free outside it, and the other five lanes' products
are free and shared. ``comb_valid``, ``comb_data``, ``comb_code``, ``credit_return``, ``ver_acc``,
``ver_start``, ``ver_decide``, ``ver_close``, ``ver_void`` and ``ver_pattern`` are proved equal in
every cycle, and ``ver_sum`` in every cycle of ``ver_acc``, the only cycles in which the weight unit
adds it. ``w2_ver`` is a free input shared by both copies, since the weight unit's outputs agree
while its inputs do.

The proofs assume ``rst_n`` low at the first step, ``scan_en`` low and no capture in the cycle
after a capture. The specification puts grants at least four cycles apart with diversity and two
without, and the deskew delays every grant by the same number of edges. ``DIV_MODE``, the skips
and the settings may change in any cycle.

Flags follow the tree and symbol registers that hold products from inside the window. A control
proof shows that the first symbol, every queue write and every ``ver_sum`` that the weight unit
adds come from flagged registers. The data proof assumes these facts and shows one edge of
induction after ABC's signal correspondence, with ABC's bmc3 over eight steps as its base case.
It is run for the mutated lane at positions 0 and 4 (mutants 99 and 96). Mutant 14 needs no
combiner step.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Task
     - What it shows
     - Result at 35f3e62
   * - ``m14``
     - lane 2 with mutant 14, at every edge (ABC PDR)
     - proved
   * - ``m96``, ``m99``
     - lanes with mutants 96 and 99, in the window (ABC PDR)
     - proved
   * - ``bad_swap``
     - lane with the draw's mutant 93, which swaps the channel operands at every capture
     - fails at step 5
   * - ``bad_phase``
     - lane that ends a pair with diversity after three products
     - fails at step 9
   * - ``facts``
     - combiner control (k-induction over 24 steps, Yices)
     - proved
   * - ``cover``
     - ``comb_valid`` while a closed-loop pair is written to the queue, and a verification
       decision with ``ver_acc``
     - reached at steps 21 and 17
   * - ``data0``, ``data4``
     - base case of the data proof, lanes 0 and 4
     - passes 8 steps
   * - induction
     - one edge of the data proof, lanes 0 and 4 (``ind -F 2``)
     - proved
   * - ``short``
     - control facts with a window of three products after a capture with diversity
     - fails at step 17
   * - ``free``
     - data proof with the products free inside the window
     - fails at step 7

The target took 7 min 20 s, with at most two solver processes at a time. It is not part of CI.

Notes
-----

The hand-applied copies of mutants 27 and 93 needed more than the changed line. Mutant 93 holds
for lane 5 only, so its copy gives ``rake_lane`` an index parameter. The copy of mutant 27 fails
on one of the RTL's own assertions (a write to the granted row) before any bench check. Built
without assertions, as the mutant check reads the RTL, it fails on the rows of the DPCH.

``edge_decisions`` also checks a decision from ``Re X`` = 0, the case aimed at the first reading
of mutant 106. It catches a comparison with +1 and stays in as a check of the zero case.

The added parts lengthen closed_loop from 7,326 to 9,214 cycles and nodiv from 12,463 to
15,001 cycles. The bench check took 23 s at ``-j 4``, against 24 s before.

The lane proofs run on copies of ``rake_lane`` that the script makes from the RTL with each mutant
applied by hand, as the draw describes it, and not on the draw's netlist. Mutant 96 changes only
the logic of ``run``, so its copy gives ``run`` the run branch's next value in the idle branch too.

Yices did not finish the data step of the combiner proof in 20 minutes, and Z3 not in 5. ABC's
``&scorr`` followed by ``ind -F 2`` finished it in 288 s for lane 0 and 120 s for lane 4. A form
with all six lanes' products free in both copies was left undecided by the same commands, so each
mutated lane's position is proved on its own. A run of all of ``sampling.sby`` under ``sby -j 1``
stopped making progress after the model of ``free`` was written, so the script runs one task at a
time.

The check for mutant 103 fixes a timing that the RTL sets and the interface leaves open, the eight
reads after ``hresetn`` in which the status copy keeps its reset value. The hazard that the
settling count guards against, a request or acknowledge in flight across the reset pairing with a
new one, needs synchroniser timing that zero-delay simulation does not have, and stays argued
only. The pulses check ``STATUS`` alone, not the settings words that reach the ``clk`` side.
