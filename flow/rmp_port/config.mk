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
# SLVT for the loss record's paths, which LVT and RVT left 39.1 ps short at SS in sign-off
# (rmp_port-16); LVT first, so that flops and clock buffers stay LVT
export ASAP7_USE_VT = LVT RVT SLVT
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
# The loss detection's per-peer record (685be3d) took the cells from 52.5% to 56.4% of the core;
# 23 rows more height bring them back to 54%, and the top's die grows by as much
export DIE_AREA = 0 0 178.848 141.21
export CORE_AREA = 0.216 0.54 178.632 140.67
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan.tcl
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# Repair leaves 30% of the slew limit for the routed wires. At rmp_port-06 a fifth left four pins
# in the replay tags 2.7% over the limit once routed.
export SLEW_MARGIN = 30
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
# No dummy loads: at rmp_port-06 an INVx6 hung on a light leaf net left its ten registers' clock
# pins at 64 ps at TT, against 60
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -dont_use_dummy_load
# Setup is repaired 50 ps past zero after the tree. With SLVT allowed the global route's repair
# met its 60 ps margin, and its hold repair and the hook's clock sizing then took 48 ps of it
# (rmp_port-16, SLVT run)
export SETUP_SLACK_MARGIN = 50
# 15 ps left every scan hop a hold buffer (8.5% of the cell area); 8 ps left six endpoints at
# -3.7 ps at FF once routed (rmp_port-08)
export HOLD_SLACK_MARGIN = 12
export CLOCK_BALANCE = core_clk tx_clk
export CLOCK_PORT_ALIGN = rx_clk
# Shift hold is repaired in a session of its own after the tree, with the shift constraints
export SHIFT_SDC = $(PROJECT_DIR)/constraints/rmp_port.shift.sdc
# 15 ps at placement estimates left scan_in[0] at -10.4 ps at FF once routed (rmp_port-08), and
# 50 left scan_in[3] at -0.9 ps at FF (rmp_port-15)
export SHIFT_PORT_HOLD_MARGIN = 60
# Two fixed delays behind each scan input buffer (about 75 ps at FF, 150 at SS): at rmp_port-09
# the 50 ps budget above, judged on estimates, still left scan_in[0] 18.4 ps short once routed
export SCAN_INPUT_DELAY = HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Clock leaf nets slower than this at SS, in ps, are split (flow/lib/clock_post.tcl)
export CLOCK_LEAF_SLEW = 45

# ROUTING
export SKIP_REPORT_METRICS = 1
# Setup is repaired at global route 60 ps past zero: at rmp_port-15 its repair met with 20 ps
# of margin and sign-off found -34.0 ps once routed
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/groute_pre.tcl
export GROUTE_SETUP_MARGIN = 60
# Longest wire that the global route's hook leaves unbuffered, in um (flow/rmp_port/groute_pre.tcl)
export GROUTE_MAX_WIRE = 80
# Slew margin of the repair on the global route's parasitics, in percent of the limit
export GROUTE_SLEW_MARGIN = 45
# Clock leaves slower than this at SS on the global route's estimate, in ps, get a stronger
# driver; sign-off allows 60 ps at TT, about 64 at SS
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/groute_post.tcl
export GROUTE_CLOCK_SLEW = 50

# ROUTE REPAIR
# Two rounds on the routed database: shift mode first (the receive mux input and hold from the
# tester's side), then functional slews, clock dummy loads, hold and setup, and a new detailed
# route of every net from the guides of an incremental global route. Off: in rmp_port-07 the
# repairs met timing, but the router's result, read back, broke the spacing and via enclosure
# rules at about 22,000 places that its own last iteration did not report.
export ROUTE_REPAIR = 0
# Margins for the difference that drawing every net again makes (within 7 ps on other blocks)
export ECO_HOLD_MARGIN = 8
export ECO_SETUP_MARGIN = 10
# Clock slew at SS above which a leaf net loses its dummy load; sign-off allows 60 ps at TT,
# which was 64 ps at TT for 68 ps at SS at rmp_port-06
export CLOCK_SLEW_REPAIR = 60
# Edits of the routed database for the last misses (flow/lib/route_eco.tcl): a register input
# under ECO_HOLD_LIMIT ps of hold at FF has the LVT or SLVT cells of its path swapped to RVT, then
# its own register and the buffer of its clock tried at other threshold voltages, each when it
# keeps ECO_SETUP_ROOM ps of setup. The session's extraction gave the sign-off slack of
# rmp_port-17 to the 0.01 ps (-2.80 ps at FF), so the limit needs no margin for it.
export ROUTE_ECO = 1
export ECO_HOLD_LIMIT = 2
export ECO_SETUP_ROOM = 50
export ECO_SDC = $(PROJECT_DIR)/constraints/rmp_port.func.sdc
# Clock slew at SS above which a clock pin's driver is swapped to SLVT. Sign-off allows 60 ps at
# TT; at rmp_port-18 one tag slot's leaf read 61.78 ps at TT in sign-off for 68.0 ps at SS in the
# flow's extraction, so 60 ps at TT is 66.0 ps at SS, less 0.5 ps
export ECO_CLOCK_SLEW = 65.5

# ABSTRACT
export ABSTRACT_STAGE ?= 6_final
export ABSTRACT_SDC = $(PROJECT_DIR)/constraints/rmp_port.func.sdc
export ABSTRACT_LATENCY_CLOCKS = core_clk tx_clk
