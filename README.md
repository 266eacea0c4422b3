# Winterset-RAKE

Winterset-RAKE is the transmit-diversity rake combiner of a WCDMA/HSDPA handset modem. It takes
despread symbol pairs from up to `NUM_FINGERS` rake fingers, aligns them in one two-port SRAM per
finger, and delivers one combined soft-symbol stream for 15 HS-PDSCH codes and the DPCH, with no
diversity, STTD or closed-loop mode 1. A CPICH channel estimator, a feedback-bit decision with
antenna verification, an AHB-Lite register file and a slot sequencer complete it. The block is
SystemVerilog, built flat as the level `rake` on IHP SG13G2 at 138.24 MHz, with ORFS synthesis
followed by the project's own OpenROAD stages to GDS.

![Routed design, run 23, the layout of release 1.1](runs/23_routed.png)

## Releases

**Release 1.1 is commit 288cdf7.** Run 24, `make signoff NUM_CORES=12 PIN_BUFFERS=1
SIGNOFF_ARGS=--release` from an empty build folder, printed `SIGNOFF PASS` on both outlines
with `--release`. Its clone was at this commit for both sign-off runs and at the parent commit,
which differs only in a record and a document, for the stages before them. The final outline
and its views were built beside it in the same folder ([runs/24_release.rst](runs/24_release.rst)).
Against release 1.0, synthesis gives adders narrower than 20 bits Han-Carlson carry trees
(`flow/carry_trees.v`, 10,226 um2 less at equal function), and the flow runs with
`PIN_BUFFERS=1` and an ECO in three rounds. The table gives its figures against the
specification's targets.

