Run 10: clock tree, repair and spare cells on run 09's netlist
===============================================================

Run 10 tried the closure changes to the stages before routing on the netlist and floorplan of
run 09 (the split lookup, before the fix of review row R2-5). It ran from global placement at 4
threads with the stages of commit 0227187 and was stopped in detailed routing, to give its
cores to run 11 on the final RTL. Its figures are the stages' own, on placement and
global-route estimates.

Spare cells
-----------

Global placement now ends with 106 spare groups of a scan flop, NAND2, NOR2, inverter, MUX2 and
buffer, with their ties (848 cells for 63,683 placed cells, in 83 tiles of 150 um). The first
try tied the flop's clock low and used a plain flop: the check after detailed placement stopped
on 106 unclocked registers, and the floorplan check on 106 flops without scan. The spare flop
is now a scan flop on ``clk``, taken into the chains. A second fault left the dont_touch spares
without supplies, since ``global_connect`` skips dont_touch cells (``ODB-0383``): the supplies
are now joined first. With both fixes, the floorplan check, the chain check and the shift
simulation passed on the stitched database, and ``signoff run --early`` passed its three
checks.

Clock tree
----------

Run 09's clock slew miss (274.5 ps) came from two registers on a level-7 net whose buffer stood
350 um away. At run 09's tree, 88 sinks stood over 150 um from their buffer and 8 over 400 um.
The tree stage now moves each sink over 200 um to the nearest net of the same root whose driver
arrives within 50 ps, centres a leaf buffer among its sinks, or splits a net whose sinks span
over 400 um between its buffer and a copy on the same input net, and stops if a sink is still
too far::

    [INFO FLW-0074] 32 clock sinks moved to a nearer net, 6 leaf buffers centred, 6 nets split

Run 09's SRAM clock leads spread from 0.29 to 0.82 ns after routing, where the tree stage had
estimated 0.42 to 0.62 ns. The largest errors were on branches fed over bare wires of 550 to
860 um, whose placement estimate was up to 0.28 ns off the routed delay. Branches further than
250 um from their source now run through repeaters, and each branch is built again with its
miss added to its target until it lands within 40 ps. At the tree the six SRAMs arrived
2.096 to 2.134 ns against a target of 2.119 ns.

Repair
------

With a setup margin of 0.3 ns in place of 0.05 ns, the repair after the tree ended at -0.01 ns
(TNS -0.01 ns, hold +0.10 ns), against -0.09 ns (TNS -0.17 ns) in run 09. On run 09's tree the
same change added about 830 buffers, and the stage took 11 minutes at 4 threads. The repair on the global routes, with 40% slew and capacitance margins before and after
its timing repair, ended at -0.80 ns on the global-route estimate (TNS -10.0 ns, hold +0.01 ns),
which reads about 0.7 ns worse than routed timing here. Its electrical repair found 128 slew and
57 capacitance misses before the timing repair and 34 and 3 after it.

Not measured
------------

The run was stopped in detailed routing, so none of these changes was measured after routing or
by sign-off in this run. Run 11 measures them on the final RTL.
