Release protocol model
======================

The release of the deskew buffer is checked with an explicit-state model written in Murphi
(``model/release.m``) and run with the rumur model checker. The model follows ``rake_release`` and
the SRAM ports of ``rake_deskew`` edge by edge and holds every table of the release: the pair number
of every finger for every code, the read pointer of every code, the row-written bits and the buffer
contents. A buffer row holds the pair number that the finger gave the pair, so a read shows
whether the right pair of the right finger arrived, in the right order. One rule firing is one
rising edge of ``clk``. The environment chooses freely at every edge which pair is offered, whether
a credit comes back and which command arrives.

Model
-----

The model is reduced to the smallest size at which requests still meet on every resource.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Quantity
     - Design
     - Model
   * - fingers
     - 6 (6 to 10)
     - 2
   * - codes
     - 16
     - 2
   * - rows per code
     - 16
     - 2
   * - pair number and read pointer modulus
     - 1024
     - 16
   * - lead of a pair that retires the lagging fingers
     - 480
     - 3
   * - backlog at which ``desp_ready`` falls
     - 4
     - 1
   * - output credits
     - 10
     - 1
   * - grant spacing in cycles
     - 4, or 2 without diversity
     - 4, and 2 in a second run

Pair numbers are compared as signed differences in the range of -8 to 7. A finger may run ahead
of the read pointer until its next pair would lead by 7, one pair short of a wrap, so the model
reaches every lead that the retirement has to stop. Two invariants hold every enabled finger that
is not retired between one pair behind and six pairs ahead of the read pointer.

The pipeline is the one in the specification, with no bypass that the contract does not state.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action in the model
   * - 0
     - pair taken into the ingress register when ``desp_ready`` was high
   * - 1
     - pair classified in the contract's order (finger disabled, code stopped, finger retired, late,
       overrun, written), pair number advanced for every pair of a serving finger on a running
       code, row-written bit set and write command registered; a pair three or more ahead retires
       from its code every serving finger that has not passed the read pointer
   * - 2
     - channel write register, complete flags registered from the state after edge 1
   * - 3
     - SRAM port A write, grant of one code whose flag is set (round-robin, spacing and a free credit
       required), read pointer advanced, row-written bits of the row cleared, read command
       registered with the mask of enabled fingers that wrote the row. Without a read, a code
       whose flag is set and whose row no enabled finger wrote is skipped if a disable or a
       retirement armed it, with no spacing or credit and not at the edge after its own grant.
       The skip goes down the read pipeline without reading the SRAMs.
   * - 4
     - channel read register
   * - 5
     - SRAM port B read of every finger's SRAM at the granted row

``desp_ready`` is registered from the state of the previous edge. It is low while a running code
holds at least the backlog of complete unread rows, or while no credit is free. A credit returns at
any edge after the grant that took it.

Commands arrive at any edge, one per edge: code start, code stop, finger enable, finger disable,
and finger enable together with a code start. A finger enabled while a code runs is given a join
pair number from one below to one above the read pointer, separately for each running code. A
start clears the code's read pointer, pair numbers and row-written bits. A finger may offer a pair
of any code at any edge, including pairs of a disabled finger or a stopped code, and may run ahead
of the read pointer as described above. A finger is enabled only while no serving finger of a
running code leads its read pointer by three or more, which is the specification's rule that a
join number lies less than the retirement lead behind the other fingers.

