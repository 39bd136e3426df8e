export PLATFORM = asap7
export DESIGN_NAME = mcs
export DESIGN_NICKNAME = mcs

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_DIR := $(FLOW_HOME)/platforms/asap7

# sources
# The level's design file is the one source of its files and defines, the
# lane count among them, so the flow has no default of its own.
ifeq ($(strip $(DESIGN_FILE)),)
  $(error DESIGN_FILE names no design file of a level)
endif
DESIGN_JSON := $(PROJECT_ROOT)/$(DESIGN_FILE)
JSON_READ := $(or $(PYTHON_EXE),python3) -c 'import json, sys; design = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' $(DESIGN_JSON)
DESIGN_FILES := $(shell $(JSON_READ) '" ".join(design["files"] or [])')
DESIGN_INCLUDES := $(shell $(JSON_READ) '" ".join(design["inc"] or [])')
ifeq ($(strip $(DESIGN_FILES)),)
  $(error $(DESIGN_FILE) lists no RTL file)
endif
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_INCLUDES))
export VERILOG_DEFINES := $(shell $(JSON_READ) '" ".join(f"-D{name}={value}" for name, value in (design.get("defines") or {}).items())')
export SYNTH_HDL_FRONTEND = slang

# constraints
FUNC_SDC := $(PROJECT_ROOT)/constraints/func.sdc
export SDC_FILE = $(if $(wildcard $(FUNC_SDC)),$(FUNC_SDC),$(PROJECT_ROOT)/build/flow/private.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 1111
# scan_en stays free in the flow, so shift paths get hold repair
export SCAN_ENABLE_FREE = 1

# libraries and macros
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MACRO_CELLS = fakeram_256x128 fakeregfile_128x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach cell,$(MACRO_CELLS),$(KIT_DIR)/lef/$(cell).lef)
export ADDITIONAL_LIBS = $(foreach cell,$(MACRO_CELLS),$(KIT_DIR)/lib/NLDM/$(cell).lib)
export GDS_ALLOW_EMPTY = fake.*

# the macros have a typical view only, loaded at both corners and derated in the SDC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1

# floorplan
-include $(WORK_HOME)/die.mk
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
# bands and gaps of flow/floorplan.tcl, um
export FLOORPLAN_WEST_BAND = 20.0
export FLOORPLAN_RESIDUE_WIDTH = 25.0
export FLOORPLAN_TABLE_CHANNEL = 12.0
export FLOORPLAN_CONTEXT_GAP = 12.0
export FLOORPLAN_MOUTH = 6.0
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
# straps of flow/pdn.tcl, um: each net's M9 straps and M8 straps repeat at
# PDN_PITCH, at the offsets given
export PDN_PITCH = 4.32
export PDN_M9_WIDTH = 1.16
export PDN_M9_SPACING = 1.0
export PDN_M9_OFFSET = 1.0
export PDN_M8_WIDTH = 0.24
export PDN_M8_VSS_OFFSETS = 4.32 0.54 1.08 1.62
export PDN_M8_VDD_OFFSETS = 2.43 2.97 3.51
# rows stop four rows short of every macro
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan swap before the grid, stitch once cells have a place
export POST_FLOORPLAN_TCL = $(wildcard $(PROJECT_ROOT)/flow/scan_swap.tcl)
export POST_GLOBAL_PLACE_TCL = $(wildcard $(PROJECT_ROOT)/flow/scan_stitch.tcl)

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Margins cover the spread between the flow's estimates and the extracted
# design that the routed runs measured, up to 15 ps of hold.
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# clock tree
# The flow's tree builder is given the two port nets only, after
# flow/clock_tree.tcl has built the tree below them.
export CLOCK_LEAF_SIZE ?= 16
export CLOCK_LEAF_SPAN ?= 40
export CLOCK_LEAF_GATE ?= ICGx4_ASAP7_75t_L
export CLOCK_LEAF_BUFFER ?= BUFx12f_ASAP7_75t_L
export CLOCK_MACRO_BUFFER ?= BUFx12f_ASAP7_75t_L
export CLOCK_LEAF_SLEW ?= 60
export CLOCK_LEAF_GATE_SIZES ?= ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
export CLOCK_LEAF_BUFFER_SIZES ?= BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# The levels above the leaves are SLVT, which takes about a fifth off each
# stage. The leaves stay LVT, so that gated and ungated groups match and no
# clock gate is SLVT.
export CLOCK_TREE_LEVELS_clk ?= 128 BUFx12f_ASAP7_75t_SL 32 BUFx16f_ASAP7_75t_SL 8 BUFx24_ASAP7_75t_SL 2 BUFx24_ASAP7_75t_SL
export CLOCK_TREE_ROOT ?= BUFx24_ASAP7_75t_SL
export CLOCK_TREE_PORT_BUFFER ?= BUFx24_ASAP7_75t_SL
export CLOCK_BALANCE_SIZES ?= BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CLOCK_BALANCE_STEP ?= 8
export CLOCK_BALANCE_ROUNDS ?= 10
export CLOCK_BALANCE_DOWNSIZE ?= 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree.tcl
export POST_CTS_TCL ?= $(PROJECT_ROOT)/flow/post_cts.tcl
export CLOCK_TREE_SDC = $(FUNC_SDC)
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/shift.sdc
export SHIFT_MODE_TCL = $(PROJECT_ROOT)/flow/shift_mode.tcl
export SCAN_RESTITCH_TCL = $(PROJECT_ROOT)/flow/scan_restitch.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -clk_nets {clk reg_clk}

# routing and final
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_grt.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_rc.tcl
export VIA_RC_TCL = $(PROJECT_ROOT)/flow/via_rc.tcl
