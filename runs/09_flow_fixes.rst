Run 09: the split lookup and the flow fixes of run 07
=====================================================

Run 09 built the RTL with the release's lookup split by finger (commit be09ad8's netlist) with the
flow changes that run 07 called for: estimates scaled to sign-off's extraction, margins in the
repair at global route, scan port names without brackets and routed timing on sign-off's
extraction. The stages up to the clock tree were those of commit 8d3ead0; the repair after the
tree ran from commit d7e4da6, global routing onwards from commit 3d89ab1, at 8 threads. The ECO
found one hold miss and its routing did not converge, so the final stage and the GDS were made
from the routed database as it was (see ECO routing below for the cause, found later). ``signoff run signoff/rake.toml --record`` then ran every
check in both modes at the three corners.

.. image:: 09_routed.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - setup, func, slow corner
     - -0.720 ns, 318 endpoints, TNS -60.3 ns
     - -0.109 ns, 2 endpoints, TNS -0.167 ns
   * - hold, worst of both modes and corners
     - +0.002 ns
     - +0.003 ns (fast corner, func); +0.020 ns in shift
   * - slew over the limit, slow corner
     - 25 pins, worst 0.925 ns (SRAM write data)
     - 3 pins, worst 0.743 ns (SRAM read address)
   * - capacitance over the limit, slow corner
     - 13 pins, worst 88.5 fF against 64 fF
     - 6 pins, worst 329.9 fF against 300 fF on register outputs
   * - clock pin slew, typical corner
     - 147.6 ps
     - 274.5 ps on 3 pins
   * - parasitics, power, IR drop
     - 32 nets unannotated; power and IR drop not run
     - pass; IR drop 0.115% (VDD) and 0.113% (VSS) with ideal supplies at the pins; 77.8 mW at typical on ``test=workload``
   * - gate-level simulation
     - 22 of 24
     - 24 of 24 tests pass on both netlists
   * - DRC, LVS
     - clean
     - clean, 862 KLayout rules; LVS compared 163,680 instances and 68,926 nets
   * - placed cells (sign-off's count)
     - 66,533
     - 69,002

The figures of this run are in ``runs/signoff.csv``.

What changed the result
-----------------------

The repair after the tree first ended at -1.48 ns in its own session. Its setup repair had left
179 rebuffer cells fed one by one through single-load nets, 30 of them in series on the weight's
field path::

     1    0.006    0.053    0.117    8.045 ^ u_weight/rebuffer32800/X (sg13g2_buf_1)
     1    0.007    0.061    0.128    8.173 ^ u_weight/rebuffer32799/X (sg13g2_buf_1)

Taking those cells out and repairing again ended the stage at -0.09 ns. ``remove_buffers`` did
not find the names with escaped brackets, so the cells are taken out in the database. The same
removal at global route made the next estimate on the global routes crash (a segmentation
fault), so it runs after the tree's repair only.

With the scaled estimates the repair before routing saw what sign-off sees: the routed database
read -0.11 ns in the ECO's session on sign-off's extraction and -0.109 ns in sign-off. The
release's clock gate enables, flag inputs and refresh copies, which made up run 07's 318
endpoints, no longer fail.

ECO routing
-----------

The ECO inserted one delay cell for a hold miss of less than 1 ps in its session, which
sign-off does not see. Its routing ended its first pass with 637,799 violations, and a second
run on a copy of the routed database kept about 638,000 for four passes and then stopped on
``DRT-0206`` (pins not visited). The router's first pass held the routed database's wire
length, but on other layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed database (um)
     - ECO, first pass, before the fix (um)
     - ECO, first pass, after the fix (um)
   * - Metal2
     - 843,051
     - 624,627
     - 843,026
   * - Metal3
     - 1,417,339
     - 1,519,375
     - 1,417,371
   * - Metal4
     - 596,330
     - 622,666
     - 596,370
   * - Metal5
     - 1,102,332
     - 1,192,922
     - 1,102,306

``extract_parasitics``, which the ECO runs for its timing before the edits, writes every wire
back as connected paths (1,095,651 paths in the routed database, 162,954 after it). The router
writes one segment or via a path and, reading a stored wire, takes the layer after each via
from the layer that began the path. In the rewritten wires 235,706 vias in 66,726 nets lead
onto another layer than that, so their wires were read onto the wrong layers and shorted. The
fill, the guides (621,177 read, as many as in the routing stage) and the thread count played no
part: ``drt::check_drc`` reads the stored wires clean with and without the fill, and a run
with the fill in place during routing left the same 1,023 violations after its first pass.

The ECO now copies each wire into its net's global wire before that extraction and puts it
back after it, checks that no stored wire would be misread before it routes, and writes its
database before the closing extraction. ``make check-router-wires`` checks the form of the
ECO's stored wires, and ``make check-router-wires-fails`` shows the check failing on the routed
database after extraction. The nets with extended wire points are no longer routed again:
``DRT-1010`` did not appear. On run 09's database at 4 threads, with 2 nets routed again:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time (min:s)
   * - pin access, track assignment
     -
     - 7:48, 0:31
   * - 0, 1, 2 (stored wires kept)
     - 1,023, 1,008, 1,007
     - 6:32, 6:09, 3:12
   * - 3
     - 8
     - 3:16
   * - 4, 5 (guides), 6 (stubborn tiles)
     - 1, 1, 0
     - 0:00, 0:00, 1:29

Detailed routing took 20:41 and the stage 34 minutes on a loaded machine. The 1,023 violations
of the first pass (701 Metal1 and 302 Metal2 spacing, 16 on Metal3) lie between stored wires
all over the die, which the router leaves alone in its first three passes. Their cause is not
known. The antenna check found no violation, and the database read in a session of its own
gives -0.11 ns of setup (TNS -0.17 ns) and no hold miss, against -0.11 ns and -0.00 ns
before the ECO.

Timing models
-------------

The hand-off models of run 09's database gave every clock to output 0.02 to 0.13 ns later than
the routed block, and ``make check-views`` failed at all 96 outputs of each corner (286
failures). ``write_timing_model`` reads each output's arrival from the session and extends it
along the load axis of the output buffer, subtracting that buffer's delay at the net's own
capacitance (2.1 fF at ``desp_ready``). It sets the constraints' 20 fF port load aside first,
but the session had already reduced the nets' parasitics with that load, and the reduced nets
keep it. The arrival it started from therefore held the load, and the table added it again. In
a session at the slow corner, timed from the clock pin without derates::

    with set_load 0.020: desp_ready 2.9993 ahb_resp 2.8448
    after set_load 0:    desp_ready 2.9993 ahb_resp 2.8448
    never loaded:        desp_ready 2.9052 ahb_resp 2.7359

The table at ``desp_ready`` began at 2.994 ns (1 fF) and gave 3.09 ns at 22 fF (the 20 fF load
and the pin's own 2.1 fF), against the block's 2.99 ns. The models are now written without the output load, as they were
already without the driving cell. The model check is unchanged, and ``make check-views-fails``
now also shows it failing on a clock to output moved 0.094 ns late.

.. list-table:: Clock to output, model less routed block, slack at 96 outputs (ns)
   :header-rows: 1

   * - Corner
     - Load counted twice
     - Without the load
   * - slow
     - -0.128 to -0.032
     - -0.020 to -0.009
   * - typical
     - -0.087 to -0.026
     - -0.018 to -0.008
   * - fast
     - -0.059 to -0.021
     - -0.016 to -0.009

The inputs were not affected (setup +0.002 to +0.024 ns, hold -0.024 to -0.002 ns at the slow
corner, before and after). What is left of the difference is mostly the clock: a model's clock
reaches the registers about 10 ps later than the block's, as described in the integration
notes, section Hand-off views.

What is left
------------

- Setup: two flag inputs of the release, from ``refresh_select`` to ``passed_q``, by up to
  0.109 ns.
- Clock slew: the tree builder left two registers (``u_deskew.write_data[44]``,
  ``write_addr[4]``) on a level-7 net of ``clk`` whose buffer sits 350 um away, with 288 fF of
  wire. The clock tree stage placed them so; later stages did not move them.
- Slew and capacitance at an SRAM read address and on long register outputs.
- SRAM clock leads of 0.29 to 0.82 ns at the slow corner on sign-off's extraction: three of the
  six SRAMs are outside the 0.3 to 0.7 ns window of the target check.
- The ECO's closing timing read, the second extraction in its session, reads the slow corner's
  wire capacitance 13.6% high (849.1 pF in all against 747.2 pF for the same database in a
  session of its own), and so reports -0.61 ns of setup where the database has -0.11 ns.
  The final stage and sign-off read each database once.
