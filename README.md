# Winterset-RAKE

Winterset-RAKE is the transmit-diversity rake combiner of a WCDMA/HSDPA handset modem. It takes
despread symbol pairs from up to `NUM_FINGERS` rake fingers, aligns them in one two-port SRAM per
finger, and delivers one combined soft-symbol stream for 15 HS-PDSCH codes and the DPCH, with no
diversity, STTD or closed-loop mode 1. A CPICH channel estimator, a feedback-bit decision with
antenna verification, an AHB-Lite register file and a slot sequencer complete it. The block is
SystemVerilog, built flat as the level `rake` on IHP SG13G2 at 138.24 MHz, with ORFS synthesis
followed by the project's own OpenROAD stages to GDS.

![Routed design, run 12](runs/12_routed.png)

The design is not signed off yet. Run 12 took the RTL with the fix of review row R2-5 from an
empty build folder to a GDS on the base outline, and the full `signoff run signoff/rake.toml
--record` was made on it, every check in both modes at the three corners
([runs/12_closing.rst](runs/12_closing.rst)). Its verdict is SIGNOFF FAIL with 24 checks passed.
Setup, hold, clock slew, slew, DRC, LVS, power and IR drop pass. Two sign-off items fail: one
SRAM output 0.29 fF over its capacitance limit and one spare tie net only partly annotated. The
checks of slack and clocks failed only because the run's checkout still held run 09's pending
rows for them, under which nothing failed any more; those rows are removed. The project's own
target check fails on two SRAM clock leads. The final outline was cut from that database, and its
sign-off run had not ended when this was written. What still fails stands in
[signoff/pending](signoff/pending) with its figure and cause.

| Target (the specification's) | Measured | Run |
|---|---|---|
| `clk` 138.24 MHz (7.233 ns) at the slow corner with OCV, setup | met, +0.054 ns (run 09: -0.109 ns at 2 endpoints) | run 12 |
| hold at the slow and fast corners (func) | met, +0.0007 ns at the fast corner (an SRAM write data input) and +0.044 ns at the slow corner | run 12 |
| `shift` mode 25 MHz | met; setup +2.95 ns, hold +0.041 ns | run 12 |
| port budgets and skew at port registers | met; port register skew at most 0.16 ns (`clk`) and 0.21 ns (`hclk`) against 0.5 ns | run 12 |
| clock pin slew | 62.7 ps, 0 of 9,650 clock pins over 150 ps (run 09: 274.5 ps on 3 pins) | run 12 |
| slew and capacitance limits | slew met; one SRAM output at 64.29 fF against 64 fF, pending | run 12 |
| about 31,000 placed cells | 76,011 placed cells with the tree and repair, of which 928 are spares and their ties; 60,349 before the tree at `NUM_FINGERS` = 6 (run 04); pending after three attempts | runs 04, 12 |
| accepted pairs per cycle, sustained, at least 1.0 | 1.0, all six fingers at one pair a cycle | bench `test=workload`, run 12 |
| latency to `comb_valid`, at most 16 cycles | 16 | bench `test=workload`, run 12 |
| skew window of 512 chips | 510, 511 and 512 chips without drops (hold of review row R2-6) | bench `test=skew510` |
| a finger that stops delivering (review row R2-5) | no zero rows, no wrap at a lag of 2,400 pairs; `desp_ready` low at most 8,361 cycles against the specification's 8,600 | bench `test=finger_silent`, `test=disable_lag511` |
| 55% starting utilisation of the final core | 54.8% at the RTL freeze; 57.8% with the delivered RTL, pending | doc/floorplan.rst, run 12 |
| base die 1.6:1, strip of about an eighth of its height | 2,292.00 x 1,432.62 um, strip 177.66 um (12.4%) | run 12 |
| SRAM clocks about 0.5 ns ahead of the registers | 0.386 to 0.636 ns on four SRAMs, 0.202 and 0.235 ns on two, pending | run 12 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed on Metal2 to Metal5, 0 router violations, 0 opens and shorts | run 12 |
| static IR drop 2% per rail | 0.114% (VDD) and 0.115% (VSS) with the rails fed at their 30 TopMetal1 pin shapes; 0.122% (VDD) and 0.127% (VSS) fed where a chip TopMetal2 grid of one VDD and one VSS strap every 200 um crosses the straps (420 points); 82.5 mW at typical on `test=workload` | run 12 |
| DRC and LVS with no waiver | KLayout 0 (862 rules); LVS clean | run 12 |
| both outlines pass sign-off, no pin moved | base: two items pending; final: the cut made (47 rows, 60 straps), its sign-off run not ended when this was written, with the same two items failing and frozen, LVS, routing, power, IR drop and gate-level simulation passing so far | run 12 |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a record of what it decided. The
worst setup and hold path of each clock and mode are in
[runs/12_worst_paths.txt](runs/12_worst_paths.txt).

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
skip looks up, the retirement flags and the skip counters with their status transfer. Its first
form missed setup by 0.44 ns after the tree (run 11), so the code
arbiter then picks the spaced rows (reads and DPCH skips) and the other skips side by side, and a
retirement is folded into the finger enable of the release check, so that the new terms stay off
the grant, refresh and lookup paths. In the synthesised netlist at the slow corner with an ideal
clock, the worst release endpoint has 2.952 ns of slack, against 2.064 ns with the first form of
the change and 2.912 ns on the RTL before R2-5. This costs 1,260 cells (59,935 in all) and
15,144 um2 of synthesised cell area. A Yosys equivalence check with every register free proved
the release equal to the first form (11,993 of 11,993 cells). Run 12 placed and routed it, and
the scan-inserted cell area is now 1,041,277 um2, 57.8% of the final core with the SRAMs, on the
outline that the freeze fixed.

## What is closed and what is open

Closed: the full-size RTL of every unit at `NUM_FINGERS` = 6 and its freeze, with the hold of
review row R2-6 and the fix of review row R2-5 (skip and retirement, with its bench cases, the
proof that normal operation is unchanged and the Murphi model); the testbench with its reference
model (16 runs, all passing; coverage and the mutation check passing); constraints for both
modes; the scan chains with spare flops, checked and shifted in simulation in CI; setup, hold,
clock slew and slew after routing, through the ECO on the routed database, whose routing now
converges; the final outline's stage, checks and sign-off configuration; the hand-off view
generators and the check of the timing models against the routed block.

Open: one SRAM output 0.29 fF over its capacitance limit and one spare tie net only partly
annotated (sign-off); the clock leads of two SRAMs whose repeater chains cross the west SRAM
column (target check); the starting utilisation and the placed cell count; views of the closing
run, which are not committed yet; `make signoff` from an empty build folder, which stops at the
target check while the SRAM leads miss.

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
