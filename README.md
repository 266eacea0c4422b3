# Winterset-RAKE

Winterset-RAKE is the transmit-diversity rake combiner of a WCDMA/HSDPA handset modem. It takes
despread symbol pairs from up to `NUM_FINGERS` rake fingers, aligns them in one two-port SRAM per
finger, and delivers one combined soft-symbol stream for 15 HS-PDSCH codes and the DPCH, with no
diversity, STTD or closed-loop mode 1. A CPICH channel estimator, a feedback-bit decision with
antenna verification, an AHB-Lite register file and a slot sequencer complete it. The block is
SystemVerilog, built flat as the level `rake` on IHP SG13G2 at 138.24 MHz, with ORFS synthesis
followed by the project's own OpenROAD stages to GDS.

![Routed design, run 09](runs/09_routed.png)

The design is not signed off. Run 07 took the frozen RTL with `make gds` from an empty build
folder to a GDS on the base outline, and the first full `signoff run` was made on it, every
check in both modes at the three corners ([runs/07_full_signoff.rst](runs/07_full_signoff.rst)).
Run 09 repeated it with the release's lookup split by finger and the flow fixes that run 07
called for ([runs/09_flow_fixes.rst](runs/09_flow_fixes.rst)), and its sign-off run is the one
the table quotes. What still fails stands in [signoff/pending](signoff/pending) with its figure
and cause.

