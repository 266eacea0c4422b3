# Winterset-RAKE

Winterset-RAKE is the transmit-diversity rake combiner of a WCDMA/HSDPA handset modem. It takes
despread symbol pairs from up to `NUM_FINGERS` rake fingers, aligns them in one two-port SRAM per
finger, and delivers one combined soft-symbol stream for 15 HS-PDSCH codes and the DPCH, with no
diversity, STTD or closed-loop mode 1. A CPICH channel estimator, a feedback-bit decision with
antenna verification, an AHB-Lite register file and a slot sequencer complete it. The block is
SystemVerilog, built flat as the level `rake` on IHP SG13G2 at 138.24 MHz, with ORFS synthesis
followed by the project's own OpenROAD stages to GDS.

![Final outline of run 37; run 38 drew the same picture, pixel for pixel](runs/37_routed.png)

## Layout

Both outlines are laid out from the RTL of this commit. Run 38
([runs/38_release.rst](runs/38_release.rst)), `make signoff SIGNOFF_ARGS=--release` in a fresh
clone with an empty build folder and the Makefile's thread counts (`NUM_CORES=12` for the base,
then `FINAL_CORES=8` for the final outline's flow beside `BASE_CHECK_CORES=6` for the base's
checks and sign-off run, `PIN_BUFFERS=1`), built the base, then the final outline implemented
again from the routed base with its six ECO rounds (`5_4_eco` to `5_9_eco` in `flow/final.mk`),
ran the project's own checks and the pin comparison on both, and printed `SIGNOFF PASS` for
`rake` and for `rake-final` in 5 hours 3 minutes. The final outline's placement, clock tree and
routing are its own, in the final core, with every west, south and east pin at the base's
coordinates. Run 38's figures equal those of run 36 (base, [runs/36_div_mode.rst](runs/36_div_mode.rst))
and run 37 (final outline, whose last three ECO rounds were first run there,
[runs/37_final_eco.rst](runs/37_final_eco.rst)), figure by figure and path by path. The table
gives the figures of run 38 against the specification's targets.

