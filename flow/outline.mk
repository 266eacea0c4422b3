# final outline: the base's final database less the north strip
$(eval $(call stage,7_final_outline,6_final.odb,outline))

$(FLOW)/7_final_outline.gds: $(FLOW)/7_final_outline.odb $(FLOW)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(abspath $(FLOW))/7_final_outline.def \
		-rd in_files="$(GDS_FILES)" \
		-rd seal_file="" \
		-rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(FLOW))/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW)/logs/7_gds.log

.PHONY: outline check-outline check-outline-fails signoff-final
outline: $(FLOW)/7_final_outline.gds

# final die, core and utilisation, the pins of both outlines and the base's empty strip
check-outline: $(FLOW)/6_final.odb $(FLOW)/7_final_outline.odb
	$(OPENROAD) scripts/check_outline.tcl

# the check must fail on a pin moved in the final outline, on a cell and a wire in the
# base's strip, and on a final outline cut 30 rows too low
check-outline-fails: $(FLOW)/6_final.odb $(FLOW)/7_final_outline.odb
	mkdir -p $(FLOW)/logs
	! OUTLINE_CASE=tests/cases/moved_outline_pin.tcl $(OPENROAD) scripts/check_outline.tcl > $(FLOW)/logs/outline_moved_pin.log
	grep '^FAIL: signal pins: .* 1 with other shapes' $(FLOW)/logs/outline_moved_pin.log
	! OUTLINE_CASE=tests/cases/filled_strip.tcl $(OPENROAD) scripts/check_outline.tcl > $(FLOW)/logs/outline_filled_strip.log
	grep '^FAIL: no cell in the base' $(FLOW)/logs/outline_filled_strip.log
	grep '^FAIL: no signal wire in the base' $(FLOW)/logs/outline_filled_strip.log
	! OUTLINE_CASE=tests/cases/short_core.tcl $(OPENROAD) scripts/check_outline.tcl > $(FLOW)/logs/outline_short_core.log
	grep '^FAIL: final core [0-9]* um2 holds' $(FLOW)/logs/outline_short_core.log

# the final outline's own checks and sign-off, after the base's
signoff-final: $(FLOW)/7_final_outline.gds
	$(MAKE) --no-print-directory check-outline check-outline-fails views-final check-views-final
	signoff run signoff/rake.toml -D variant=final $(SIGNOFF_ARGS)
