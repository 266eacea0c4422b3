Run 34: a fourth ECO round on the final outline with a wider setup guard (trial, not taken)
===========================================================================================

The final outline's ECO rounds act only on setup paths under +0.10 ns and size cells up to a
margin of 0.15 ns (``flow/eco.tcl``). Its third round in run 33 ended at +0.10 ns in its own
extraction, at the guard, so no further round acted, where the base's rounds reached +0.16 ns.
This trial asked whether one more round with the guard at the base's margin recovers the
shortfall.

What was run
------------

A copy of ``flow/eco.tcl`` with ``eco_setup_guard`` 0.17 and ``eco_setup_margin`` 0.22, and no
other change, run once at ec76c18 on a copy of run 33's ``build/final/5_6_eco.odb`` in a scratch
folder (``ECO_INPUT=5_6_eco ECO_OUTPUT=5_7_eco``, 8 threads, 21 minutes). Nothing of it is in
the flow or the views. The figures are the round's own, at the slow corner in mode ``func``; no
sign-off run was made on its output.

What it gave
------------

::

    worst slack max 0.10                      (the round's extraction of 5_6_eco)
    [INFO RSZ-0094] Found 37 endpoints with setup violations.
    [INFO RSZ-0051] Resized 13 instances: 13 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 17 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0080] 32 nets routed again
    [INFO DRT-0199]   Number of violations = 788.      (first pass of the detailed router)
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max -0.02                     (the round's extraction after routing)

``repair_timing`` raised the worst setup slack on the routed parasitics from +0.102 to
+0.146 ns. After legalisation and the routing of 32 nets, the same path,
``u_ingress.pair_code_select[10]`` to ``u_release/wr_valid``, read -0.016 ns: its arrival rose
from 9.042 ns (sign-off, run 33) to 9.160 ns with the same 32 cells in the same sizes. Its
largest increases are at ``u_release/_22899_`` (0.420 to 0.454 ns) and ``u_release/_22998_``
(0.447 to 0.525 ns). The router's first pass met 788 violations around 32 changed nets, so it
ripped up and rerouted wires of neighbouring nets too, and the wires of this path changed
although none of its cells did.

Finding
-------

On the final's denser routing (41.5% of the global routing resources used against the base's
32.5%, run 32), an ECO round that routes nets again inside ``u_release`` can cost its worst path
more than the sizing gains. A wider guard alone is therefore not the fix, and it was not taken.
Fixes at the cause would keep the critical path's wires out of the ECO's reach (the ECO's
reroute restricted to the changed nets, as ``signoff help closing`` describes under ECOs) or give
``u_release`` more routing room in the final's placement. Neither was tried here.
