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
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/power_taps.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(GENERATED_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pin_flops.tcl
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/repair_setup.tcl
