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

The four survivors left (14, 96, 99 and 103) are argued to change no output in any case that the
interface fixes. The arguments were checked only against the bench's runs, and none is a proof.
Gate-level simulation was not run for the changed bench.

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

The default draw's one survivor is mutant 3, ``scan_en`` inverted at a clock gate, which is
covered outside the bench. The seed 3 draw leaves the nine survivors of
`29_mutants_seed3.rst <29_mutants_seed3.rst>`_ (27, 28, 29, 91, 92, 93, 95, 98 and 106), also
after the checks of this draw.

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
     - Argued to change no output. The product register loads at that edge from the operands
       before it, the product gate is closed while the swapped operands stand, and a capture in
       either cycle reloads both operand registers. With diversity nothing changes.
     - Argument only. ``lane_product`` itself is unchanged, so a formal check of the lane
       alone could prove it.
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
     - ``rake_lane.sv:66``, lane 4 takes the run branch in every cycle without a capture
     - Between pairs the phase keeps counting and the operands keep swapping, so
       ``lane_product`` changes between pairs.
     - Argued to change no output. A capture sets every control register and both operand
       registers, so from a capture to its last phase the lane is the same as the RTL's, and the
       combiner takes the products only at fixed edges after the capture. This is the argument of
       the seed 3 draw's mutants 92 and 98.
     - Argument only, which a formal check of the combiner's sampling window would settle.
   * - 99 (control)
     - ``rake_lane.sv:49``, lane 0's last phase never comes with diversity
     - After a capture with diversity ``run`` stays high and the lane keeps cycling its four
       phases until the next capture.
     - Argued to change no output, as for 96. The four products after a capture are the RTL's.
     - Argument only, as for 96.
   * - 103 (control)
     - ``rake_regs.sv:394``, ``hclk_settled`` inverted
     - The settling count never counts, so after ``hresetn`` the ``hclk`` side starts a
       settings transfer as soon as the synchronised acknowledge allows, up to seven ``hclk``
       cycles early.
     - At bring-up ``rst_n`` is released later and the ``clk`` side holds the acknowledge, so
       nothing moves. After ``hresetn`` alone the reset values land earlier, inside the 40-cycle
       window that the bench allows for a settings change, and the interface fixes only the next
       transfer. The hazard that the count guards, a request or acknowledge in flight across the
       reset pairing with a new one while a held word changes under its load, needs the
       synchroniser timing of silicon. In zero-delay simulation a load takes the whole word.
     - Argument only. It was not simulated with ``hresetn`` pulses at every phase of the
       handshake.
   * - 106 (control)
     - ``rake_weight.sv:167``, ``cross_sum < 0`` becomes ``cross_sum < -1``
     - In an even slot a sum of exactly -1 gives the feedback bit 0 instead of 1.
     - Estimates of a filter shift of 0 are multiples of 4, so ``Re X`` is a multiple of 16.
     - closed_loop, ``edge_decisions``: ``Re X`` = -1 from ``h1`` = 1 and ``h2`` = -1, reached
       with a filter shift of 2 from estimates of zero. Fails on ``fbi_bit``.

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
