Run 30: metal-only ECO of the field mark on both outlines
=========================================================

The bench run ``test=field_mix`` shows a fault of the frozen RTL (review row E-1). A pilot field
opened in closed loop and continued in ``DIV_MODE`` 0 keeps the weight unit's ``field_good``
set, because pilot pairs of other modes never reach the unit. The next field, begun in
``DIV_MODE`` 0 and ended in closed loop, then verifies from the sum of both fields. On the RTL
the run printed::

    ERROR cycle 912: field begun in DIV_MODE 0 after a cut field: verified index 1, expected 2
    BENCH FAIL field_mix: 6 errors, first: code 15 row 20: ...

The fix, ``eco/field_good.patch``, clears the mark in every cycle without closed loop or a
loaded slot number, in place of only at a pilot pair. In gates the register's next state is
ANDed with ``active`` (``slot_loaded`` and ``DIV_MODE`` = 2), which the frozen netlist already
has as ``u_weight/_1657_``, the inverted ``nand3b`` beside the register.

ECO stage
---------

``flow/eco_field_good.tcl`` runs on the routed database of each outline (``6_final`` and
``7_final_outline`` of release 1.2, rebuilt by ``make`` from committed files) and finds its
objects by query: the register ``u_weight/field_good``, its next-state net, and the net driven
by the inverter behind the ``nand3b`` of ``slot_loaded``, ``div_mode[1]`` and, at its inverted
input, ``div_mode[0]``. It takes the NAND2 and INV of the nearest spare group whose outputs are
free, rewires them, and routes the five touched nets again with the router's incremental mode.
Every cell keeps its place, so the change is in the wires alone::

    [INFO FLW-0033] next state u_weight/_0079_, active u_weight/_1657_
    [INFO FLW-0035] spare_112_nand and spare_112_inv, 63.7 um from the register
    [INFO FLW-0036] 5 nets routed again
    [INFO DRT-0199]   Number of violations = 520.     (first pass over the routed region)
    [INFO DRT-0199]   Number of violations = 0.       (fourth pass)

Both outlines gave the same lines. The stage's own extraction read +0.16 ns setup and +0.06 ns
hold, as before the ECO, and +3.22 ns on the path into the register's new input. Run twice at 12
threads, the base outline's stage wrote the same DEF and netlist.

Sign-off
--------

The ECO has its own configurations, ``signoff/rake.eco.toml`` and ``signoff/rake.eco_final.toml``,
included through ``signoff/rake.toml`` with ``-D variant=eco`` or ``eco_final`` and
``-D design=build/eco/design.json``. That design file names the patched copy of the RTL in
``build/eco/rtl`` and runs ``field_mix`` after ``closed_loop``. The limits are the locked ones.
``[frozen]`` holds ports, clock tree, placement, the layers below the wires (a metal-only
change), pins, pin order and outline to the release's database, and the goals allow no added,
removed, moved or resized cell. The reference netlist is the patched RTL's synthesis
(``build/eco/1_synth.v``). ``make signoff-eco`` builds all of it, checks that ``field_mix``
still fails on the frozen RTL, and runs both sign-offs.

::

    SIGNOFF PASS rake-eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS rake-eco-final: 31 passed; not applicable: levels, faults, record

Both ran with ``--record``, which wrote their figures to ``runs/signoff.csv``. The ``equiv``
check proved the ECO's netlist equal to the patched RTL's synthesis register by register, and
``rtl`` to the patched RTL. ``frozen`` found no change to ports, clock tree, placement, the
layers below the wires, pins, pin order or outline, and 163 nets with other wires (the router
moved neighbours of the five nets), and the goals found no cell added, removed, moved or
resized. ``bench`` passed all twelve runs, ``closed_loop,field_mix`` among them. DRC ran 862
rules, the main deck and the extra one, with 0 violations, and LVS was clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO, base (final outline the same)
     - Release 1.2 (run 29), base
   * - setup slack, ``func``, slow corner
     - +0.1637 ns (``clk``); ``hclk`` +0.2049 ns
     - +0.1641 ns; ``hclk`` +0.2050 ns
   * - hold slack, ``func``, fast corner
     - +0.0573 ns
     - +0.0573 ns
   * - ``shift``: setup at the slow corner, hold at the fast corner
     - +2.80 ns, +0.057 ns
     - +2.80 ns, +0.057 ns
   * - power at typical on ``test=workload``
     - 81.96 mW
     - 81.96 mW
   * - IR drop, fed at the pins, ``VDD``
     - 0.166%
     - 0.166%
   * - mutants of the default draw, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (after the release, on the frozen RTL)
   * - coverage, lines and branches
     - 100%, 98.2%
     - 100%, 98.2% (after the release, on the frozen RTL)

Open
----

* The release run's RTL is the frozen RTL, so ``make signoff`` builds release 1.2 with the
  fault, and ``field_mix`` stays out of ``design.json`` (its row in ``signoff/pending``). The
  ECO's databases are built by ``make eco`` from release 1.2's.
* The ECO's sign-off runs were not release runs. They ran the kit's extra DRC rules as well.