| Target (the specification's) | Base outline (`rake`, run 38) | Final outline (`rake-final`, run 38) |
|---|---|---|
| `clk` 138.24 MHz (7.233 ns) at the slow corner with OCV, setup | met, +0.104 ns (`u_ingress.pair_code_select[9]` to a pair number clock gate in `u_release`); `hclk` +0.209 ns (`ahb_rdata[8]`) | met, +0.157 ns (`u_ingress.pair_code_select[15]` to `u_release/g_finger[0].g_code[6].ahead_q`); `hclk` +0.139 ns (`ahb_rdata[10]`) |
| hold at the slow and fast corners (func) | met, +0.073 ns and +0.052 ns (`u_deskew.write_data[59]` into an SRAM) | met, +0.087 ns and +0.052 ns (`u_regs/status_snapshot[156]` into a skip counter) |
| `shift` mode 25 MHz | met; setup +2.68 ns (the `rst_n` bound), hold +0.056 ns | met; setup +3.07 ns, hold +0.052 ns |
| port budgets and skew at port registers | met; port register skew at most 0.15 ns (`clk`) and 0.21 ns (`hclk`) against 0.5 ns | met; at most 0.16 ns (`clk`) and 0.18 ns (`hclk`) |
| clock pin slew | 100.0 ps, 0 of 9,671 clock pins over 150 ps | 51.8 ps, 0 of 9,671 over |
| slew and capacitance limits | met; worst 41.6 fF at an SRAM output against 64 fF | met; worst 49.6 fF at an SRAM output |
| placed cells: about 31,000 estimated, corrected to about 75,000 (doc/specification.rst, Sizing) | 75,100 with the tree and repair, at `NUM_FINGERS` = 6 | 74,885, the same registers and gates with its own tree and repair |
| accepted pairs per cycle, sustained, at least 1.0 | 1.0, all six fingers at one pair a cycle (`test=workload`) | same netlist function, same bench figures |
| latency to `comb_valid`, at most 16 cycles | 16 (`test=workload`) | 16 |
| skew window of 512 chips | 510, 511 and 512 chips without drops (`test=skew510`, hold of review row R2-6) | same |
| a finger that stops delivering (review row R2-5) | no zero rows, no wrap at a lag of 2,400 pairs (`test=finger_silent`, `test=disable_lag511`) | same |
| faults at the ports of review rows E-1 to E-6 | repaired in the RTL; `test=field_mix`, `retire_codes`, `dpch_restart`, `reset_hold`, `shift_change` and `div_switch` pass, and each fails on the RTL before its repair | same |
| 55% starting utilisation of the final core | | 57.49%, pending (see Open) |
| base die 1.6:1, strip of about an eighth of its height | 2,292.00 x 1,432.62 um (3,283,565 um2), strip 177.66 um (12.4%) | 2,292.00 x 1,254.96 um (2,876,368 um2), 68.03% of the core placed |
| SRAM clocks about 0.5 ns ahead of the registers | 0.340 to 0.552 ns after routing (window 0.3 to 0.7 ns, `make check-targets`) | 0.373 to 0.631 ns (`make check-targets-final`) |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed on Metal2 to Metal5, 0 router violations, 0 opens and shorts | same, its own wires in the final core |
| static IR drop 2% per rail | 0.120% (VDD) and 0.111% (VSS) fed at the TopMetal1 pin shapes, 82.28 mW at typical on `test=workload` | 0.125% and 0.124%, 83.39 mW |
| DRC and LVS with no waiver | KLayout 0 (862 rules: the kit's main deck and its extra rules); LVS clean | same |
| both outlines pass sign-off, no pin moved | `SIGNOFF PASS` | `SIGNOFF PASS`; every pin at the base's coordinates (`make check-outline`: 208 signal and 2 supply pins, 0 with other shapes) |

The worst setup and hold path of every group, mode and corner is in
[runs/36_worst_paths.txt](runs/36_worst_paths.txt) for the base and
[runs/37_worst_paths.txt](runs/37_worst_paths.txt) for the final outline; run 38's sign-off gave
the same paths and slacks. The hand-off views of both outlines are in [views/](views/README.md),
the base's written by run 36 and the final's by run 37; run 38's sign-off found every committed
view equal to the one it rebuilt (`rebuilt`, 11 of 11 on each outline), the notes for the top level in
[doc/integration.rst](doc/integration.rst), and the history of the netlist after the RTL freeze
in [doc/floorplan.rst](doc/floorplan.rst), section Delivered netlist. The runs are listed in
[runs/runs.rst](runs/runs.rst), each with a record of what it decided.

## Releases

**Release 1.4 is commit b2f3d18**, rebuilt with `git checkout b2f3d18 && make signoff
SIGNOFF_ARGS=--release` in a clone with an empty build folder (run 38,
[runs/38_release.rst](runs/38_release.rst), 5 hours 3 minutes, inside one session as review row
OC-5 asks). It carries the RTL with the faults of review rows E-1 to E-6 repaired, with `clk`
setup +0.104 ns on the base and +0.157 ns on the final outline, `hclk` +0.209 and +0.139 ns,
and hold +0.052 ns on both. Every release below carries the five faults of review rows E-2 to
E-6.

**Release 1.3 is commit ec76c18**, rebuilt with `git checkout ec76c18 && make signoff` in a
clone with an empty build folder (run 33, [runs/33_release.rst](runs/33_release.rst), 4 hours 20
minutes). Both its outlines carry the frozen RTL with the field mark of review row E-1 mended by
the metal-only ECO of [eco/field_good.patch](eco/field_good.patch) on the base's routed database,
with `clk` setup +0.164 ns on the base and +0.102 ns on the final outline. That ECO's files,
`eco/field_good.patch`, `flow/eco_field_good.tcl`, `scripts/eco_design.py`,
`scripts/bench_field_mix.sh` and `signoff/rake.eco.toml`, are no longer part of the build or CI,
since the mend is in the RTL. They run at commit ec76c18 (`make eco`, `make signoff-eco`), and
its `views/eco/` holds the ECO's views.

**Release 1.2 is commit 17b8fda**, rebuilt with `git checkout 17b8fda && make signoff` in a
clone with an empty build folder (run 29, [runs/29_release.rst](runs/29_release.rst), 12
threads, `PIN_BUFFERS=1`). Its final outline is cut from the base's routed database, and both
its outlines carry the frozen RTL with the fault of review row E-1, with `clk` setup +0.164 ns, `hclk` setup +0.205 ns and hold
+0.057 ns on both. **Release 1.1 is commit 288cdf7** (run 24,
[runs/24_release.rst](runs/24_release.rst), built with `NUM_CORES=12 PIN_BUFFERS=1`), with setup
+0.0155 ns on `hclk` and +0.039 ns on `clk` and hold +0.022 ns. **Release 1.0 is commit 72d348a**
(run 14, [runs/14_release.rst](runs/14_release.rst)), with setup +0.046 ns and hold +0.037 ns and
its own views, built with `PIN_BUFFERS=0`, which `make PIN_BUFFERS=0` still selects. Its models
were up to 29 ps off at the `hclk` ports, where those of later releases agree with the routed
block within 1 ps. The worst paths of releases 1.0 to 1.3 are in
[runs/13_worst_paths.txt](runs/13_worst_paths.txt), [runs/23_worst_paths.txt](runs/23_worst_paths.txt),
[runs/28_worst_paths.txt](runs/28_worst_paths.txt) and [runs/32_worst_paths.txt](runs/32_worst_paths.txt).

## Open

Release 1.4 (run 38) signs off both outlines at this RTL from one clean rebuild. The base's
`clk` setup, +0.104 ns, is below run 35's +0.164 ns, with its worst path in the same `u_release`
pair number gates, and the final outline's +0.157 ns needs six ECO rounds, against three before:
the paths from `u_ingress.pair_code_select` cross about 1 mm to `u_release`. A release run now
takes about 5 hours. Hold at the fast corner is +0.052 ns on both outlines.

Starting utilisation has its row in [signoff/pending](signoff/pending): 57.49% of the final
core with the repaired RTL (`make check-outline`, runs 35 and 36), against the specification's 55%. The
outline was fixed at the RTL freeze at 54.8%, and the fix of review row R2-5 added 78,442 um2 of
scan-inserted area. Of the trials that recover area at equal function
([runs/18_area_recovery.rst](runs/18_area_recovery.rst)), only the carry trees by width kept
setup. The 9,534 flops of the function's state alone take 605,447 um2 of the 962,149 um2 bound.

Two of the bench runs for the repaired faults have known limits. `test=retire_codes` reproduces
the lost retirement with fingers that stop one row apart and bursts of far pairs over varied code
orders, where it hits the fault in about a third of its steps. Its first part, two fingers with
`comb_ready` high in 20% of the cycles, did not hit the fault on the RTL before the repair, because whether a retirement is lost turns on the
internal refresh scan, which the ports do not show. `test=reset_hold` checks the `hresetn` side on
the reading that no settings transfer starts while `hresetn` is low, and it cannot tell from the
ports whether a command in flight at the reset is carried out, so that part of the interface's
`hresetn` row is unchecked. `test=div_switch` cannot see a pair's grant cycle, so it accepts the
old or the new `DIV_MODE` for the pairs offered up to 80 cycles after a `CTRL` write completes,
as long as both symbols agree. It uses one finger and one seed, keeps `OUT_SHIFT` at 8, covers
closed-loop mode 1 only with weight 0 and void pilot fields, and has no direct change between
modes 1 and 2.

### Mutants

Sign-off's `mutants` and `coverage` checks on the RTL and bench of this commit give the scores
below, with 100% of the RTL's 1,220 lines and 98.98% of its 490 branches covered in each draw
(`signoff run signoff/rake.toml --only lock,design,bench,coverage,mutants`, with `--seed 2` and
`--seed 3` for the other draws).

| Draw | All modules (bar 85%) | Control logic (bar 70%) | Survivors |
|---|---|---|---|
| default | 29 of 30 | 20 of 20 | 3 |
| `--seed 2` | 29 of 30 | 18 of 20 | 14, 96, 99 |
| `--seed 3` | 28 of 30 | 14 of 20 | 26, 28, 91, 92, 93, 95, 98, 106 |

The default draw's survivor 3 inverts `scan_en` at the clock gate
`g_lane[4].u_lane.u_product_gate`. It shows only with `scan_en` high, and the RTL has no scan
chains, so no bench run can catch it. It is caught in two other ways:

- In shift mode the gate then opens only when the lane runs. `make scan-shift-fails` inverts
  that gate's `SCE` in the placed database and shifts a pattern through every chain of its
  netlist: chains 4 to 6 lose their pattern, and the target passes only if a chain fails.
- In functional mode the gate is then always open, and the proof `make proof-product-gate`
  (SymbiYosys, in CI) shows that this changes no output: with `scan_en` low, the lane's operand
  registers hold over every edge at which the product gate is closed, so each extra load writes
  the value that the product register already holds, and zero operands give its reset value.
  The proof rejects a lane whose operand gate also opens while the lane is idle.

The seed 2 draw's survivors 14, 96 and 99 change the lanes' operand control, and
`make proof-lane-mutants` proves that none of them changes an output of the combiner, from reset
with `scan_en` low and captures at least two cycles apart. The mutated lane loads its product
register from the RTL lane's operands at every edge up to the last product of each pair (mutant
14 at every edge). Two copies of the combiner, fed that lane's products equal up to the last
product and free after it, give equal outputs in every cycle, and `ver_sum` in every cycle of
`ver_acc`. The proofs reject the draw's mutant 93, a lane that ends a pair with diversity after
three products, a window one product short and free products. The combiner step is proved for
the lane positions of mutants 96 and 99 only
([runs/31_mutants_seed2.rst](runs/31_mutants_seed2.rst), section Proof of mutants 14, 96 and 99).
The target takes about 7 minutes and is not part of CI.

The seed 3 draw meets the control bar with no mutant to spare, and its eight survivors have no
check. [runs/29_mutants_seed3.rst](runs/29_mutants_seed3.rst) gives the causes of those that it
shared with an earlier draw. `test=resets` requires the reset value of `STATUS` in the first
eight reads after each of sixteen `hresetn` pulses, which the `hclk` settling count guarantees,
so it fixes a timing that the interface leaves open. The hazard that the count guards against,
a request or acknowledge in flight across the reset pairing with a new one, is argued only,
since zero-delay simulation has no synchroniser delays.

## Tools

The project needs the installed `signoff` command (its sign-off; only `SIGNOFF PASS` counts),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Icarus Verilog 13, SymbiYosys for the proofs of the ingress finger
select, the product gate and the lane mutants and, for the model, the
Debian package rumur.
`.ci/run` installs what the machine lacks.

## Use

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, SRAMs, pins, scan flops, power grid, ties, placement into `build/flow/` |
| `make scan-chains` | eight scan chains stitched by placement |
| `make cts`, `make route`, `make gds` | clock trees and repair, global and detailed routing, the ECO in three rounds on the routed database, final database and GDS |
| `make final-place`, `make final` | the final outline implemented again from the routed base (`build/flow/6_final.odb`) into `build/final/`: netlist without the base's inserted cells, floorplan with the base's pins, SRAMs, grid, placement, clock tree, routing, ECO rounds and GDS |
| `make signoff` | everything from a clean checkout: the base and its sign-off (`rake`), the final outline from the routed base and its sign-off (`rake-final`), with the project's own checks and views on each (hours); `SIGNOFF_ARGS=--record` or `--release` is passed to both sign-off runs, and `VIEWS_UPDATE=1` copies each outline's rebuilt views into `views/` before its sign-off run |
| `make NUM_CORES=N ...` | the thread count of the base's stages, 12 by default; `FINAL_CORES` (8) is that of the final's stages and `BASE_CHECK_CORES` (6) that of the base's checks and sign-off run, which `make signoff` runs beside the final's flow. Results repeat exactly only at the same counts |
| `make PIN_BUFFERS=0 ...` | release 1.0's form of the flow, without the buffer at each clock pin and with the port buffers where global placement leaves them (the default, 1, builds the released form) |
| `make reports` | slack, cell counts and the layout picture of the placed design |
| `make area-units` | scan-inserted cell area by unit and class, checked against the floorplan's total |
| `make check-floorplan` | holds the placed design to the floorplan rules |
| `make check-chains`, `make scan-shift` | traces the chains in the database; shifts a pattern through every chain of the gate netlist (Icarus) |
| `make check-targets` | outline, SRAM clock lead and port register arrival on the final database |
| `make check-outline` | final outline against the routed base: die and core, utilisation, pins, the base's empty strip |
| `signoff run signoff/rake.toml -D variant=final` | sign-off of the final outline |
| `make check-targets-final`, `make scan-shift-final` | SRAM clock lead and port register arrival, chains and a shift through every chain on the final's routed database |
| `make check-router-wires` | the ECO's stored wires are in the form that the detailed router reads back |
| `make views`, `make check-views` | hand-off views of both outlines (GDS, abstract LEF, netlists, SPEF, SDC, Liberty models), and the models' port timing against the routed block |
| `make views-update-base`, `views-update-final` | copies the rebuilt views into `views/`, for a new release |
| `scripts/worst_paths.py build/signoff/rake N` | the worst setup and hold path of each clock and mode from a sign-off run |
| `make supply-tm2`, `signoff run signoff/rake.toml -D supply=tm2 --only power,ir` | IR drop with the supplies fed where a chip TopMetal2 grid crosses the straps |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make release-bench` | unit bench of the release for the model's counterexamples and the hold (Verilator) |
| `make release-equiv` | proves the release equal to the frozen one while no finger is disabled and no pair is 480 ahead, and the ingress finger select one-hot or zero (Yosys, SymbiYosys) |
| `make release-equiv-fails` | the proofs on a release with one flag term changed and on one whose skip state a join arms, which must fail |
| `make check-lookup` | each finger's release flags depend on its own pair numbers only, in the synthesised netlist |
| `make model` | the Murphi model of the release protocol (outside CI) |
| `signoff run signoff/rake.toml --only design,bench` | the testbench |
| `make proof-product-gate` | proves that a lane's operands hold while its product gate is closed in functional mode, and that the proof rejects a lane whose operand gate opens while idle (SymbiYosys) |
| `make proof-lane-mutants` | proves that the seed 2 draw's mutants 14, 96 and 99 change no output of the combiner, and that the proofs reject the draw's mutant 93, a lane that ends a pair with diversity after three products, a window one product short and free products (SymbiYosys, ABC) |
| `bash .ci/run` | what CI runs |

Each check that the project writes was seen to fail on a bad input: the floorplan check on a pin
moved to the north edge, the area table on a floorplan log with an edited total, the chain check
and the shift simulation on a broken chain (the simulation on the placed and on the routed
netlist), the target check on a die cut short and on an SRAM clock pin moved onto a register
leaf net, the outline check on a moved pin, a cell and a wire in the strip and a core cut too
low, the views check on a model with a changed setup and one with a late clock to output, the
router-wire check on wires re-encoded by extraction, the release bench on the RTL without its
fixes, the equivalence proof on a release with one flag term changed and on one whose skip state
a join arms, the lookup check on the frozen netlist, the product gate proof on a lane whose
operand gate opens while idle, the lane mutant proofs on the seed 2 draw's mutant 93, a lane that
ends a pair with diversity after three products, a window one product short and free products,
the resets run's `hresetn` pulses on the RTL with the `hclk` settling count inverted, and the
shift simulation on the placed netlist with one clock
gate's `SCE` inverted. The outline check fails on the
delivered starting utilisation once its pending row is taken away, and the views check failed on
run 21's models, built without `PIN_BUFFERS=1`. CI runs all but the lane mutant proofs and the checks that
need the routed database (targets, outline, views, router wires and the routed scan shift), which
`make signoff` runs.

Documents are in `doc/`: the specification, the interface (ports, registers and arithmetic),
the floorplan derivation with the netlist's history after the freeze, integration notes, the
model's findings and the review table.
