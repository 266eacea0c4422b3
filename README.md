# Winterset-RAKE

Winterset-RAKE is the transmit-diversity rake combiner of a WCDMA/HSDPA handset modem. It takes
despread symbol pairs from up to `NUM_FINGERS` rake fingers, aligns them in one two-port SRAM per
finger, and delivers one combined soft-symbol stream for 15 HS-PDSCH codes and the DPCH, with no
diversity, STTD or closed-loop mode 1. A CPICH channel estimator, a feedback-bit decision with
antenna verification, an AHB-Lite register file and a slot sequencer complete it. The block is
SystemVerilog, built flat as the level `rake` on IHP SG13G2 at 138.24 MHz, with ORFS synthesis
followed by the project's own OpenROAD stages to GDS.

![Final outline, run 33, the layout of release 1.3](runs/33_routed.png)

## Releases

**Release 1.3 is commit ec76c18**, rebuilt with `git checkout ec76c18 && make signoff` in a
clone with an empty build folder. Run 33, `make signoff SIGNOFF_ARGS=--release` with no other
variable (the Makefile's defaults: `NUM_CORES=12` for the base, then `FINAL_CORES=8` for the
final outline's flow beside `BASE_CHECK_CORES=6` for the base's checks and sign-off runs,
`PIN_BUFFERS=1`) from an empty build folder in a fresh clone at this commit, built in one run the
base at the frozen RTL, the metal-only ECO of [eco/field_good.patch](eco/field_good.patch) on it
and the final outline implemented again from the ECO'd base, and printed `SIGNOFF PASS` for
`rake`, `rake-eco` and `rake-final` in 4 hours 20 minutes ([runs/33_release.rst](runs/33_release.rst)).
Against release 1.2, the final outline is no longer cut from the base's routed database: its
placement, clock tree and routing are its own, in the final core, with every west, south and east
pin at the base's coordinates. Both delivered outlines carry the netlist of the frozen RTL with
`eco/field_good.patch` (review row E-1). The table gives the figures of the two delivered outlines
against the specification's targets.

