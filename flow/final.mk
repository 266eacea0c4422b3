# final outline: implemented again from the routed base, in its own folder
FINAL := build/final
FINAL_SOURCE := $(FLOW)/6_final.odb
# The final's flow runs beside the base's checks and sign-off runs (signoff target), so
# it takes 8 of the machine's 15 cores. Results repeat only at a fixed count.
FINAL_CORES ?= 8
FINAL_OPENROAD := FLOW_DIR=$(FINAL) FINAL_SOURCE=$(FINAL_SOURCE) \
	openroad -no_init -no_splash -threads $(FINAL_CORES) -exit

$(FINAL)/1_netlist.v: $(FINAL_SOURCE) $(call sums,flow/final_netlist.tcl $(STAGE_TCL))
	mkdir -p $(FINAL)/logs
	$(FINAL_OPENROAD) flow/final_netlist.tcl 2>&1 | tee $(FINAL)/logs/1_netlist.log

# one session a stage as in the base; pins, scan and ties come with the netlist
define final_stage
$(FINAL)/$(1).odb: $(FINAL)/$(2) $(call sums,flow/$(3).tcl $(STAGE_TCL))
	mkdir -p $(FINAL)/logs
	$(4) $(FINAL_OPENROAD) flow/$(3).tcl 2>&1 | tee $(FINAL)/logs/$(1).log
endef

$(eval $(call final_stage,2_1_floorplan,1_netlist.v,final_floorplan))
$(eval $(call final_stage,2_2_macros,2_1_floorplan.odb,macros))
$(eval $(call final_stage,2_5_pdn,2_2_macros.odb,pdn,STAGE_INPUT=2_2_macros))
$(eval $(call final_stage,3_1_place_gp,2_5_pdn.odb,global_place,STAGE_INPUT=2_5_pdn))
$(eval $(call final_stage,3_2_place_resized,3_1_place_gp.odb,resize))
$(eval $(call final_stage,3_3_place_dp,3_2_place_resized.odb,detail_place))
$(eval $(call final_stage,4_1_cts,3_3_place_dp.odb,cts,CTS_INPUT=3_3_place_dp))
$(eval $(call final_stage,4_2_cts_repair,4_1_cts.odb,cts_repair))
$(eval $(call final_stage,5_1_grt,4_2_cts_repair.odb,global_route))
$(eval $(call final_stage,5_2_fill,5_1_grt.odb,fill))
$(eval $(call final_stage,5_3_route,5_2_fill.odb,detail_route))
$(eval $(call final_stage,5_4_eco,5_3_route.odb,eco,ECO_INPUT=5_3_route ECO_OUTPUT=5_4_eco))
$(eval $(call final_stage,5_5_eco,5_4_eco.odb,eco,ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco))
$(eval $(call final_stage,5_6_eco,5_5_eco.odb,eco_buffer,ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_eco))
$(eval $(call final_stage,5_7_eco,5_6_eco.odb,eco,ECO_INPUT=5_6_eco ECO_OUTPUT=5_7_eco))
$(eval $(call final_stage,5_8_eco,5_7_eco.odb,eco_chain,ECO_INPUT=5_7_eco ECO_OUTPUT=5_8_eco))
$(eval $(call final_stage,5_9_eco,5_8_eco.odb,eco_repeater,ECO_INPUT=5_8_eco ECO_OUTPUT=5_9_eco))
# flow/final.tcl opens the base's last ECO stage, 5_6_eco; the final outline has three rounds more
$(eval $(call final_stage,6_final,5_9_eco.odb,final,STAGE_INPUT=5_9_eco))
$(FINAL)/5_4_eco.odb $(FINAL)/5_5_eco.odb $(FINAL)/5_6_eco.odb $(FINAL)/5_7_eco.odb $(FINAL)/5_8_eco.odb \
	$(FINAL)/5_9_eco.odb: $(call sums,flow/eco.tcl scripts/router_wires.tcl)
$(FINAL)/3_1_place_gp.odb $(FINAL)/4_1_cts.odb: $(STAMPS)/pin_buffers

