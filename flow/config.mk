PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow
GENERATED_DIR ?= $(PROJECT_DIR)/build/flow/generated

# DESIGN
export DESIGN_NAME = gavelo_bin
export DESIGN_NICKNAME = gavelo_bin
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/gavelo_bin.synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# MACROS AND CORNERS
# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, which no net meets, and
# repair then buffers every DOUT pin for nothing. The flow reads run-time copies with
# 0.064 pF (SRAM_LIB_DIR, made by the Makefile).
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIB_DIR ?= $(PLATFORM_DIR)/lib
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_LIB_DIR)/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# FLOORPLAN
-include $(GENERATED_DIR)/outline.mk
# Synthesis leaves buffering to layout, and its few buffers were placed without
# positions, so they go before placement. Setup repair on the unplaced netlist would
# read wire load models and buffer the reset trees for nothing.
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(GENERATED_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/channel_regions.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/macro_rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/power_taps.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(GENERATED_DIR)/pins.tcl
# A speed grade places every pin where release 1.0's layout placed it, so that the two
# abstracts are the same.
ifneq ($(PIN_PLACEMENT),)
export PRE_IO_PLACEMENT_TCL = $(PIN_PLACEMENT)
endif
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pin_flops.tcl
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/repair_setup.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree's leaves too. Timing repair waits for the
# hook after the tree, which first reads the constraints again so that port budgets
# count from the tree's mean arrival.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Hold into the SRAMs is read from tables of 1 ns at the slow corner, so repair keeps
# 0.1 ns in hand.
export HOLD_SLACK_MARGIN = 0.1
# An input that selects a clock ahead of its reference pin keeps the stock path
# reports from ending.
export SKIP_REPORT_METRICS = 1

# The 160 MHz grade repairs setup to 0.2 ns, the margin by which the flow's timing can be
# kinder than the sign-off's, and hold to 0.05 ns. The south inputs' hold is about 0.05 ns
# without padding, and each delay cell that a 0.1 ns margin adds there costs 0.15 ns of
# setup at the slow corner.
ifeq ($(SPEED_GRADE),160)
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.05
endif

# Release 2.1 times every corner with wire values fitted to the sign-off's extraction (the
# Makefile's FLOW_RC_TCL). Its flow then sees what the sign-off times, so the margins only
# cover the step from global routes to extracted wires: setup 0.03 ns over the classes'
# 0.2 ns, and hold 0.015 ns over the port paths' 0.05 ns.
ifeq ($(LOW_POWER),1)
export SETUP_SLACK_MARGIN = 0.23
export HOLD_SLACK_MARGIN = 0.065
export MACRO_CHAIN_SEGMENT = 450
endif

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
# Decap goes in before detailed routing, and plain fill cells take the rest after it.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINISHING
# The grid's drop is left to the sign-off, which feeds it at the taps.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
