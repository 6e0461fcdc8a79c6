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
# Repair leaves a fifth of the slew limit for the routed wires, which added up to 13 ps over it
export SLEW_MARGIN = 20
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 4
export SCAN_CHAIN_DOMAINS = core_clk core_clk tx_clk rx_clk
export SCAN_FIRST_PORT = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch.tcl

# CLOCK TREE
# Timing is repaired in the hook, after the SDC is read again with the tree's arrivals
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_LIB)/clock_pre.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# 15 ps left every scan hop a hold buffer (8.5% of the cell area); the routed ECO mends what 8 ps misses
export HOLD_SLACK_MARGIN = 8
export CLOCK_BALANCE = core_clk tx_clk
export CLOCK_PORT_ALIGN = rx_clk

# ROUTING
export SKIP_REPORT_METRICS = 1

# ROUTE REPAIR
# Off: in its first run (rmp_port-06) the incremental global route handed the detailed router
# guides for every net, which it then drew again over the routed wires (1.9 million markers).
export ROUTE_REPAIR = 0
# Hold is repaired again on the extracted layout, with a few ps for the difference from sign-off
export ECO_HOLD_MARGIN = 4

# ABSTRACT
export ABSTRACT_STAGE ?= 6_final
export ABSTRACT_SDC = $(PROJECT_DIR)/constraints/rmp_port.func.sdc
