Run 07: the first full sign-off run, on the frozen RTL
======================================================

Run 07 built the frozen RTL at commit cbb9193 with ``make gds`` from an empty build folder, at 8
threads, on the base outline (2,292.00 x 1,432.62 um). Synthesis to the repaired clock tree took
seven minutes, global routing and its repair 13, and detailed routing with the antenna repair 44.
The ECO stage then stopped (see below), so the final stage and the GDS were made from the routed
database as it was, and ``signoff run signoff/rake.toml --record`` ran every check in both modes
at the three corners, in 44 minutes at 6 cores. The verdict was ``SIGNOFF FAIL``.

.. image:: 07_routed.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result (run 07)
   * - design, size, bench, coverage, mutants, equiv, rtl, structure, crossings
     - pass; mutants 26 of 30 (all) and 18 of 20 (control); lines 99.8%, branches 97.6%
   * - placement, grid, macros, routing, corners, sdc, constrained, exceptions
     - pass; 0 router violations, 0 opens, 0 shorts
   * - DRC (862 KLayout rules) and LVS
     - pass; LVS compared 162,815 instances, 66,466 nets and 210 ports
   * - antenna
     - pass (0 nets); the pending row from run 05 was stale
   * - slack
     - setup -0.720 ns in mode ``func`` at the slow corner, 318 of 18,233 endpoints, TNS -60.3 ns;
       everything else passes, hold by 0.002 ns at the fast corner, ``shift`` setup by 2.92 ns
   * - clocks
     - pass; clock pin slew 147.6 ps against 150 ps, port register skew at most 0.18 ns
   * - electrical
     - slew 25 pins and capacitance 13 pins over at the slow corner, fewer at typical and fast;
       fanout and port buffers pass
   * - parasitics
     - 32 nets partly unannotated at every corner
   * - power, IR drop
     - not run, the SPEF did not fit the layout
   * - gatesim
     - 22 of 24; ``test=tags_ahb`` failed on both netlists
   * - goals
     - pass; 1.0 pairs a cycle, latency 16 cycles

``--record`` wrote the figures of this run to ``runs/signoff.csv``, where run 09's have
replaced them.

Causes and fixes
----------------

**Setup.** The failing paths lie in the release, grouped by start and end in a timing session on
sign-off's slow SPEF::

     22  -0.720  u_ingress.pair_code_select[*] -> ...g_code[*].u_number_gate.u_cell/GATE
     76  -0.718  u_regs/finger_en[*] -> u_release/g_finger[*].refresh_copy[*]
     85  -0.335  u_ingress.pair_code_select[*] -> ...g_code[*].ahead_q
     71  -0.308  u_ingress.pair_code_select[*] -> ...g_code[*].passed_q

The worst path ends in small cells driving long wires (a ``nor3_1`` into 60 fF with 1.2 ns of
slew). The same path read +0.03 ns on placement estimates, where its nets had 10 to 40% less
capacitance than in sign-off's extraction, so the repair before routing never sized it. The
stages now raise the platform's signal wire capacitance by 1.25 and its layer capacitance by 1.12
(the maximum-RC factor of sign-off's extraction). The per-finger lookup of commit 4b50734 takes
the flag inputs off the shared path.

**The flow's own routed timing was blind.** ``extract_parasitics`` alone did not annotate the
timer: the ECO read +0.51 ns of setup and 92 hold misses at the SRAM write data, where sign-off
found -0.720 ns and none. The ECO, the final stage and the target check now write each corner's
SPEF from the kit's rules, with the capacitance scaled by 1.12 and 0.88 as sign-off does, and
read it back. On this database the ECO then reads -0.720 ns, TNS -59.4 ns and no hold miss.

**ECO routing.** The ECO's detailed routing stopped on 29 nets with stored wires that the router
could not read back::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1709.295, 702.84) end=(1709.76, 702.24), layer Metal2 on net net783

Each was a net with an extended end point (tie nets to SRAM pins, ports, scan nets). The ECO now
routes every such net again (2,064 nets); the router then started, but its first pass ended with
619,093 violations and was stopped. With correct timing the ECO finds no hold miss on this
database and keeps it, so the fault only matters when a real miss appears. It is open.

**Names.** The scan port buffers (``scan_out[7]_buffer``) and their nets had brackets inside
their names, which the SPEF writer escaped and the reader then did not find::

   [WARNING STA-1650] ... net scan_out\[7\]_buffer not found.

That left 32 nets partly unannotated and stopped the power and IR drop analysis. The buffers and
nets are now named ``scan_out_7_buffer`` and ``scan_out_7_core``.

**Gate-level simulation.** ``test=tags_ahb`` expected a two-cycle ERROR response to byte and
halfword transfers and saw none on either netlist, with every seed. The netlist's size decode is
correct (the equivalence checks pass), but the gate-level build computed the gate that reads only
``ahb_size`` at time zero and never again, so every transfer looked like a word. The bench now
passes the AHB request to the design at the falling edge of ``hclk``; a gate-level bench rebuilt
with that change passes ``tags_ahb`` with every seed on both netlists, and the RTL bench still
passes.

**Electrical.** Slew and capacitance misses remain at the SRAM pins (0.925 ns at write data
against 0.595 ns, 88.5 fF at read data against 64 fF) and on one register with 324 fF against
300 fF. The repair at global route now keeps margins of 20% on both.

**Rebuffer chains.** The routed database held 81 rebuffer cells fed by another rebuffer through a
single-load net. Run 09 made the cost plain (30 in series on one path), and the repair after the
tree now removes such chains and repairs again.

Other targets
-------------

On sign-off's extraction, the target check measured SRAM clock leads of 0.28 to 0.68 ns over the
register mean at the slow corner, so one SRAM (finger 2) misses the 0.3 ns floor. Before the
check's own timing was fixed it had passed all six on unannotated wires.

Not checked
-----------

Power, IR drop and the netlist's parasitics were not measured. The stricter antenna deck of the
kit's notes was not run. The ECO's routing fault is open.
