# SCAN-SHIFT FLUSH
FLOW_HOME ?= /opt/orfs/flow
SCAN_BUILD = $(BUILD)/scan
SCAN_CPUS ?= 14
SCAN_TIMEOUT ?= 1800
scan_results = $(BUILD)/flow/$(1)/results/asap7/$(1)/base
scan_require = @test -f $(1) || { echo "FAIL missing $(1)"; exit 1; }

# The routed partition when it exists, else the placed one. The chain list is written at
# stitching and holds for every later stage.
SCAN_STAGE ?= $(if $(wildcard $(call scan_results,rmp_port)/6_final.odb),6_final,3_place)
SCAN_TOP_STAGE ?= $(if $(wildcard $(call scan_results,vettore_rmp)/6_final.odb),6_final,3_place)
SCAN_PORT_DB = $(call scan_results,rmp_port)/$(SCAN_STAGE).odb
SCAN_PORT_CHAINS = $(call scan_results,rmp_port)/scan_chains.txt
SCAN_TOP_DB = $(call scan_results,vettore_rmp)/$(SCAN_TOP_STAGE).odb
SCAN_TOP_CHAINS = $(call scan_results,vettore_rmp)/scan_chains.txt

# CELL MODELS
# Built from the typical Liberty of every flavour. The clock gates have no function there, and
# the cells that rtl/macros models already are dropped, so each cell has exactly one model.
SCAN_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_2*.lib*)))
SCAN_MACRO_MODELS = $(sort $(wildcard rtl/macros/*.v))
SCAN_OWN_CELLS = $(shell sed -n 's/^module \([A-Za-z0-9_]*_ASAP7_75t_[A-Z]*\).*/\1/p' $(SCAN_MACRO_MODELS))

$(SCAN_BUILD)/cells.v: $(SCAN_MACRO_MODELS) scripts/scan/cell_models.py
	@test -n "$(SCAN_LIBERTY)" || { echo "FAIL no ASAP7 Liberty under $(FLOW_HOME)"; exit 1; }
	mkdir -p $(SCAN_BUILD)
	taskset -c $(SCAN_CPUS) yosys -q -l $(SCAN_BUILD)/cells.log \
	  -p "$(foreach file,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(file);) delete $(SCAN_OWN_CELLS); opt_clean -purge; write_verilog -noattr $@.raw"
	taskset -c $(SCAN_CPUS) python3 scripts/scan/cell_models.py $@.raw $@

# ONE RUN
# $(1) run folder, $(2) database, $(3) chain list, $(4) database edit or empty
define scan_netlist
	$(call scan_require,$(2))
	$(call scan_require,$(3))
	mkdir -p $(1)
	FLOW_HOME=$(FLOW_HOME) SCAN_DB=$(2) SCAN_NETLIST=$(1)/netlist.v SCAN_EDIT=$(4) SCAN_CHAIN_LIST=$(3) \
	  taskset -c $(SCAN_CPUS) openroad -exit -no_init -threads 1 -log $(1)/netlist.log scripts/scan/netlist.tcl
	$(call scan_require,$(1)/netlist.v)
endef

# $(1) run folder, $(2) netlists, $(3) bench options
define scan_simulate
	taskset -c $(SCAN_CPUS) python3 scripts/scan/flush_bench.py --netlist $(firstword $(2)) --output $(1)/bench.sv $(3)
	taskset -c $(SCAN_CPUS) iverilog -g2012 -s scan_flush_tb -o $(1)/bench.vvp \
	  $(1)/bench.sv $(2) $(SCAN_BUILD)/cells.v $(SCAN_MACRO_MODELS) 2>&1 | tee $(1)/compile.log
	timeout $(SCAN_TIMEOUT) taskset -c $(SCAN_CPUS) vvp -n $(1)/bench.vvp 2>&1 | tee $(1)/run.log
endef

.PHONY: scan-flush-rmp_port scan-flush-vettore_rmp scan-flush-fault scan-flush-capture

# PARTITION
# Standing alone, its core_clk and tx_clk pins carry the scan clock. Its rx mux takes tx_clk in shift.
scan-flush-rmp_port: $(SCAN_BUILD)/cells.v
	rm -rf $(SCAN_BUILD)/rmp_port
	$(call scan_netlist,$(SCAN_BUILD)/rmp_port,$(SCAN_PORT_DB),$(SCAN_PORT_CHAINS),)
	$(call scan_simulate,$(SCAN_BUILD)/rmp_port,$(SCAN_BUILD)/rmp_port/netlist.v, \
	  --module rmp_port --clock core_clk --clock tx_clk --chains $(SCAN_PORT_CHAINS):0)
	grep -qx 'scan: 4 passed, 0 failed' $(SCAN_BUILD)/rmp_port/run.log

# TOP
# The eight partitions are one netlist of the hard block, and their chains run straight
# from scan_in[4p+3:4p] to scan_out[4p+3:4p].
SCAN_TOP_CHAIN_OPTIONS = --chains $(SCAN_TOP_CHAINS):32 $(foreach port,0 1 2 3 4 5 6 7,--chains $(SCAN_PORT_CHAINS):$(shell echo $$((4 * $(port)))))

# The top and eight partitions, about 680,000 cells over some 5,900 cycles, took Icarus 90 minutes of CPU.
scan-flush-vettore_rmp: SCAN_TIMEOUT = 10800
scan-flush-vettore_rmp: $(SCAN_BUILD)/cells.v
	rm -rf $(SCAN_BUILD)/vettore_rmp
	$(call scan_netlist,$(SCAN_BUILD)/vettore_rmp/top,$(SCAN_TOP_DB),$(SCAN_TOP_CHAINS),)
	$(call scan_netlist,$(SCAN_BUILD)/vettore_rmp/port,$(SCAN_PORT_DB),$(SCAN_PORT_CHAINS),)
	$(call scan_simulate,$(SCAN_BUILD)/vettore_rmp,$(SCAN_BUILD)/vettore_rmp/top/netlist.v $(SCAN_BUILD)/vettore_rmp/port/netlist.v, \
	  --module vettore_rmp --clock scan_clk $(SCAN_TOP_CHAIN_OPTIONS))
	grep -qx 'scan: 40 passed, 0 failed' $(SCAN_BUILD)/vettore_rmp/run.log

# FAULT CASE
# The partition with one SI cut in chain 1 must fail that chain and no other.
scan-flush-fault: $(SCAN_BUILD)/cells.v
	rm -rf $(SCAN_BUILD)/fault
	$(call scan_netlist,$(SCAN_BUILD)/fault,$(SCAN_PORT_DB),$(SCAN_PORT_CHAINS),$(CURDIR)/tests/cases/scan/cut_chain.tcl)
	grep -q 'FLW-0931' $(SCAN_BUILD)/fault/netlist.log
	$(call scan_simulate,$(SCAN_BUILD)/fault,$(SCAN_BUILD)/fault/netlist.v, \
	  --module rmp_port --clock core_clk --clock tx_clk --chains $(SCAN_PORT_CHAINS):0)
	grep -q '^FAIL chain 1:' $(SCAN_BUILD)/fault/run.log
	grep -qx 'scan: 3 passed, 1 failed' $(SCAN_BUILD)/fault/run.log

# The partition with one receive flop held out of shift must fail the chain that holds it, since
# the MAC inputs change every cycle of the shift.
scan-flush-capture: $(SCAN_BUILD)/cells.v
	rm -rf $(SCAN_BUILD)/capture
	$(call scan_netlist,$(SCAN_BUILD)/capture,$(SCAN_PORT_DB),$(SCAN_PORT_CHAINS),$(CURDIR)/tests/cases/scan/functional_capture.tcl)
	grep -q 'FLW-0933' $(SCAN_BUILD)/capture/netlist.log
	$(call scan_simulate,$(SCAN_BUILD)/capture,$(SCAN_BUILD)/capture/netlist.v, \
	  --module rmp_port --clock core_clk --clock tx_clk --chains $(SCAN_PORT_CHAINS):0)
	grep -qx 'scan: 3 passed, 1 failed' $(SCAN_BUILD)/capture/run.log