$(FINAL)/klayout.lyt: $(call sums,flow/config.mk)
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
		--lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
		--reference-dir $(abspath $(FINAL)) \
		--map-files $(PLATFORM_DIR)/sg13g2.map

$(FINAL)/6_final.gds: $(FINAL)/6_final.odb $(FINAL)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(abspath $(FINAL))/6_final.def \
		-rd in_files="$(GDS_FILES)" \
		-rd seal_file="" \
		-rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(FINAL))/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FINAL)/logs/6_gds.log

.PHONY: final final-place check-outline check-outline-fails check-targets-final check-targets-final-fails scan-shift-final signoff-final
final-place: $(FINAL)/3_3_place_dp.odb
final: $(FINAL)/6_final.gds

# final die, core and utilisation, the pins of both delivered outlines and the base's empty strip
check-outline: $(FLOW)/6_final.odb $(FINAL)/6_final.odb
	$(OPENROAD) scripts/check_outline.tcl

# the check must fail on a pin moved in the final outline, on a cell and a wire in the
# base's strip, and on a final outline cut 30 rows too low
check-outline-fails: $(FLOW)/6_final.odb $(FINAL)/6_final.odb
	mkdir -p $(FINAL)/logs
	! OUTLINE_CASE=tests/cases/moved_outline_pin.tcl $(OPENROAD) scripts/check_outline.tcl > $(FINAL)/logs/outline_moved_pin.log
	grep '^FAIL: signal pins: .* 1 with other shapes' $(FINAL)/logs/outline_moved_pin.log
	! OUTLINE_CASE=tests/cases/filled_strip.tcl $(OPENROAD) scripts/check_outline.tcl > $(FINAL)/logs/outline_filled_strip.log
	grep '^FAIL: no cell in the base' $(FINAL)/logs/outline_filled_strip.log
	grep '^FAIL: no signal wire in the base' $(FINAL)/logs/outline_filled_strip.log
	! OUTLINE_CASE=tests/cases/short_core.tcl $(OPENROAD) scripts/check_outline.tcl > $(FINAL)/logs/outline_short_core.log
	grep '^FAIL: final core [0-9]* um2 holds' $(FINAL)/logs/outline_short_core.log

# SRAM clock lead and port register arrival on the final's routed database, and the check
# seen to fail with an SRAM clock pin moved onto a register leaf net
FINAL_TARGETS := FLOW_DIR=$(FINAL) TARGETS_OUTLINE=final TARGETS_DB=$(FINAL)/6_final.odb
check-targets-final: $(FINAL)/6_final.odb
	$(FINAL_TARGETS) $(OPENROAD) scripts/check_targets.tcl

check-targets-final-fails: $(FINAL)/6_final.odb
	mkdir -p $(FINAL)/logs
	! $(FINAL_TARGETS) TARGETS_CASE=tests/cases/late_sram_clock.tcl $(OPENROAD) scripts/check_targets.tcl > $(FINAL)/logs/targets_late_sram_clock.log
	grep '^FAIL: .*B_CLK' $(FINAL)/logs/targets_late_sram_clock.log

# chains and a shift through every chain of the final's routed netlist
scan-shift-final: $(FINAL)/6_final.odb
	SCAN_DATABASE=$< $(OPENROAD) scripts/check_chains.tcl
	scripts/scan_shift.sh $<
	! CHAIN_CASE=tests/cases/broken_chain.tcl scripts/scan_shift.sh $< > $(FINAL)/logs/shift_broken.log
	grep '^SCAN CHAIN 5 FAIL' $(FINAL)/logs/shift_broken.log

# the final outline's own checks and sign-off
signoff-final: $(FINAL)/6_final.gds
	$(MAKE) --no-print-directory check-outline check-outline-fails check-targets-final \
		check-targets-final-fails scan-shift-final views-final check-views-final
	$(if $(filter 1,$(VIEWS_UPDATE)),$(MAKE) --no-print-directory views-update-final)
	signoff run signoff/rake.toml -D variant=final -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