Fields that carry no meaning in a state are undefined, so that states differing only in them are
merged. These are the pair numbers of disabled fingers and stopped codes, the read pointer of a
stopped code, empty pipeline registers and buffer cells that no read can still reach. Fingers and
codes are declared as scalarsets, so that states differing only by a renaming of fingers or codes
are merged. Pair numbers of a running code are lowered by whole windows once its read pointer
passes the first window. Counterexample traces print these rebased numbers.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Message
     - Kind
     - Property
   * - ``write and read of one row in one cycle``
     - assertion
     - no SRAM port A write goes to the row that port B reads at the same edge, in any finger
   * - ``read data is the row's pair``
     - assertion
     - every finger in a read's mask returns the pair number of the row that was granted
   * - ``rows of a code read in pair order``
     - assertion
     - the first read or skip after a start is pair 0, and every later read or skip of the code is
       the previous one plus one
   * - ``granted row is complete``
     - assertion
     - at a grant or skip the code runs, at least one finger serves it and every serving finger's
       pair number is above the row's pair number
   * - ``a masked finger wrote the row after it joined``
     - assertion
     - a finger is in a read's mask only if it wrote the row since it was last enabled
   * - ``complete row granted in time``
     - assertion
     - a complete row, with no command in between, waits at most 5 edges that have a free credit
       (2 at two-cycle spacing, 7 with two credits)
   * - ``a skipped row holds no pair of an enabled finger``
     - assertion
     - at a skip, no serving finger has written the row since it joined, holds the row's pair in
       its SRAM or has a write to the row in flight
   * - ``no row without a pair is read after a disable``
     - assertion
     - a code armed by a disable or a retirement is read only with a non-empty mask
   * - ``the read pointer never passes an enabled finger's pair number``
     - invariant
     - every serving finger on a running code is at most one pair behind the read pointer
   * - ``no pair number wraps against the read pointer``
     - invariant
     - every serving finger on a running code leads the read pointer by at most six pairs, one
       short of what the environment allows
   * - ``a read follows once commands end``
     - liveness
     - in the drain run, from every state with a running code and an enabled finger, a state
       with a read is reachable
   * - deadlock
     - rumur
     - in the drain run, no state has only transitions back to itself

The bound of 5 edges is tight at one credit and four-cycle spacing, and a limit of 4 fails. A single
credit stays out for at least one edge after every grant, which shortens the wait by two edges
against a larger queue.

Deadlock is checked in a second configuration, the drain run, because the liveness property is
trivially met while commands are still possible. The drain run applies commands first, with no
pair offered, and then allows only pairs and credit returns. Both the liveness property and
rumur's deadlock check (the default, stuttering detection) apply to it.

Runs
----

``make -C model model`` generates both configurations with rumur, compiles them with
``cc -O2 -mcx16``, runs the release run with a limit of 900 s and the drain run with 600 s, and
fails on any error or time-out. The checker uses four threads. Products go to ``build/model``.
The figures below are from the model with skip and retirement, on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 12 20

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - release run, one credit, spacing 4
     - 2,912,497
     - 50,634,922
     - 440 s
     - no error
   * - drain run, one credit, spacing 4
     - 1,496,183
     - 3,900,862
     - 173 s
     - no error

The whole ``model`` target takes about eleven minutes with compilation. Before skip and
retirement were added, at modulus 8, the model was also run with spacing 2 and with two credits
by editing the constants, without error. Those runs have not been repeated on the present model.

Decisions
---------

The contract leaves the following points open. The model takes the choice given here, and the RTL
must take the same one or show that its own is equivalent.

* A command takes effect at one edge. A pair classified at that edge uses the finger enables from
  before it. A pair of a finger being disabled therefore still goes to its SRAM, although the
  disable clears its row-written bit, and a pair of a finger being enabled is discarded. A pair of
  a code being started or stopped is discarded as a pair of the old run. A pair taken into the
  ingress register at the start edge is pair 0 of the new run.
* A grant at the edge of a start or stop of its own code goes ahead, because its read command was
  formed from the old run. The read pointer is set to 0 by the start.
* "Read" in the disable rule means the grant. A grant at the disable edge includes the finger, and
  a later grant excludes it.
* A finger's row-written bits are cleared when it is disabled. The contract says both that a row is
  combined from the fingers that wrote it and are still enabled, and that rows below a finger's
  join pair number are combined without it. Only clearing the bits satisfies the second rule when
  a finger is disabled and enabled again before its rows are read (finding 2).
* A code with no enabled finger has no complete row and adds no backlog to the ``desp_ready`` rule
  (finding 3).
* The complete flag of a code is cleared for one cycle when the code is started or stopped, and
  every complete flag when ``finger_en`` changes (finding 1). Computing the flags from the values
  that the pair numbers and read pointers take at that edge is an equivalent fix.
* A row-written bit that is set by a write command at the edge where a grant clears it stays set.
  This can only happen without the fix of finding 1.
* Every finger's SRAM is read at the granted row, so a collision counts even for a finger outside
  the mask.
* The backlog of a code is the smallest lead of its enabled fingers over the read pointer, counted
  as zero for a finger that is late.
* A disable arms skipping for every running code and a retirement for its own code, until the code
  is started. A row is skippable when no enabled finger's row-written bit is set for it. A read
  takes precedence over a skip at the same edge, and no code is granted or skipped at the edge
  after its own grant or skip, while its complete flag is one grant behind.
