# hand-off views of the hard block, one folder for each outline
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
# the two delivered outlines
VIEWS_DATABASE_base ?= $(FLOW)/6_final
VIEWS_DATABASE_final ?= $(FINAL)/6_final
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_VIEWS)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
VIEWS_TCL := flow/views_open.tcl flow/open.tcl flow/settings.tcl $(wildcard constraints/*.sdc)

# the views that are committed under views/OUTLINE; GDS and SPEF are rebuilt with make views
VIEWS_COMMITTED := rake.lef rake.v.gz rake_pg.v.gz \
	$(foreach mode,$(VIEW_MODES),rake_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),rake_$(mode)_$(corner).lib))

.PHONY: views views-base views-final views-update-base views-update-final check-views check-views-final check-views-fails

views: views-base views-final

define outline_views
VIEWS_$(1) := build/views/$(1)
VIEWS_DB_$(1) := $(VIEWS_DATABASE_$(1))

views-$(1): $$(addprefix build/views/$(1)/,$$(VIEWS_COMMITTED) rake.gds \
	$$(foreach corner,$$(VIEW_CORNERS),rake_$$(corner).spef))

build/views/$(1)/rake.gds: $$(VIEWS_DB_$(1)).gds
	mkdir -p $$(@D)
	cp $$< $$@

# abstract, netlists and parasitics from one session on the routed database
build/views/$(1)/layout.done: $$(VIEWS_DB_$(1)).odb flow/views_layout.tcl $$(VIEWS_TCL)
	mkdir -p $$(@D) $(FLOW)/logs
	VIEWS_DIR=$$(@D) VIEWS_DATABASE=$$(VIEWS_DB_$(1)).odb \
		$(OPENROAD) flow/views_layout.tcl 2>&1 | tee $(FLOW)/logs/views_$(1)_layout.log
	touch $$@

build/views/$(1)/rake.lef: build/views/$(1)/layout.done scripts/views_lef.py
	$(PYTHON_EXE) scripts/views_lef.py $$(@D)/abstract.lef.raw $$(@D)/abstract_pins.txt $(SC_LEF) > $$@

build/views/$(1)/%.v.gz: build/views/$(1)/layout.done
	gzip -n -9 -c $$(@D)/$$*.v > $$@

$$(foreach corner,$$(VIEW_CORNERS),build/views/$(1)/rake_$$(corner).spef): build/views/$(1)/layout.done ;

# input slews of the sign-off driving cell, one session for each corner
build/views/$(1)/input_slews_%.tcl: build/views/$(1)/layout.done flow/views_slews.tcl $$(VIEWS_TCL)
	VIEWS_DIR=$$(@D) VIEWS_DATABASE=$$(VIEWS_DB_$(1)).odb CORNER=$$* \
		$(OPENROAD) flow/views_slews.tcl 2>&1 | tee $(FLOW)/logs/views_$(1)_slews_$$*.log

# constraints as signed off, written with the reference pins resolved
build/views/$(1)/rake_%.sdc: build/views/$(1)/layout.done flow/views_sdc.tcl $$(VIEWS_TCL)
	VIEWS_DIR=$$(@D) VIEWS_DATABASE=$$(VIEWS_DB_$(1)).odb MODE=$$* \
		$(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(FLOW)/logs/views_$(1)_sdc_$$*.log
	( echo "# rake, mode $$*: constraints/rake_$$*.sdc as read on the routed database by flow/views_sdc.tcl (write_sdc)"; \
		cat $$@.raw ) > $$@

views-update-$(1): views-$(1)
	mkdir -p views/$(1)
	cp $$(addprefix build/views/$(1)/,$$(VIEWS_COMMITTED)) views/$(1)/
endef

# one timing model for each mode and corner, each in a session with that corner alone
define outline_model
build/views/$(1)/rake_$(2)_$(3).lib: build/views/$(1)/input_slews_$(3).tcl flow/views_model.tcl scripts/views_lib.py $$(VIEWS_TCL)
	VIEWS_DIR=$$(@D) VIEWS_DATABASE=$$(VIEWS_DB_$(1)).odb MODE=$(2) CORNER=$(3) \
		$(OPENROAD) flow/views_model.tcl 2>&1 | tee $(FLOW)/logs/views_$(1)_model_$(2)_$(3).log
	$(PYTHON_EXE) scripts/views_lib.py $$(@D)/rake_$(2)_$(3).lib.raw $(2) $(3) > $$@
endef

$(foreach outline,base final,$(eval $(call outline_views,$(outline))) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(eval $(call outline_model,$(outline),$(mode),$(corner))))))

# the models' port timing against the flat routed design at each corner
check-views: views-base
	VIEWS_FLOW_SPEF=$(VIEWS_DB_base) scripts/check_views.sh base $(VIEWS_DB_base).odb

check-views-final: views-final
	VIEWS_FLOW_SPEF=$(VIEWS_DB_final) scripts/check_views.sh final $(VIEWS_DB_final).odb

# the same check on copies of the slow model, one with a setup value cut by 0.3 ns and one
# with a clock to output 0.094 ns late
check-views-fails: views-base
	mkdir -p $(FLOW)/logs
	! VIEWS_CASE=tests/cases/bad_model.py scripts/check_views.sh base $(VIEWS_DB_base).odb > $(FLOW)/logs/views_bad_model.log
	grep '^FAIL: slow .*desp_valid.* setup' $(FLOW)/logs/views_bad_model.log
	! VIEWS_CASE=tests/cases/late_output.py scripts/check_views.sh base $(VIEWS_DB_base).odb > $(FLOW)/logs/views_late_output.log
	grep '^FAIL: slow desp_ready clock to output' $(FLOW)/logs/views_late_output.log
