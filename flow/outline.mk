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

.PHONY: outline
outline: $(FLOW)/7_final_outline.gds