* A retirement takes effect at the edge of the retiring pair's lookup, from the pair numbers after
  that edge. The RTL takes it one edge later from its release flags, and one more edge later for a
  code read at the retiring edge. A retired finger's pairs for the code are discarded, and an
  enable or a start of the code ends the retirement.

Findings
--------

The contract read literally gives three counterexamples. ``make -C model findings`` sets each of
the constants ``GUARD_FLAGS``, ``CLEAR_ON_DISABLE`` and ``NEED_FINGER`` back to the literal reading
in turn and passes only while the counterexample still appears. It does the same for
``SKIP_ROWS`` and ``RETIREMENT``, the fix of review row R2-5: without the skip a row that no
enabled finger wrote is read after a disable (2,308 states), and without the retirement a finger
leads the read pointer by seven pairs, where the next pair would wrap (163,361 states).

Finding 1, serious. The complete flags are registered at edge 2 from the state after edge 1, so
they are one cycle old at the grant. Pair numbers only grow in traffic, and a grant spacing of two
or more keeps the read pointer fresh, so the age is harmless there. A command can make a complete
row incomplete in one edge, however. Without the fix, the model finds three cases.

* Restart. A code is started, finger 0 joins it at pair 1 so that row 0 is complete, and the code
  is started again. The flag registered at the restart edge still says complete, and the next edge
  grants row 0 of the new run before any finger has delivered pair 0. The row is read as zeros and
  every finger's pair 0 is later discarded as late.
* Join. With finger 0 at pair 1, finger 1 joins at pair 0 and offers pair 0 at once. Row 0 is
  granted at the next edge without finger 1, and finger 1's write of pair 0 reaches port A at the
  edge where port B reads row 0. This breaks the rule that one row is never written and read in one
  cycle, and finger 1's pair 0 is lost.
* Stop. With the same start and join, a stop is followed by the grant of a row of the stopped code.

Finding 2, contract ambiguity. Finger 0 writes pair 0, is disabled, and is enabled again with a
join pair number of 1 before row 0 is read. If the row-written bits survive the disable, row 0 is
read with finger 0 in the mask, which the join rule forbids.

Finding 3, contract gap. With no finger enabled, every row of a running code is complete by the
literal rule. The model grants row 0 two edges after a start with ``FINGER_EN`` at zero. The design
would then send a zero pair every four cycles and run the read pointer away from every pair number
that software can load as a join. This is the state after an ``hresetn`` alone, where codes keep
running and ``FINGER_EN`` returns to zero. The literal rule also holds ``desp_ready`` low for as
long as no finger is enabled.

Bench tests
~~~~~~~~~~~

Each finding needs a bench test at full size. The race of finding 1 needs a command at one exact
edge, which only a bench of ``rake_release`` on its own can place. The project's testbench drives
the block only at its ports, where a command arrives through the settings transfer, and it already
has the twelve runs that sign-off allows. The unit bench ``tests/release/rake_release_tb.sv``,
run by ``make release-bench`` (``scripts/release_bench.sh``, Verilator) and by ``.ci/run``, holds
the runs below. It keeps a reference of the release contract (pair numbers, read pointers, row
marks, run state, joins) and checks every write, every grant, the mask and first flag one edge
after the grant and the SRAM word that each masked finger returns, beside the directed results in
the table. The release as built registers ``rd_mask`` one edge after the grant and cancels a grant
whose code a command names in the same cycle, so each run with a command edge is repeated with
the command moved over 24 consecutive edges, which meets every phase of the flag refresh scan.
The script prints ``RELEASE BENCH PASS`` only when every run passes.