| Target (the specification's) | Base outline after its ECO (`rake-eco`) | Final outline (`rake-final`) |
|---|---|---|
| `clk` 138.24 MHz (7.233 ns) at the slow corner with OCV, setup | met, +0.164 ns (`u_release` `counted_q` to `drop_event`); `hclk` +0.205 ns (`ahb_rdata[8]`) | met, +0.102 ns (`u_ingress.pair_code_select[10]` to `u_release/wr_valid`); `hclk` +0.272 ns (`ahb_rdata[3]`) |
| hold at the slow and fast corners (func) | met, +0.198 ns and +0.057 ns | met, +0.055 ns and +0.053 ns (`u_deskew.write_data[3]` to finger 0's SRAM) |
| `shift` mode 25 MHz | met; reset recovery +2.80 ns, setup +4.94 ns, hold +0.057 ns | met; recovery +3.43 ns, setup +5.56 ns, hold +0.056 ns |
| port budgets and skew at port registers | met; port register skew at most 0.14 ns (`clk`) and 0.18 ns (`hclk`) against 0.5 ns | met; at most 0.17 ns (`clk`) and 0.20 ns (`hclk`) |
| clock pin slew | 102.1 ps, 0 of 9,647 clock pins over 150 ps | 78.6 ps, 0 of 9,647 over |
| slew and capacitance limits | met; worst 45.95 fF at an SRAM output against 64 fF | met; worst 45.39 fF at an SRAM output |
| placed cells: about 31,000 estimated, corrected to about 75,000 (doc/specification.rst, Sizing) | 74,443 with the tree and repair, at `NUM_FINGERS` = 6 | 74,256, the same registers and gates with its own tree and repair |
| accepted pairs per cycle, sustained, at least 1.0 | 1.0, all six fingers at one pair a cycle (`test=workload`) | same netlist function, same bench figures |
| latency to `comb_valid`, at most 16 cycles | 16 (`test=workload`) | 16 |
| skew window of 512 chips | 510, 511 and 512 chips without drops (`test=skew510`, hold of review row R2-6) | same |
| a finger that stops delivering (review row R2-5) | no zero rows, no wrap at a lag of 2,400 pairs (`test=finger_silent`, `test=disable_lag511`) | same |
| a pilot field cut by `DIV_MODE` 0 (review row E-1) | `test=field_mix` passes; it fails on the frozen RTL with 6 errors | `test=field_mix` passes |
| 55% starting utilisation of the final core | | 57.46%, pending (see Open) |
| base die 1.6:1, strip of about an eighth of its height | 2,292.00 x 1,432.62 um (3,283,565 um2), strip 177.66 um (12.4%) | 2,292.00 x 1,254.96 um (2,876,368 um2), 67.86% of the core placed |
| SRAM clocks about 0.5 ns ahead of the registers | 0.436 to 0.554 ns after routing (window 0.3 to 0.7 ns, `make check-targets`) | 0.387 to 0.579 ns (`make check-targets-final`) |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed on Metal2 to Metal5, 0 router violations, 0 opens and shorts | same, its own wires in the final core |
| static IR drop 2% per rail | 0.166% (VDD) and 0.120% (VSS) fed at the TopMetal1 pin shapes, 81.96 mW at typical on `test=workload` | 0.124% and 0.122%, 82.40 mW |
| DRC and LVS with no waiver | KLayout 0 (590 rules, the kit's main deck: a release run leaves out the 272 extra rules); LVS clean | same |
| both outlines pass sign-off, no pin moved | `SIGNOFF PASS` | `SIGNOFF PASS`; every pin at the base's coordinates (`make check-outline`: 208 signal and 2 supply pins, 0 with other shapes) |

The worst setup and hold path of every group, mode and corner of both delivered outlines is in
[runs/32_worst_paths.txt](runs/32_worst_paths.txt): run 33 gave the same slacks on the same
paths. The hand-off views of both outlines are in [views/](views/README.md) (written from run 32
and rebuilt equal by run 33), the notes for the top level in
[doc/integration.rst](doc/integration.rst), and the history of the netlist after the RTL freeze
in [doc/floorplan.rst](doc/floorplan.rst), section Delivered netlist. The runs are listed in
[runs/runs.rst](runs/runs.rst), each with a record of what it decided.

**Release 1.2 is commit 17b8fda**, rebuilt with `git checkout 17b8fda && make signoff` in a
clone with an empty build folder (run 29, [runs/29_release.rst](runs/29_release.rst), 12
threads, `PIN_BUFFERS=1`). Its final outline is cut from the base's routed database, and both
its outlines carry the frozen RTL, with `clk` setup +0.164 ns, `hclk` setup +0.205 ns and hold
+0.057 ns on both. **Release 1.1 is commit 288cdf7** (run 24,
[runs/24_release.rst](runs/24_release.rst), built with `NUM_CORES=12 PIN_BUFFERS=1`), with setup
+0.0155 ns on `hclk` and +0.039 ns on `clk` and hold +0.022 ns. **Release 1.0 is commit 72d348a**
(run 14, [runs/14_release.rst](runs/14_release.rst)), with setup +0.046 ns and hold +0.037 ns and
its own views, built with `PIN_BUFFERS=0`, which `make PIN_BUFFERS=0` still selects. Its models
were up to 29 ps off at the `hclk` ports, where those of later releases agree with the routed
block within 1 ps. The worst paths of releases 1.0, 1.1 and 1.2 are in
[runs/13_worst_paths.txt](runs/13_worst_paths.txt), [runs/23_worst_paths.txt](runs/23_worst_paths.txt)
and [runs/28_worst_paths.txt](runs/28_worst_paths.txt), compared in
[runs/28_closing.rst](runs/28_closing.rst).

## Open

The final outline's `clk` setup, +0.102 ns, and hold, +0.053 ns, fall short of the base's
+0.164 and +0.057 ns (run 33, equal to run 32). The `clk` path runs from
`u_ingress.pair_code_select[10]`, whose buffer drives 326 fF, through 32 cells, 9 of them buffers inserted during global placement,
to `u_release/wr_valid`. In sign-off's slow-corner report of run 33, 12 of the final's 19,900 setup and output
setup endpoints lie under the base's +0.164 ns, against 1 in the base, and 23 of the 27 under
+0.2 ns are in `u_release`. The final's flow reached global route 0.15 ns worse than the base's
(-0.29 against -0.14 ns): its placement holds the scan chains in the base's order, which the base
stitches only after placement, and it uses 8.7% more routing in a core 12.4% smaller. Its ECO
rounds act on setup paths under +0.10 ns only (the guard in `flow/eco.tcl`) and size cells up
to a margin of 0.15 ns. The final's third round started at +0.05 ns, and the wires routed again
after its sizing took part of the gain back, so it ended at +0.10 ns in its own extraction, at
the guard, where the base's rounds reached +0.16 ns. A fourth round with the guard at +0.17 ns, tried on
run 33's final (run 34, [runs/34_final_eco_guard.rst](runs/34_final_eco_guard.rst)), sized the
path to +0.146 ns, but after routing 32 nets again the same path with the same cells read
-0.02 ns: the router reworked neighbouring wires in `u_release`, so a wider guard alone is not
the fix and was not taken. The hold path ends at an SRAM data input
(`u_deskew.write_data[3]` to finger 0's SRAM), which the ECO repairs only under +0.05 ns. `hclk`
setup, +0.272 ns, is above both the base's +0.205 ns and release 1.0's +0.250 ns. Two trials that
placed the `hclk` registers and the read select at the AHB pins made `clk` setup over 3 ns worse
at placement and were not taken ([runs/32_final_outline.rst](runs/32_final_outline.rst) gives
both).

Starting utilisation has its row in [signoff/pending](signoff/pending): 57.83% of the final core
in release 1.0 and 57.46% with the carry trees of release 1.1, against the specification's 55%.
The outline was fixed at the RTL freeze at 54.8%, and the fix of review row R2-5 added 78,442
um2 of scan-inserted area. Of the trials that recover area at equal function
([runs/18_area_recovery.rst](runs/18_area_recovery.rst)), only the carry trees by width kept
setup. The 9,534 flops of the function's state alone take 605,447 um2 of the 962,149 um2 bound.

A pilot field cut by `DIV_MODE` 0 (review row E-1) is fixed in both delivered outlines, which
passed sign-off in runs 32 and 33 with `field_mix` among their runs. The interface (section
Weights, Verification) verifies a field only when `DIV_MODE` stays at closed-loop mode 1 from its
first pilot pair to its last. In the frozen RTL a field opened in closed loop and continued in
`DIV_MODE` 0 keeps `field_good` set, and the next field begun in `DIV_MODE` 0 and ended in
closed loop verifies from the sum of both fields. `+test=field_mix` fails on the frozen RTL with
6 errors (`make bench-field-mix`). [eco/field_good.patch](eco/field_good.patch) clears the mark
in every cycle without closed loop or a loaded slot number and is applied as a metal-only ECO
with a spare NAND2 and INV on the base's routed database, which `make signoff` builds and from
which the final outline is implemented. The base at the frozen RTL (`rake`), which `make signoff`
still builds and signs off as the ECO's start, and every release up to 1.2 carry the fault.

### Mutants

The default draw leaves one survivor: 29 of the 30 mutants over all modules and 20 of the 20 in
control logic are caught, against the bars of 26 and 14, with 100% of the RTL's lines and 98.8%
of its branches covered (sign-off's `mutants` and `coverage` checks at 91a90ec, and the same at dad76b4). On the draw of `--seed 3` the bench first caught 25 of 30 and 13 of 20, under both bars
([runs/29_mutants_seed3.rst](runs/29_mutants_seed3.rst) gives each survivor and its cause).
Checks added for two of those survivors (codes stopped while their rows are read in
`test=bursts,stall`, and held pairs followed by a pair for a finger past `NUM_FINGERS` in
`test=skew510`) raised it to 27 of 30 and 14 of 20, which meets both bars with nine survivors
left. The check for the stopped codes depends on a stop landing in the cycle of a read grant,
which the run's traffic gives 7 times, so later changes to that traffic can lose it. A third
check, code 0 run with finger 0 disabled in `test=nodiv` for the draw's mutant 28, was taken out
again: placed ahead of the join part of that run it changed the part's traffic, and the default
draw's mutant 97 (finger 0's enable stuck at 1 in `fresh_complete`) then survived, and placed
after the run's last part it failed on the RTL. Mutant 28 has no check.

Of release 1.1's seven survivors, six have a check in the bench: a pilot decision taken before
the field's last pair, a first-row mark taken from another code and `field_good` in the weight
unit with `active` stuck at 1 (`test=closed_loop`), a code read out of turn after a join and a
backlog flag lost after a read (`test=nodiv`), and the reset synchroniser bypassed in functional
mode (`test=resets`, which compares the cycles from reset release to `desp_ready` with and
without `test_mode`). The `field_good` mutant shows only when a closed-loop pilot pair reaches the
weight unit after `DIV_MODE` has left closed loop, within a few cycles of the change, so the run
drops the mode while the DPCH streams pilot pairs and repeats the drop until it falls after a
field's second pilot pair.

The seventh, `scan_en` inverted at the clock gate `g_lane[4].u_lane.u_product_gate`, survives
the bench, because it shows only with `scan_en` high and the RTL has no scan chains. It is
caught in two other ways:

- In shift mode the gate then opens only when the lane runs. `make scan-shift-fails` inverts
  that gate's `SCE` in the placed database and shifts a pattern through every chain of its
  netlist: chains 4 to 6 lose their pattern, and the target passes only if a chain fails.
- In functional mode the gate is then always open, and the proof `make proof-product-gate`
  (SymbiYosys, in CI) shows that this changes no output: with `scan_en` low, the lane's operand
  registers hold over every edge at which the product gate is closed, so each extra load writes
  the value that the product register already holds, and zero operands give its reset value.
  The proof rejects a lane whose operand gate also opens while the lane is idle.

The draw of `--seed 2` first had no score. With no mutant on, `test=tags_ahb,slots` failed on
the netlist that the command builds for that draw, because its lost reset of `PILOT_PAIRS` clears
the register from the net `hresetn | on[69]`, and Verilator 5.046 saw no falling edge on that net
while the bench drove `hresetn` through its virtual interface. The bench now drives the pin from
a process of `rake_tb`, as it already drives the AHB request, with the interface's value copied
in the same time step, and its runs print the same lines as before. The draw then caught 25 of 30 and 15 of 20, under the bar of 26
([runs/31_mutants_seed2.rst](runs/31_mutants_seed2.rst) gives each survivor and its cause).
Checks added at the end of two runs catch six of its ten survivors: feedback decisions on the
edge of their sign and pilot fields whose sum comes within one of zero in `test=closed_loop`
(mutants 0, 22, 24 and 106), and fingers 4 and 5 without diversity and finger 2 joined below the
DPCH read pointer in `test=nodiv` (mutants 93 and 27). That left four survivors at dad76b4, each
with an argument and no proof.

Mutant 103, the settling count of the `hclk` side inverted, lets the first status copy after
`hresetn` land four or five `hclk` cycles early. `test=resets` now ends with sixteen `hresetn`
pulses at each `hclk` cycle of the settings loop and requires the reset value of `STATUS` in the
first eight reads after each release, which the settling count guarantees. The check fixes a
timing that the interface leaves open. The hazard that the count guards against, a request or
acknowledge in flight across the reset pairing with a new one, is still argued only, since
zero-delay simulation has no synchroniser delays.

Mutants 14, 96 and 99 change the lanes' operand control, and `make proof-lane-mutants` proves
that none of them changes an output of the combiner, from reset with `scan_en` low and captures
at least two cycles apart. The mutated lane loads its product register from the RTL lane's
operands at every edge up to the last product of each pair (mutant 14 at every edge). Two copies
of the combiner, fed that lane's products equal up to the last product and free after it, give
equal outputs in every cycle, and `ver_sum` in every cycle of `ver_acc`. The proofs reject the
draw's mutant 93, a lane that ends a pair with diversity after three products, a window one
product short and free products. The combiner step is proved for the lane positions of mutants 96
and 99 only ([runs/31_mutants_seed2.rst](runs/31_mutants_seed2.rst), section Proof of mutants 14,
96 and 99). The target takes about 7 minutes and is not part of CI.

In run 33, the release run of release 1.3, each of the three sign-off runs gave the default draw's 29 of 30 and 20 of 20, with 100% of lines and 98.8% of branches covered. At 35f3e62 the three draws score as follows, each with 100% of the RTL's 1,218 lines and 98.8% of its 496 branches covered.

| Draw | All modules (bar 26) | Control logic (bar 14) | Survivors |
|---|---|---|---|
| default | 29 of 30 | 20 of 20 | 3 |
| `--seed 2` | 29 of 30 | 18 of 20 | 14, 96, 99 (proved to change no output) |
| `--seed 3` | 27 of 30 | 14 of 20 | 27, 28, 29, 91, 92, 93, 95, 98, 106 |

## Tools

The project needs the installed `signoff` command (its sign-off; only `SIGNOFF PASS` counts),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Icarus Verilog 13, SymbiYosys for the proofs of the ingress finger
select, the product gate and the lane mutants, GNU patch for the ECO's copy of the RTL and, for the model, the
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