| Target (the specification's) | Base outline | Final outline |
|---|---|---|
| `clk` 138.24 MHz (7.233 ns) at the slow corner with OCV, setup | met, +0.016 ns (`ahb_rdata[6]`, an `hclk` output); `clk` +0.039 ns | same |
| hold at the slow and fast corners (func) | met, +0.022 ns at both, an SRAM write data input | same |
| `shift` mode 25 MHz | met; setup +2.77 ns (first recorded as +4.92 ns, one item's slack rather than the mode's worst), hold +0.031 ns | same |
| port budgets and skew at port registers | met; port register skew at most 0.15 ns (`clk`) and 0.18 ns (`hclk`) against 0.5 ns | same |
| clock pin slew | 111.6 ps, 0 of 9,647 clock pins over 150 ps | same |
| slew and capacitance limits | met; worst 56.82 fF at an SRAM output against 64 fF | same |
| placed cells: about 31,000 estimated, corrected to about 75,000 (doc/specification.rst, Sizing) | 74,566 with the tree and repair, of which 904 are spares and their ties, at `NUM_FINGERS` = 6 | same cells |
| accepted pairs per cycle, sustained, at least 1.0 | 1.0, all six fingers at one pair a cycle (`test=workload`) | |
| latency to `comb_valid`, at most 16 cycles | 16 (`test=workload`) | |
| skew window of 512 chips | 510, 511 and 512 chips without drops (`test=skew510`, hold of review row R2-6) | |
| a finger that stops delivering (review row R2-5) | no zero rows, no wrap at a lag of 2,400 pairs (`test=finger_silent`, `test=disable_lag511`) | |
| 55% starting utilisation of the final core | 57.46%, pending (see Open) | |
| base die 1.6:1, strip of about an eighth of its height | 2,292.00 x 1,432.62 um (3,283,565 um2), strip 177.66 um (12.4%) | 2,292.00 x 1,254.96 um (2,876,368 um2) |
| SRAM clocks about 0.5 ns ahead of the registers | 0.429 to 0.547 ns after routing (window 0.3 to 0.7 ns, `make check-targets`) | same |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed on Metal2 to Metal5, 0 router violations, 0 opens and shorts | same wires, grid cut at the strip |
| static IR drop 2% per rail | 0.168% (VDD) and 0.125% (VSS) fed at the TopMetal1 pin shapes, 82.0 mW at typical on `test=workload`; fed only at a TopMetal2 grid's crossings every 200 um (`make supply-tm2`), 0.170% and 0.132% on run 28's layout | same |
| DRC and LVS with no waiver | KLayout 0 (590 rules, the kit's main deck: a release run leaves out the 272 extra rules); LVS clean | same |
| both outlines pass sign-off, no pin moved | `SIGNOFF PASS` | `SIGNOFF PASS`; every pin at the same coordinates (`make check-outline`) |

**Release 1.0 is commit 72d348a** (run 14, [runs/14_release.rst](runs/14_release.rst)), with
setup +0.046 ns and hold +0.037 ns and its own views. Release 1.1 has less margin on both,
and models that agree with the routed block within 1 ps, where release 1.0's were up to 29 ps
off at the `hclk` ports.

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a record of what it decided, and
the worst setup and hold path of each clock and mode of release 1.0 in
[runs/13_worst_paths.txt](runs/13_worst_paths.txt) and of run 23 in
[runs/23_worst_paths.txt](runs/23_worst_paths.txt), and of run 28 in
[runs/28_worst_paths.txt](runs/28_worst_paths.txt). The hand-off views of both outlines (run 28,
after release 1.1) are in [views/](views/README.md), the notes for the top level in
[doc/integration.rst](doc/integration.rst), and the history of the netlist after the RTL freeze
in [doc/floorplan.rst](doc/floorplan.rst), section Delivered netlist.

## Open

Each of these has its row in [signoff/pending](signoff/pending):

- Starting utilisation of the final core: 57.83% in release 1.0 and 57.46% with the carry trees
  of release 1.1, against the specification's 55%. The outline was fixed at the RTL freeze at
  54.8%, and the fix of review row R2-5 added 78,442 um2 of scan-inserted area. Of the trials
  that recover area at equal function ([runs/18_area_recovery.rst](runs/18_area_recovery.rst)),
  only the carry trees by width kept setup. The 9,534 flops of the function's state alone take
  605,447 um2 of the 962,149 um2 bound.

The flow at this commit differs from release 1.1 in its global-route estimates (layer
capacitances fitted to sign-off's extraction) and in the ECO's guards (setup under +0.10 ns
repaired to +0.15 ns, hold under +0.05 ns). Its closing run, run 28, recorded +0.164 ns setup on
`clk`, +0.205 ns on `hclk` and +0.057 ns hold in a sign-off without `drc` and `lvs`
(`SIGNOFF PARTIAL`, [runs/28_closing.rst](runs/28_closing.rst)), against release 1.0's +0.046,
+0.250 and +0.037 ns. The views in [views/](views/README.md) and the figures in
`runs/signoff.csv` are run 28's. This flow is not released until its release run passes, and
`hclk` stays 0.045 ns under release 1.0's margin
([runs/25_margins.rst](runs/25_margins.rst) gives the causes).

One mutant of the default draw survives, 1 of the 30 over all modules and none of the 20 in
control logic (29 and 20 caught, against the bars of 26 and 14). Of release 1.1's seven
survivors, six now have a check in the bench: a pilot decision taken before the field's last
pair, a first-row mark taken from another code and `field_good` in the weight unit with `active`
stuck at 1 (`test=closed_loop`), a code read out of turn after a join and a backlog flag lost
after a read (`test=nodiv`), and the reset synchroniser bypassed in functional mode
(`test=resets`, which compares the cycles from reset release to `desp_ready` with and without
`test_mode`). The `field_good` mutant shows only when a closed-loop pilot pair reaches the weight
unit after `DIV_MODE` has left closed loop, within a few cycles of the change, so the run drops
the mode while the DPCH streams pilot pairs and repeats the drop until it falls after a field's
second pilot pair. The one left is open:

- A clock gate's `scan_en` inverted at `g_lane[4].u_lane.u_product_gate`. With `scan_en` low it
  only reloads the product register with the value that it holds, since the lane's operands
  change only at edges at which the gate is enabled. It differs only with `scan_en` high, and a
  bench run with `scan_en` high shifts the chains of the gate-level netlist, so no run has one.
  No proof of this has been run.

The RTL does not meet the interface's rule that a field with pilot pairs combined in another
`DIV_MODE` decides nothing in every case. Pilot pairs combined outside closed loop never reach
the weight unit, so a field opened in closed loop and ended without it keeps `field_good` set,
and the next field begun without diversity and ended in closed loop then sets the verified index
from its closed-loop pairs. The bench therefore cuts a field by a mode change only in a stream of
pilot pairs, where the pair that reaches the weight unit after the change clears the mark. Either
the interface or the RTL must change before such a field can be checked.

The draw of `--seed 2` has no score: with no mutant on, `test=tags_ahb,slots` fails on the
netlist that the command builds for that draw, because `DPCH_CFG` reads 0000000a where its reset
value 0000100a is expected. That draw holds a lost reset of `PILOT_PAIRS`, and the netlist
clears the register from the net `hresetn | on[69]` in place of `hresetn`. Verilator 5.046 sees
no falling edge on that net when the bench drives `hresetn` through its virtual interface, so
the field keeps its start value 0. The RTL is not at fault. Driving the `hresetn` pin from a
process of the bench module, as the AHB request already is, lets the run pass on that netlist.
The change alters the pin hookup of the bench and has not been made.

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
| `make cts`, `make route`, `make gds` | clock trees and repair, global and detailed routing, the ECO in three rounds on the routed database, final database and GDS |
| `make outline` | the final outline, cut from the final database, and its GDS |
| `make signoff` | everything from a clean checkout to GDS in both outlines, the project's own checks and views on them, and the full sign-off runs (hours); `SIGNOFF_ARGS=--record` or `--release` is passed to both sign-off runs |
| `make NUM_CORES=N ...` | the thread count of every tool, 12 by default, which is the release runs' count: results repeat exactly only at the same count |
| `make PIN_BUFFERS=0 ...` | release 1.0's form of the flow, without the buffer at each clock pin and with the port buffers where global placement leaves them (the default, 1, builds the released form) |
| `make reports` | slack, cell counts and the layout picture of the placed design |
| `make area-units` | scan-inserted cell area by unit and class, checked against the floorplan's total |
| `make check-floorplan` | holds the placed design to the floorplan rules |
| `make check-chains`, `make scan-shift` | traces the chains in the database; shifts a pattern through every chain of the gate netlist (Icarus) |
| `make check-targets` | outline, SRAM clock lead and port register arrival on the final database |
| `make check-outline` | final outline against the base: die and core, utilisation, pins, the base's empty strip |
| `signoff run signoff/rake.toml -D variant=final` | sign-off of the final outline |
| `make check-router-wires` | the ECO's stored wires are in the form that the detailed router reads back |
| `make views`, `make check-views` | hand-off views of both outlines (GDS, abstract LEF, netlists, SPEF, SDC, Liberty models), and the models' port timing against the routed block |
| `make views-update-base`, `make views-update-final` | copies the rebuilt views into `views/`, for a new release |
| `scripts/worst_paths.py build/signoff/rake N` | the worst setup and hold path of each clock and mode from a sign-off run |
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
moved to the north edge, the area table on a floorplan log with an edited total, the chain check
and the shift simulation on a broken chain (the simulation on the placed and on the routed
netlist), the target check on a die cut short and on an SRAM clock pin moved onto a register
leaf net, the outline check on a moved pin, a cell and a wire in the strip and a core cut too
low, the views check on a model with a changed setup and one with a late clock to output, the
router-wire check on wires re-encoded by extraction, the release bench on the RTL without its
fixes, the equivalence proof on a release with one flag term changed and on one whose skip state
a join arms, and the lookup check on the frozen netlist. The outline check fails on the
delivered starting utilisation once its pending row is taken away, and the views check failed on
run 21's models, built without `PIN_BUFFERS=1`. CI runs all but the checks that need the routed database (targets,
outline, views, router wires and the routed scan shift), which `make signoff` runs.

Documents are in `doc/`: the specification, the interface (ports, registers and arithmetic),
the floorplan derivation with the netlist's history after the freeze, integration notes, the
model's findings and the review table.