| Target (the specification's) | Measured | Run |
|---|---|---|
| `clk` 138.24 MHz (7.233 ns) at the slow corner with OCV, setup | -0.109 ns, 2 endpoints in the release's flag inputs, TNS -0.167 ns (run 07: -0.720 ns, 318 endpoints) | run 09 |
| hold at the slow and fast corners (func) | met, by 0.003 ns at the fast corner | run 09 |
| `shift` mode 25 MHz | met; setup +2.55 ns, hold +0.020 ns | run 09 |
| port budgets and skew at port registers | met; port register skew at most 0.15 ns against 0.5 ns | run 09 |
| clock pin slew | 274.5 ps on 3 pins against 150 ps (run 07: 147.6 ps) | run 09 |
| about 31,000 placed cells | 60,349 at `NUM_FINGERS` = 6, the lowest value accepted (run 04), 69,002 with the tree and repair; pending after three attempts | runs 04, 09 |
| accepted pairs per cycle, sustained, at least 1.0 | 1.0, all six fingers at one pair a cycle | bench `test=workload`, run 09 |
| latency to `comb_valid`, at most 16 cycles | 16 | bench `test=workload`, run 09 |
| skew window of 512 chips | 510, 511 and 512 chips without drops (hold of review row R2-6) | bench `test=skew510` |
| 55% starting utilisation of the final core | 54.8% of the frozen netlist's area | doc/floorplan.rst, run 09 |
| base die 1.6:1, strip of about an eighth of its height | 2,292.00 x 1,432.62 um, strip 177.66 um (12.4%) | run 09 |
| SRAM clocks about 0.5 ns ahead of the registers | 0.29 to 0.82 ns at the slow corner; three of six SRAMs outside the 0.3 to 0.7 ns window of the target check | run 09 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed on Metal2 to Metal5, 0 router violations, 0 opens and shorts | run 09 |
| static IR drop 2% per rail | 0.115% on VDD and 0.113% on VSS, static, with each rail ideal at its 30 TopMetal1 pin shapes (no pad or bump plan yet); 77.8 mW at typical on `test=workload` | run 09 |
| DRC and LVS with no waiver | clean, 862 KLayout rules; LVS compared 163,680 instances | run 09 |
| both outlines pass sign-off, no pin moved | not started | |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a record of what it decided.

## RTL freeze and outline

The RTL is frozen at commit 95dead4, with the hold of review row R2-6. The base outline is derived
from that netlist's scan-inserted cell area, 956,165 um2, in [doc/floorplan.rst](doc/floorplan.rst):
the base die is 2,292.00 x 1,432.62 um (3,283,565 um2), and the final outline, without the
177.66 um strip, is 2,292.00 x 1,254.96 um (2,876,368 um2). Two later RTL changes keep the
frozen behaviour cycle for cycle. The declarations of the hold state moved ahead of their first
use, which the four-state check needed to compile (commit 8c6b707). The release's pair lookup
was split by finger, because sign-off of run 05 missed setup on it by 0.584 ns at 230
endpoints: each finger now sets its release flags from its own pair number (commit 4b50734).
`make release-equiv` proves that release equal to the one of commit 8c6b707, of which
tests/release/reference holds a copy. The split adds
6,670 um2 to the scan-inserted area (962,835 um2, 55.0% of the final core with the SRAMs), and
the outline is kept. Any other change to the RTL needs a reason from a report, a review finding
or a failing test.

Review row R2-5 changes the release after a disable and at a lead of 480 pairs: complete rows
that no enabled finger wrote are skipped and counted in `SKIP_COUNT`, and a pair 480 ahead of its
read pointer retires the lagging fingers from its code, so no lag wraps the pair numbers.
`make release-equiv` proves the release equal to the frozen one in every run without a disable
and without a pair 480 ahead, with the new state held at reset, and proves that it stays there in
such runs. The change adds 3,594 synthesised cells (58,675 against 55,081 from the same flow on
the RTL before it) and 54,645 um2 of synthesised cell area (3.8%), mostly the row marks that the
skip looks up, the retirement flags and the skip counters with their status transfer. It has not
been placed, so its effect on the outline and the placed count is not measured. The code
arbiter then picks the spaced rows (reads and DPCH skips) and the other skips side by side, and a
retirement is folded into the finger enable of the release check, so that the new terms stay off
the grant, refresh and lookup paths. In the synthesised netlist at the slow corner with an ideal
clock, the worst release endpoint has 2.952 ns of slack, against 2.064 ns with the first form of
the change and 2.912 ns on the RTL before R2-5. This costs 1,260 cells (59,935 in all) and
15,144 um2 of synthesised cell area. A Yosys equivalence check with every register free proved
the release equal to the first form (11,993 of 11,993 cells).

## What is closed and what is open

Closed: the full-size RTL of every unit at `NUM_FINGERS` = 6 and its freeze, with the hold that
keeps every skew up to 512 chips (review row R2-6); the testbench with its reference model (12
runs, all passing; coverage and the mutation check passing, 26 of 30 and 18 of 20); the unit
bench of the release and the proof that the release with its split lookup equals the frozen
one; the Murphi model of the release protocol; constraints for both modes; the scan chains,
checked and shifted in simulation in CI; the outline derived from the frozen netlist.

Open: setup (-0.109 ns at two endpoints in run 09), for which no setup ECO is made; the clock
pin slew of two registers that the tree builder hung on a distant net; slew and capacitance on
an SRAM read address and on long register outputs; the SRAM clock leads, three outside their
window after routing; IR drop with the supplies at a pad or bump plan rather than at every pin
shape; the placement and timing of the release with the fix of review row R2-5; the placed cell
count; the second outline.

## Tools

The project needs the installed `signoff` command (its sign-off; only `SIGNOFF PASS` counts),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Icarus Verilog 13, SymbiYosys for the proof of the ingress finger
select and, for the model, the Debian package rumur.
`.ci/run` installs what the machine lacks.

## Use

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, SRAMs, pins, scan flops, power grid, ties, placement into `build/flow/` |
| `make scan-chains` | eight scan chains stitched by placement |
| `make cts`, `make route`, `make gds` | clock trees and repair, global and detailed routing, ECO, final database and GDS |
| `make outline` | the final outline, cut from the final database, and its GDS |
| `make signoff` | everything from a clean checkout to GDS in both outlines, the project's own checks on them, and the full sign-off runs (hours) |
| `make reports` | slack, cell counts and the layout picture of the placed design |
| `make check-floorplan` | holds the placed design to the floorplan rules |
| `make check-chains`, `make scan-shift` | traces the chains in the database; shifts a pattern through every chain of the gate netlist (Icarus) |
| `make check-targets` | outline, SRAM clock lead and port register arrival on the final database |
| `make check-outline` | final outline against the base: die and core, utilisation, pins, the base's empty strip |
| `signoff run signoff/rake.toml -D variant=final` | sign-off of the final outline |
| `make check-router-wires` | the ECO's stored wires are in the form that the detailed router reads back |
| `make views`, `make check-views` | hand-off views of both outlines (GDS, abstract LEF, netlists, SPEF, SDC, Liberty models), and the models' port timing against the routed block |
| `make supply-tm2`, `signoff run signoff/rake.toml -D supply=tm2 --only power,ir` | IR drop with the supplies fed where a chip TopMetal2 grid crosses the straps |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make release-bench` | unit bench of the release for the model's counterexamples and the hold (Verilator) |
| `make release-equiv` | proves the release equal to the frozen one while no finger is disabled and no pair is 480 ahead, and the ingress finger select one-hot or zero (Yosys, SymbiYosys) |
| `make release-equiv-fails` | the proofs on a release with one flag term changed and on one whose skip state a join arms, which must fail |
| `make check-lookup` | each finger's release flags depend on its own pair numbers only, in the synthesised netlist |
| `make model` | the Murphi model of the release protocol (outside CI) |
| `signoff run signoff/rake.toml --only design,bench` | the testbench |
| `bash .ci/run` | what CI runs |

Each check that the project writes was seen to fail on a bad input: the floorplan check on a pin
moved to the north edge, the chain check and the shift simulation on a broken chain, the target
check on a die cut short and on an SRAM clock pin moved onto a register leaf net, the outline
check on a moved pin, a cell and a wire in the strip and a core cut too low, the views check on
a model with a changed setup and one with a late clock to output, the router-wire check on wires
re-encoded by extraction, the release
bench on the RTL without its fixes, the equivalence proof on a release with one flag term
changed and on one whose skip state a join arms, and the lookup check on the frozen netlist. CI
runs all but the target and outline checks, which need the routed database.

Documents are in `doc/`: the specification, the interface (ports, registers and arithmetic),
the floorplan derivation, integration notes, the model's findings and the review table.