What the chip-level testbench checks as well: ``test=resets`` fails on any row read while no finger
is enabled after an ``hresetn`` alone (finding 3), and an assertion in ``rake_sram`` fails every run
in which one row is written and read at one edge (the join case of finding 1). In the tests below
an input listed at edge n is driven in the cycle before edge n, so that the release samples it at
edge n. The edges of the expected reads are those of the release as built (grant at the edge after
the complete flag, mask one edge later).
``NUM_FINGERS`` is 8, ``div_mode`` is 1, eight credits are free, ``credit_return`` is low and
``pair_valid`` is low except where listed.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Stimulus
     - Expected
   * - ``test=restart_flags``
     - edge 1 ``code_start[0]``. Edge 2 ``finger_en`` = 8'h01 with ``join_hs[9:0]`` = 1.
       Edge 3 ``code_start[0]``. Edge 6 ``pair_valid`` with finger 0, code 0.
     - no ``rd_valid`` after edges 4 to 7. The first read of code 0 follows edge 8 or later with
       ``rd_addr`` 8'h00, ``rd_mask`` 8'h01 and ``rd_first`` high. The literal pipeline raises
       ``rd_valid`` after edge 4 with ``rd_mask`` 8'h00.
   * - ``test=join_flags``
     - edge 1 ``code_start[0]``. Edge 2 ``finger_en`` = 8'h01 with ``join_hs[9:0]`` = 1.
       Edge 3 ``pair_valid`` with finger 0, code 0, and ``finger_en`` = 8'h03 with
       ``join_hs[19:10]`` = 0. Edge 4 ``pair_valid`` with finger 1, code 0.
     - writes of finger 0 to 8'h01 after edge 3 and of finger 1 to 8'h00 after edge 4. No
       ``rd_valid`` after edge 4 or 5. The first read has ``rd_addr`` 8'h00 and ``rd_mask`` 8'h02.
       ``wr_valid`` and ``rd_valid`` never carry one address in one cycle. The literal pipeline
       reads 8'h00 with ``rd_mask`` 8'h00 after edge 4, in the cycle of finger 1's write to it.
   * - ``test=stop_flags``
     - edges 1 and 2 as in ``test=restart_flags``. Edge 3 ``code_stop[0]``.
     - ``rd_valid`` stays low. The literal pipeline reads row 8'h00 of the stopped code after edge 4.
   * - ``test=rejoin_rows``
     - edge 1 ``code_start[0]`` with ``finger_en`` = 8'h03. Edges 2, 3 and 4 pairs of finger 0,
       code 0. Edge 6 ``finger_en`` = 8'h02. Edge 8 ``finger_en`` = 8'h03 with ``join_hs[9:0]``
       = 3. Edges 10 to 13 pairs of finger 1, code 0. Edge 14 a pair of finger 0, code 0.
     - reads of 8'h00, 8'h01 and 8'h02 with ``rd_mask`` 8'h02, then 8'h03 with ``rd_mask`` 8'h03.
       Bits kept over the disable give ``rd_mask`` 8'h03 for the first three rows.
   * - ``test=rejoin_flags``
     - edge 1 ``code_start[0]`` with ``finger_en`` = 8'h03. Edges 2, 3 and 4 pairs of finger 0,
       code 0. Edge 6 ``finger_en`` = 8'h02. Edge 7 a pair of finger 1, code 0. Edge 12 (moved
       over 24 edges) ``finger_en`` = 8'h03 with ``join_hs[9:0]`` = 1, and a pair of finger 1,
       code 0, one edge later. Edge 60 a pair of finger 0, code 0.
     - reads of 8'h00 with ``rd_mask`` 8'h02, then of 8'h01 with ``rd_mask`` 8'h03, only after
       finger 0's pair of edge 60. Not a model finding: a rejoin below the finger's old pair number,
       where release flags kept from before the disable would complete row 1 early.
   * - ``test=no_finger``
     - chip level: settings loaded with ``DIV_MODE`` = 1 and ``FINGER_EN`` = 0, then
       ``CODE_START`` = 0x0001, ``comb_ready`` high, no pairs for 2,000 cycles. Repeat after an ``hresetn`` alone with
       codes 0 and 15 running.
     - ``comb_valid`` stays low and ``desp_ready`` stays high. The literal rule sends a zero pair
       of code 0 every four cycles.

An assertion in ``rake_deskew`` that port A and port B of one SRAM never take the same address at
one edge, and one in ``rake_release`` that every grant is of a complete row, would catch the
collision and the early grant in every random run as well.

Unit bench shown to fail
~~~~~~~~~~~~~~~~~~~~~~~~

Each fault below was put into a copy of ``rtl/rake_release.sv`` outside the repository, one at a
time, and ``scripts/release_bench.sh`` was run on the copy.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Result
   * - a command in the grant's cycle no longer cancels the grant
     - ``test=restart_flags`` fails (2 errors); the other runs pass
   * - the complete flags no longer exclude codes named by a command in that cycle
     - ``test=restart_flags`` (6 errors) and ``test=stop_flags`` (4 errors) fail
   * - a join no longer clears the joining finger's release flags
     - not caught: every run passes, ``test=rejoin_flags`` included. The flags are then loaded
       from the refresh scan of another code, and no run yet meets a phase in which that value
       completes a row early. This is a known weakness of the unit bench.

