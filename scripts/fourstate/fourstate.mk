# FOUR-STATE SIMULATION
FOURSTATE_BUILD = $(BUILD)/fourstate
FOURSTATE_BENCH = scripts/fourstate/fourstate_tb.sv
FOURSTATE_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/port/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/macros/*.v))
FOURSTATE_UNRESET = tests/cases/fourstate/vettore_rmp_unreset.sv rtl/lib/rmp_reset_sync.sv

# Icarus from power-up, with every flop and memory unknown; the log of each run starts empty
define fourstate_run
	rm -rf $(FOURSTATE_BUILD)/$(1)
	mkdir -p $(FOURSTATE_BUILD)/$(1)
	iverilog -g2012 -s fourstate_tb -o $(FOURSTATE_BUILD)/$(1)/bench.vvp $(FOURSTATE_BENCH) $(2) 2>&1 | tee $(FOURSTATE_BUILD)/$(1)/compile.log
	vvp -n $(FOURSTATE_BUILD)/$(1)/bench.vvp 2>&1 | tee $(FOURSTATE_BUILD)/$(1)/run.log
endef

.PHONY: fourstate fourstate-unreset
fourstate:
	$(call fourstate_run,vettore_rmp,$(FOURSTATE_RTL))
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(FOURSTATE_BUILD)/vettore_rmp/run.log

# The stand-in with an unreset tag register must fail on that output and nothing else
fourstate-unreset:
	$(call fourstate_run,unreset,$(FOURSTATE_UNRESET))
	grep -q '^FAIL mac3_tx_tag known after reset' $(FOURSTATE_BUILD)/unreset/run.log
	grep -Eq '^[0-9]+ passed, 1 failed$$' $(FOURSTATE_BUILD)/unreset/run.log
