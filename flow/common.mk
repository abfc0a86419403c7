# ORFS settings shared by revisions A and B
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = rfi_canceller
export DESIGN_NICKNAME = rfi_canceller
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow

# Sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
ifneq ($(SLOTS),)
export VERILOG_TOP_PARAMS = SLOTS $(SLOTS)
endif

# Constraints
# The flow reads the functional SDC with the test pins free. POST_CTS_TCL reads
# it again from BLOCK_SDC_FILE, because ORFS drops SDC_FILE after synthesis.
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export BLOCK_SDC_FILE = $(SDC_FILE)
export FLOW_TEST_PINS_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Memories and corners
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = \
  RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Synthesis
# Yosys maps against the slow corner, where the block has to close. The units
# keep their hierarchy so that their cell counts can be reported.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
# Kogge-Stone carry lookahead for the adders. The RTL has no plain product
# left: the slots and the butterfly write theirs as Booth carry-save trees.
export SYNTH_OPERATIONS_ARGS = -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_units.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/pins.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export TNS_END_PERCENT = 100

# Clock tree
# The slow-corner fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Wire parasitics of the estimates, fitted to our own extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# Repair margins
# Repair works on estimated wires, and the first routed layout still had
# slew and capacitance misses on long FFT and SRAM nets and hold misses of up
# to 0.14 ns at SRAM inputs in extracted timing, so every repair keeps some
# headroom.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 0.1
export PORT_HOLD_MARGIN = 0.03

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Fill
# Decap cells break the kit's M1.b beside some cells, so rows are filled with
# plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