Checks shown to fail
--------------------

Every check was made to fail by one deliberate fault at a time, in copies of the model that are not
kept. The states are those explored until the error, a number that varies from run to run
because four threads share the search. The table is from the model before skip and retirement
were added, at modulus 8. Its last but one row concerns the invariant that the two lead
invariants have replaced, which ``RETIREMENT`` in the findings target now shows failing.

.. list-table::
   :header-rows: 1
   :widths: 26 26 12 36

   * - Fault
     - Check that failed
     - States
     - Counterexample
   * - SRAM read address taken at the grant (edge 3)
     - write and read of one row in one cycle
     - 6,781
     - the pair that completes row 0 is written at edge 3, the edge at which the grant of the row
       now reads it
   * - overrun when the lead is above the row count instead of at it
     - write and read of one row in one cycle
     - 30,843
     - a finger two pairs ahead of the read pointer writes row 0 while row 0 is read
   * - pair number not advanced on an overrun
     - read data is the row's pair
     - 347,936
     - after a dropped pair the finger's next pair lands one row early, and the read returns pair
       3 for pair 2
   * - read pointer not advanced at a grant
     - rows of a code read in pair order
     - 85,494
     - the same pair number is read twice
   * - row-written bits not cleared at a grant
     - a masked finger wrote the row after it joined
     - 300,204
     - a row read one window later still carries the finger's bit from the pair read before
   * - grants every cycle, with two credits
     - granted row is complete
     - 10,056
     - the flag of the row just granted grants the next row a cycle later
   * - arbiter looks only at the code whose turn it is
     - complete row granted in time
     - 75,123
     - a complete row waits behind a code without one
   * - wait limit one lower
     - complete row granted in time
     - 143,059
     - code 1 is served after code 0 and a credit return, five edges with a free credit
   * - finger allowed two pairs beyond the window
     - pair numbers stay in the signed range
     - 12,842
     - a finger four pairs ahead of the read pointer is seen as late
   * - backlog counted from the finger furthest ahead
     - deadlock, and the liveness property with deadlock detection off
     - 531
     - one finger joins at pair 1, the other sits at pair 0, and ``desp_ready`` never rises again

With a single credit, grants every cycle pass, because one credit already keeps grants two cycles
apart. That fault shows only with two credits.

Reading the SRAM one edge early, at edge 4, passes every check (1,106,512 states). The row is
written at edge 3 and read at edge 5, so the pipeline has one edge of slack between the last write
and the read. The read at edge 5 is there for the timing of the SRAM read path, not for the
protocol.

What the model leaves out
-------------------------

* Fingers, codes, rows per code, pair number width and credits are reduced to the sizes in the
  first table. The skew window of 512 chips is a claim about the timing of real traffic, which the
  model does not have.
* The east queue, lanes and combiner appear only as the credit count. A credit may come back at any
  edge after its grant, earlier than the design can return it.
* CPICH pairs, invalid tags, pilot flags, ``DROP_COUNT`` and ``DISCARD_COUNT`` are neither kept
  nor checked.
* Both resets and the settings transfer are left out. Commands arrive as single-edge pulses at any
  edge, one per edge.
* Joins lie at most one pair from the read pointer, and only while no finger leads by the
  retirement lead, so the effect of repeated joins far behind a leading finger is not explored.
* The RTL holds the grants off for two cycles after a disable and keeps the read spacing for DPCH
  skips. The model grants at the edge after a disable and has no DPCH, and the slot counts and
  pilot marks that a skip passes on are not modelled.
* Deadlock is checked only from states that commands reach before traffic starts, in the drain
  run.
* The hold of a pair for a complete row that waits for its read (review row R2-6) was added to
  the RTL after the model was checked, and the model does not have it. The hold, the skid
  registers in ingress and the discards of waiting pairs rest on the unit bench runs
  ``hold_row``, ``hold_stop``, ``hold_disable``, ``hold_join_behind`` and ``hold_join_ahead``
  and on ``test=skew510``. No run starts a code or enables a finger while pairs wait behind a
  hold, so that path of the ingress is not simulated.
