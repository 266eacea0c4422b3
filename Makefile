SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# runs repeat exactly only at a fixed thread count: release runs use 12
NUM_CORES ?= 12
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
# extra arguments of the sign-off runs, such as --record or --release
SIGNOFF_ARGS ?=
# scan-inserted cell area of the frozen netlist, from which the outline is derived
CELL_AREA ?= 956165
# PIN_BUFFERS=1 puts a buffer beside each clock pin at the tree stage and moves each port
# buffer beside its pin after global placement (doc/floorplan.rst, Pins). The default, 1,
# builds the released placement and tree; 0 builds release 1.0's.
PIN_BUFFERS ?= 1
# cores of each sign-off run
SIGNOFF_CORES ?= $(NUM_CORES)
export NUM_CORES FLOW_HOME CELL_AREA PIN_BUFFERS

include flow/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export QT_QPA_PLATFORM = offscreen

FLOW := build/flow
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW)/orfs FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)
ORFS_NETLIST := $(FLOW)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
STAGE_TCL := flow/open.tcl flow/settings.tcl flow/spares.tcl flow/config.mk $(wildcard constraints/*.sdc)

.PHONY: area-units supply-tm2 signoff model release-bench release-equiv proof-product-gate proof-lane-mutants release-equiv-fails check-lookup xcheck synth floorplan place scan-chains cts route gds check-chains check-chains-fails scan-shift scan-shift-fails check-targets check-targets-fails reports check-floorplan check-floorplan-fails check-router-wires check-router-wires-fails early clean-flow flow-from-scratch

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_6_ties.odb
place: $(FLOW)/3_3_place_dp.odb

# Stages depend on the content of their inputs, not on file dates, so that a fresh
# checkout over an old build folder reruns only what changed.
STAMPS := $(FLOW)/stamps
sums = $(patsubst %,$(STAMPS)/%.sum,$(1))

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; md5sum $* > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# the switch's value, so that changing it reruns the stages that read it; the temporary
# file is named by the shell's pid, since both sides of make signoff refresh the stamps
$(STAMPS)/pin_buffers: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; echo '$(PIN_BUFFERS)' > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: FORCE
FORCE:

# the RTL file list of design.json, so that a change to its bench runs leaves synthesis alone
$(STAMPS)/design_files: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; echo '$(VERILOG_FILES)' > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ORFS_NETLIST): $(call sums,$(VERILOG_FILES) flow/config.mk flow/carry_trees.v) $(STAMPS)/design_files
	mkdir -p $(FLOW)/logs
	$(ORFS) $@ 2>&1 | tee $(FLOW)/logs/1_synth.log

$(FLOW)/1_synth.v: $(ORFS_NETLIST)
	cp $< $@

# one OpenROAD session a stage, each reading the previous database
define stage
$(FLOW)/$(1).odb: $(FLOW)/$(2) $(call sums,flow/$(3).tcl $(STAGE_TCL))
	mkdir -p $(FLOW)/logs
	$(OPENROAD) flow/$(3).tcl 2>&1 | tee $(FLOW)/logs/$(1).log
endef

$(eval $(call stage,2_1_floorplan,1_synth.v,floorplan))
$(eval $(call stage,2_2_macros,2_1_floorplan.odb,macros))
$(eval $(call stage,2_3_pins,2_2_macros.odb,pins))
$(eval $(call stage,2_4_scan,2_3_pins.odb,scan))
$(eval $(call stage,2_5_pdn,2_4_scan.odb,pdn))
$(eval $(call stage,2_6_ties,2_5_pdn.odb,ties))
$(eval $(call stage,3_1_place_gp,2_6_ties.odb,global_place))
$(eval $(call stage,3_2_place_resized,3_1_place_gp.odb,resize))
$(eval $(call stage,3_3_place_dp,3_2_place_resized.odb,detail_place))
$(eval $(call stage,3_4_scan_chains,3_3_place_dp.odb,scan_chains))
$(eval $(call stage,4_1_cts,3_4_scan_chains.odb,cts))
$(eval $(call stage,4_2_cts_repair,4_1_cts.odb,cts_repair))
$(eval $(call stage,5_1_grt,4_2_cts_repair.odb,global_route))
$(eval $(call stage,5_2_fill,5_1_grt.odb,fill))
$(eval $(call stage,5_3_route,5_2_fill.odb,detail_route))
$(FLOW)/5_4_eco.odb: ECO_ROUND = ECO_INPUT=5_3_route ECO_OUTPUT=5_4_eco
$(FLOW)/5_5_eco.odb: ECO_ROUND = ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco
$(FLOW)/5_4_eco.odb $(FLOW)/5_5_eco.odb: $(call sums,flow/eco.tcl $(STAGE_TCL) scripts/router_wires.tcl)
	mkdir -p $(FLOW)/logs
	$(ECO_ROUND) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW)/logs/$(notdir $(basename $@)).log
$(FLOW)/5_4_eco.odb: $(FLOW)/5_3_route.odb
$(FLOW)/5_5_eco.odb: $(FLOW)/5_4_eco.odb
# third round: the same with a buffer beside each slow output on the failing paths
$(FLOW)/5_6_eco.odb: $(FLOW)/5_5_eco.odb $(call sums,flow/eco_buffer.tcl flow/eco.tcl $(STAGE_TCL) scripts/router_wires.tcl)
	mkdir -p $(FLOW)/logs
	ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_eco $(OPENROAD) flow/eco_buffer.tcl 2>&1 | tee $(FLOW)/logs/5_6_eco.log
$(eval $(call stage,6_final,5_6_eco.odb,final))
$(FLOW)/3_1_place_gp.odb $(FLOW)/4_1_cts.odb: $(STAMPS)/pin_buffers

# layout stream: the routed DEF merged with the cells' and SRAMs' layouts
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is
# written beside the DEF.
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/$(SRAM_MASTER).gds
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW)/klayout.lyt: $(call sums,flow/config.mk)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
		--lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
		--reference-dir $(abspath $(FLOW)) \
		--map-files $(PLATFORM_DIR)/sg13g2.map

$(FLOW)/6_final.gds: $(FLOW)/6_final.odb $(FLOW)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(abspath $(FLOW))/6_final.def \
		-rd in_files="$(GDS_FILES)" \
		-rd seal_file="" \
		-rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(FLOW))/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW)/logs/6_gds.log


scan-chains: $(FLOW)/3_4_scan_chains.odb
cts: $(FLOW)/4_2_cts_repair.odb
route: $(FLOW)/5_3_route.odb
gds: $(FLOW)/6_final.gds

reports: $(FLOW)/3_3_place_dp.odb
	mkdir -p $(FLOW)/reports
	MODE=func $(OPENROAD) flow/report.tcl 2>&1 | tee $(FLOW)/logs/report_func.log
	MODE=shift $(OPENROAD) flow/report.tcl 2>&1 | tee $(FLOW)/logs/report_shift.log
	$(OPENROAD) flow/image.tcl 2>&1 | tee $(FLOW)/logs/image.log

check-chains: $(FLOW)/3_4_scan_chains.odb
	$(OPENROAD) scripts/check_chains.tcl

# the check must fail on a design with broken chains, on the chains and not on a crash
check-chains-fails: $(FLOW)/3_4_scan_chains.odb
	mkdir -p $(FLOW)/logs
	! CHAIN_CASE=tests/cases/broken_chain.tcl $(OPENROAD) scripts/check_chains.tcl > $(FLOW)/logs/chains_broken.log
	grep '^FAIL: chain 5 runs from scan_in' $(FLOW)/logs/chains_broken.log
	grep '^chain check: [0-9]* failed' $(FLOW)/logs/chains_broken.log

# shift through every chain of the stitched netlist
scan-shift: $(FLOW)/3_4_scan_chains.odb
	scripts/scan_shift.sh

scan-shift-fails: $(FLOW)/3_4_scan_chains.odb
	mkdir -p $(FLOW)/logs
	! CHAIN_CASE=tests/cases/broken_chain.tcl scripts/scan_shift.sh > $(FLOW)/logs/shift_broken.log
	grep '^SCAN CHAIN 5 FAIL' $(FLOW)/logs/shift_broken.log
	! CHAIN_CASE=tests/cases/inverted_gate_scan_enable.tcl scripts/scan_shift.sh > $(FLOW)/logs/shift_gate.log
	grep '^SCAN CHAIN [0-7] FAIL' $(FLOW)/logs/shift_gate.log

# outline, SRAM clock lead and port register arrival on the final database
check-targets: $(FLOW)/6_final.odb
	$(OPENROAD) scripts/check_targets.tcl

# the check must fail on a die cut short and on an SRAM clock pin moved onto a register leaf net
check-targets-fails: $(FLOW)/6_final.odb
	mkdir -p $(FLOW)/logs
	! TARGETS_CASE=tests/cases/bad_outline.tcl $(OPENROAD) scripts/check_targets.tcl > $(FLOW)/logs/targets_bad_outline.log
	grep '^FAIL: base die' $(FLOW)/logs/targets_bad_outline.log
	! TARGETS_CASE=tests/cases/late_sram_clock.tcl $(OPENROAD) scripts/check_targets.tcl > $(FLOW)/logs/targets_late_sram_clock.log
	grep '^FAIL: .*B_CLK' $(FLOW)/logs/targets_late_sram_clock.log

# stored wires in the form that the detailed router reads back, as the next ECO needs them
check-router-wires: $(FLOW)/5_6_eco.odb
	$(OPENROAD) scripts/check_router_wires.tcl

# the check must fail on the wires that extraction writes back
check-router-wires-fails: $(FLOW)/5_3_route.odb
	mkdir -p $(FLOW)/logs
	! WIRES_DATABASE=$(FLOW)/5_3_route.odb WIRES_CASE=tests/cases/extracted_wires.tcl $(OPENROAD) scripts/check_router_wires.tcl > $(FLOW)/logs/router_wires_extracted.log
	grep '^FAIL: .* vias in [0-9]* nets that the router would read onto the wrong layer' $(FLOW)/logs/router_wires_extracted.log

# feed points of a chip TopMetal2 grid for the IR drop study, signoff run ... -D supply=tm2
SUPPLY_PITCH ?= 200
supply-tm2: $(FLOW)/6_final.odb
	SUPPLY_DATABASE=$< SUPPLY_PITCH=$(SUPPLY_PITCH) SUPPLY_OUTPUT=signoff/rake.supply-tm2.toml \
	  $(OPENROAD) scripts/tm2_sources.tcl

check-floorplan: $(FLOW)/3_3_place_dp.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a design with one pin moved to the north edge
check-floorplan-fails: $(FLOW)/3_3_place_dp.odb
	! FLOORPLAN_CASE=tests/cases/north_pin.tcl $(OPENROAD) scripts/check_floorplan.tcl

early: $(FLOW)/3_4_scan_chains.odb
	signoff run signoff/rake.toml --early $(FLOW)/3_4_scan_chains.odb

# every result from a clean checkout: the base, the final outline implemented again from the
# routed base, the project's own checks on each and their sign-off runs; outside CI, it takes
# hours. The base is built on NUM_CORES. The final's flow then runs on FINAL_CORES beside the
# base's checks and sign-off run on BASE_CHECK_CORES, which together fit the machine's 15 cores.
BASE_CHECK_CORES ?= 6
# VIEWS_UPDATE=1 copies each outline's rebuilt views into views/ before its sign-off run, for
# a closing run after a change that moves the layout (with SIGNOFF_ARGS=--record)
VIEWS_UPDATE ?= 0
signoff: $(FLOW)/6_final.gds
	$(MAKE) --no-print-directory -j2 signoff-base-side signoff-final-side

.PHONY: signoff-base signoff-base-side signoff-final-side
signoff-base-side:
	$(MAKE) --no-print-directory -j1 NUM_CORES=$(BASE_CHECK_CORES) SIGNOFF_CORES=$(BASE_CHECK_CORES) signoff-base

signoff-final-side:
	$(MAKE) --no-print-directory -j1 NUM_CORES=$(FINAL_CORES) SIGNOFF_CORES=$(FINAL_CORES) signoff-final

signoff-base: $(FLOW)/6_final.gds
	$(MAKE) --no-print-directory xcheck release-bench check-targets check-targets-fails \
		views-base check-views check-views-fails
	SCAN_DATABASE=$(FLOW)/6_final.odb $(OPENROAD) scripts/check_chains.tcl
	scripts/scan_shift.sh 6_final
	! CHAIN_CASE=tests/cases/broken_chain.tcl scripts/scan_shift.sh 6_final > $(FLOW)/logs/shift_broken_final.log
	grep '^SCAN CHAIN 5 FAIL' $(FLOW)/logs/shift_broken_final.log
	$(if $(filter 1,$(VIEWS_UPDATE)),$(MAKE) --no-print-directory views-update-base)
	signoff run signoff/rake.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

clean-flow:
	rm -rf $(FLOW)

flow-from-scratch: clean-flow
	$(MAKE) place

# four-state check that no control output is unknown after reset
xcheck:
	scripts/xcheck.sh

# unit bench of the release for the model's counterexamples
release-bench:
	scripts/release_bench.sh

# the release proved equal to the frozen one, with the ingress finger select one-hot or zero
release-equiv:
	scripts/release_equiv.sh

# with scan_en low, a lane's operands hold over every edge at which its product gate is closed,
# so extra loads of the product register write the value that it holds
proof-product-gate:
	scripts/product_gate_proof.sh

# the seed 2 draw's mutants 14, 96 and 99 change no output of the combiner while grants are
# at least two cycles apart, and the proofs reject two lanes that do
proof-lane-mutants:
	scripts/lane_mutant_proof.sh

# the proofs must fail on a release with one flag term changed and on one whose skip
# state a join sets
EQUIV_CASES := build/equiv_cases

release-equiv-fails:
	mkdir -p $(EQUIV_CASES)
	sed "s/(lookup_now\[1:0\] == 2'd3)/(lookup_now[1:0] == 2'd2)/" rtl/rake_release.sv > $(EQUIV_CASES)/flag_term.sv
	! cmp -s rtl/rake_release.sv $(EQUIV_CASES)/flag_term.sv
	! scripts/release_equiv.sh $(EQUIV_CASES)/flag_term.sv > $(EQUIV_CASES)/flag_term.log
	grep '^RELEASE EQUIV FAIL: release differs' $(EQUIV_CASES)/flag_term.log
	sed 's/{16{leaving_any}}/{16{leaving_any | joining_any}}/' rtl/rake_release.sv > $(EQUIV_CASES)/join_skips.sv
	! cmp -s rtl/rake_release.sv $(EQUIV_CASES)/join_skips.sv
	! scripts/release_equiv.sh $(EQUIV_CASES)/join_skips.sv > $(EQUIV_CASES)/join_skips.log
	grep '^RELEASE EQUIV FAIL: skip or retirement state' $(EQUIV_CASES)/join_skips.log

# each finger's release flags fed from its own pair numbers in the synthesised netlist
# scan-inserted cell area by unit and class, reports/area_units.txt
area-units: $(FLOW)/2_1_floorplan.odb
	$(OPENROAD) scripts/area_units.tcl > $(FLOW)/logs/area_units.log

check-lookup: $(FLOW)/1_synth.v
	yosys -q -c scripts/check_lookup.tcl

# Murphi model of the release protocol, outside CI
model:
	$(MAKE) --no-print-directory -f model/Makefile model
include flow/final.mk
include flow/views.mk
