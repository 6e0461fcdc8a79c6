export DESIGN_NAME = rmp_port
export DESIGN_NICKNAME = rmp_port
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BLOCK_DIR = $(PROJECT_DIR)/flow/rmp_port
export FLOW_LIB = $(PROJECT_DIR)/flow/lib

# MACROS AND CORNERS
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/rc.tcl

# SYNTHESIS
export PLANNED_CELLS = 23000
# RTL_DIR can name an exported snapshot, so that a run does not follow edits in progress
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/lib/*.sv)) $(sort $(wildcard $(RTL_DIR)/port/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/rmp_port.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 960
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# FLOORPLAN
export DIE_AREA = 0 0 178.848 135
export CORE_AREA = 0.216 0.54 178.632 134.46
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan.tcl
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62

# ABSTRACT
export ABSTRACT_STAGE = 3_place
export ABSTRACT_SDC = $(PROJECT_DIR)/constraints/rmp_port.func.sdc
