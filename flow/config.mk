export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rake
export DESIGN_NICKNAME = rake

export VERILOG_FILES := $(shell /usr/bin/python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/rake_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7233

# Hierarchical synthesis keeps the lanes, the channel register copies and the
# capture flops apart: flat synthesis merges equal registers across modules, so that
# one flop would serve all eight channels. Modules below the size limit (wrappers,
# synchronisers, clock gates) are flattened into their parents.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# The speed script left IHP logic 1.25 ns slower than the area script at 7 ns, and
# its buffers are removed again at the floorplan.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# carry trees by adder width, in place of the Kogge-Stone trees throughout
export SYNTH_OPERATIONS_ARGS = -extra-map $(abspath flow/carry_trees.v)

SRAM_MASTER = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
