export DESIGN_NAME = vettore_rmp
export DESIGN_NICKNAME = vettore_rmp
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BLOCK_DIR = $(PROJECT_DIR)/flow/vettore_rmp
export FLOW_LIB = $(PROJECT_DIR)/flow/lib

# MACROS, PARTITIONS AND CORNERS
# The port partition comes in as the abstract written from its own placed database
MACROS = fakeram7_64x256 fakeregfile_64x64
PARTITION_VIEWS = $(PROJECT_DIR)/build/flow/rmp_port/results/asap7/rmp_port/base
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(PARTITION_VIEWS)/rmp_port.lef
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(PARTITION_VIEWS)/rmp_port_slow.lib
export GDS_ALLOW_EMPTY = fake.*
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
KIT_MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(PARTITION_VIEWS)/rmp_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(PARTITION_VIEWS)/rmp_port_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(PARTITION_VIEWS)/rmp_port_typical.lib
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/rc.tcl

# SYNTHESIS
# rmp_port is not read: the partition's Liberty view stands for it
export PLANNED_CELLS = 20000
# RTL_DIR can name an exported snapshot, so that a run does not follow edits in progress
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/lib/*.sv)) $(sort $(wildcard $(RTL_DIR)/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/vettore_rmp.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 960
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
# Flops keep the RTL's names, so that sign-off can pair them with the RTL register by register
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/synth_names.tcl

# FLOORPLAN
# The height was 223.29 um until vettore_rmp-12, where the band's horizontal wiring east of the
# centre column overflowed by 66,988 gcell edges after ten rounds; 26.73 um more band (926 rows)
# took that to 10,607, nearly all where the centre column meets the east band. The length beyond
# the partitions and channels is the centre column, so 8.0:1 widens it from 266 to 479 um, which
# took the probe to 321 (vettore_rmp-13).
# The partitions grew by 6.21 um in height at 685be3d, and the die with them, so that the band
# keeps its 109.9 um
export DIE_AREA = 0 0 2000.16 256.23
export CORE_AREA = 0.432 0.54 1999.728 255.69
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan.tcl
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Repair leaves a fifth of the slew limit for the routed wires
export SLEW_MARGIN = 20
# At 0.55 the window and the sequencer packed around the centre column and placed at -1,225.1 ps
# with 137,472 of the placer's routing overflow. At 0.40 they spread along the band, at
# -396.8 ps and 10,788, and 0.33 was slower again (-633.5 ps, vettore_rmp-12).
export PLACE_DENSITY = 0.40
export SCAN_CHAINS = 8
# The MAC transmit registers, the top's only tx_clk flops, take chain 38 and the register port's
# flops chain 39, so no chain changes domain. The six core_clk chains are a sixth longer than seven
# would be. On a core_clk chain the transmit registers would sit behind a lockup latch, whose path
# into the first of them has half a functional cycle.
export SCAN_CHAIN_DOMAINS = core_clk core_clk core_clk core_clk core_clk core_clk tx_clk reg_clk
export SCAN_FIRST_PORT = 32
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/stages.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/stages_release.tcl

# CLOCK TREE
# Timing is repaired in the hook, after the SDC is read again with the tree's arrivals
export FLOW_SDC = $(SDC_FILE)
# Both trunks are built by hand ahead of the tree builder, which then builds only the trees
# below the taps (flow/vettore_rmp/trunk.tcl appends their nets to CTS_ARGS)
export PRE_CTS_TCL = $(BLOCK_DIR)/trunk.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export CLOCK_TRUNK_POST = $(BLOCK_DIR)/trunk_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -dont_use_dummy_load
# Clock nets between buffers, the trunks above all, are routed on M6 and M7, which trunk.tcl also
# takes for their estimate. On M4 and M5 the end partitions' pins came about 100 ps later at SS.
export MIN_CLK_ROUTING_LAYER = M6
# The gates' enable and scan_en nets are buffered once the gates stand at their registers
export CLOCK_DESIGN_REPAIR = 1
# The routed repair round mends what 8 ps misses, as in the partition
export HOLD_SLACK_MARGIN = 8
# Neither setup nor hold is repaired after the tree, nor shift hold in its own session, until
# the RTL paths and the scan order are fixed (flow/vettore_rmp/clock.tcl)
export CLOCK_SETUP_REPAIR = 0
export CLOCK_HOLD_REPAIR = 0
export SHIFT_REPAIR = 0
# The chains are ordered again by clock arrival once the tree exists (flow/lib/scan_restitch.tcl)
export SCAN_RESTITCH = 1
# The top's only tx_clk registers are the MAC transmit registers, so both clocks' partition pins
# are set from the top's core_clk registers, which also gives the two trunks one insertion target
export TRUNK_PARTITION_LATENCY = $(PARTITION_VIEWS)/rmp_port_clock.txt
# Shift hold is repaired in a session of its own after the tree, as in the partition
export SHIFT_SDC = $(PROJECT_DIR)/constraints/vettore_rmp.shift.sdc
export SHIFT_PORT_HOLD_MARGIN = 15

# ROUTING
export SKIP_REPORT_METRICS = 1
# Global route takes up to 30 rounds against overflow. On the 2000 um die the probe of
# vettore_rmp-13 left 321 gcell edges after ten, in 17 minutes on eight threads. A route that still
# overflows stops the stage (GRT-0116) with 5_1_grt-failed.odb and its congestion report, so
# that detailed routing never starts from it. Repair at global route is left out, since setup
# is far from met. The detailed router stops after three iterations without antenna rounds,
# each of which would route the whole top again. Its first iteration took 19 minutes on eight
# threads for the partition's 67,597 nets, and the top has about four times as many.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
# The stock antenna repair after the first route left no routes behind on the overflowing top
# (EST-0005 at vettore_rmp-10). Without it the stage wrote its database in 41 minutes at 26.2 GB.
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/groute_pre.tcl
export DETAILED_ROUTE_END_ITERATION = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ROUTE REPAIR
# Off until the top is routed. The rounds are those of the partition (flow/lib/route_repair_shift.tcl
# and route_repair.tcl), with the top's shift SDC of the clock tree section.
export ROUTE_REPAIR = 0
export ECO_HOLD_MARGIN = 8
export ECO_SETUP_MARGIN = 10
export CLOCK_SLEW_REPAIR = 60

# FINISH
# The partition's own GDS goes into the top's; the kit's fake SRAMs have none
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds

# ABSTRACT
# The views for chip integration, written from the routed top (make abstract-vettore_rmp)
export ABSTRACT_STAGE ?= 6_final
export ABSTRACT_SDC = $(PROJECT_DIR)/constraints/vettore_rmp.func.sdc
