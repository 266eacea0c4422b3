Run 24: the release run of release 1.1
======================================

Run 24 is ``make signoff NUM_CORES=12 PIN_BUFFERS=1 SIGNOFF_ARGS=--release`` from an empty
build folder in a fresh clone beside the project's other checkouts, so the sign-off runs
compared the lock. The clone was made at 7e41e17. While the run was in detailed routing it was
fast-forwarded to 288cdf7, which changes only ``runs/signoff.csv`` (the final outline's rows,
recorded from run 23's build) and ``doc/integration.rst``. No rule of the Makefile reads either
file, so every stage ran on the same inputs at both commits, and both sign-off runs read the
files of 288cdf7. Nothing else in the clone was edited.

To finish within the session, the final outline's stage and its views were built beside the
run, in the same clone and build folder, with ``make build/flow/7_final_outline.gds`` and then
``make views-final``, each with ``NUM_CORES=12 PIN_BUFFERS=1``, once ``6_final.gds`` existed and
while ``make signoff`` ran the base's checks and sign-off. When ``make signoff`` reached the final
outline both were up to date (``Nothing to be done for 'views-final'``). The outline stage has
no other input than ``6_final.odb``, and the rebuilt check compares the views with the
committed ones.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Finished (minutes from the start)
   * - synthesis to the power grid and ties
     - 3
   * - placement and scan chains
     - 13
   * - clock tree, repair after it
     - 26
   * - global route, fill
     - 40
   * - detailed route with antenna repair
     - 103
   * - ECO, rounds 1, 2 and 3
     - 140, 164, 190
   * - final database and GDS
     - 196
   * - final outline and its views, beside the run
     - 199 and 210
   * - own checks, views of the base outline and their check, scan shift of the routed netlist
     - 226
   * - sign-off of the base outline (``--release``)
     - 244
   * - final outline's checks and sign-off (``--release``)
     - 266

Every stage's figures equal run 23's: detailed routing went through 25,112, 4,903, 4,362, 181,
11 and 0 violations and then 30, 5 and 0 after antenna repair, the third ECO round buffered the
same two outputs (``u_release/_33400_/Y`` and ``_33401_/Y``) and ended at +0.04 ns setup and
+0.02 ns hold in the ECO's extraction, and the routed design has 74,566 placed cells (SRAMs and
fill aside), 904 of them spares and their ties. The databases ``6_final.odb`` and
``7_final_outline.odb`` are byte for byte run 23's. The two GDS files of the base have the same
size and differ in 1,936 bytes, the first of them the library's time stamps; the rest were not
inspected.

Verdicts
--------

::

    SIGNOFF PASS rake: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rake-final: 32 passed; not applicable: levels, faults

Both runs passed lock (3 of 3 items), rebuilt (11 of 11: every committed view equal to the
rebuilt one) and record (17 of 17: every recorded figure within 2% of ``runs/signoff.csv``, and
here equal to it). The project's own checks printed::

    xcheck: 513 clk and 296 hclk edges sampled, 20 pairs out, 60 reads, 3 fbi pulses
    targets check: all passed            (SRAM clock leads 0.429 to 0.547 ns)
    views check: passed                  (base)
    chain check: all passed              (placed and routed databases)
    SCAN SHIFT PASS                      (chains 0 to 7 of the routed netlist; the broken-chain case failed)
    outline check: all passed            (starting utilisation 57.46% as PENDING)
    views check: passed                  (final)

and each failing case of the target, views, outline and shift checks failed as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24, base
     - Run 24, final
     - Run 14 (release 1.0), base
   * - setup slack, ``func``, slow corner
     - +0.0155 ns (``ahb_rdata[6]``); ``clk`` +0.039 ns (``desp_code[0]``)
     - same
     - +0.046 ns
   * - hold slack, ``func``, fast and slow corners
     - +0.022 ns, +0.022 ns (an SRAM write data input)
     - same
     - +0.037 ns, +0.058 ns
   * - ``shift``: setup at the slow corner, hold at the fast corner
     - +2.77 ns, +0.031 ns (setup first recorded here as +4.92 ns, see below)
     - same
     - +3.08 ns, +0.048 ns
   * - cell area
     - 1,318,820 um2
     - same
     - 1,331,078 um2
   * - die area
     - 3,283,565 um2
     - 2,876,368 um2
     - 3,283,565 um2
   * - power at typical on ``test=workload``
     - 82.0 mW
     - 82.0 mW
     - 82.4 mW
   * - IR drop, fed at the pins, ``VDD`` and ``VSS``
     - 0.168%, 0.125%
     - 0.168%, 0.125%
     - 0.147%, 0.115%
   * - DRC (590 rules of the kit's deck run) and LVS
     - 0; clean
     - 0; clean
     - 0; clean

The ``shift`` setup slack was first recorded here and in the README as +4.92 ns, which is the
slack of one listed sign-off item (``rst_n`` to an antenna diode's input). The worst path of the
mode, the figure ``setup_slack_shift_slow_1p08V_125C_ns`` and the one that release 1.0's +3.08 ns
gives (run 13's ``rst_n`` recovery path under ``set_max_delay``), is +2.77 ns in run 24, so the
mode's setup margin fell from release 1.0 rather than rose. The DRC count of 590 rules is the kit's
main deck alone: a ``--release`` run of a design of over 10,000 cells leaves out the 272 rules of
its extra deck (note: "the kit's extra rules were not run: this is a release of over 10,000 cells").

The final outline's ``frozen`` check passed 20 of 20 items (ports, netlist, clock tree, logic
and every layer of the base outside the strip unchanged). ``make`` ended without an error after
4 hours 26 minutes. The sign-off runs took 17 and 18 minutes, ``drc`` ending 2 minutes after
``lvs`` in each. The worst paths
are those of run 23 (`23_worst_paths.txt <23_worst_paths.txt>`_), and the layout is run 23's
(`23_routed.png <23_routed.png>`_).

Open
----

* The starting utilisation of the final core stays pending at 57.46% against the
  specification's 55% (``signoff/pending``, runs/18_area_recovery.rst).
* Setup and hold (+0.016 ns, +0.022 ns) are met with less margin than release 1.0's.
* Seven mutants survive the bench, which was held unchanged through this release: four of the
  30 over all modules (a clock gate's ``scan_en`` inverted at one gate, the reset synchroniser's
  ``test_mode`` stuck at 1, ``u_release.read_select[8]`` inverted in the first-row term, and
  ``lookup_stepped[1:0] == 2'd3`` stuck at 0 in finger 4's ``lookup_ahead_both``) and three of
  the 20 in control logic (``ver_decide`` in the combiner, ``fresh_complete`` with finger 0's
  enable stuck at 1, and the weight unit's ``field_good`` with ``active`` stuck at 1, whose
  lines 216 and 217 of ``rake_weight.sv`` are also the two lines that the bench leaves
  uncovered). Both bars are met (26 of 30, 17 of 20), but these have no better test yet.
