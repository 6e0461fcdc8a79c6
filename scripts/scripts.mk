# FLOORPLAN, SCAN AND SLVT CHECKS
FLOW_HOME ?= /opt/orfs/flow
CHECKS := $(BUILD)/checks
CHECK_STAGE ?= 3_3_place_gp
SLVT_STAGE ?= 6_final
check_results = $(BUILD)/flow/$(1)/results/asap7/$(1)/base
check_require = @test -f $(1) || { echo "FAIL missing $(1)"; exit 1; }

# The flow's settings as ORFS resolves them, platform defaults included
CHECK_SETTING_NAMES = MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
define check_settings
	$(call check_require,flow/$(1)/config.mk)
	mkdir -p $(CHECKS)/$(1)
	$(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(CURDIR)/$(CHECKS)/$(1)/settings $(addprefix print-,$(CHECK_SETTING_NAMES)) \
	  | sed -nE 's/^([A-Z0-9_]+): (.*)$$/set setting(\1) {\2}/p' > $(CHECKS)/$(1)/settings.tcl
endef

check_env = CHECK_FLOORPLAN_DB=$(call check_results,$(1))/2_floorplan.odb \
  CHECK_RULES=scripts/floorplan/$(1).rules.tcl CHECK_SETTINGS=$(CHECKS)/$(1)/settings.tcl CHECK_STAGE=$(CHECK_STAGE)

# ONE BLOCK
# The summary line is checked as well as the exit code, so a check that stops early never passes.
define block_checks
.PHONY: check-floorplan-$(1) slvt-$(1)
check-floorplan-$(1):
	$$(call check_settings,$(1))
	$$(call check_require,$$(call check_results,$(1))/$$(CHECK_STAGE).odb)
	$$(call check_env,$(1)) CHECK_DB=$$(call check_results,$(1))/$$(CHECK_STAGE).odb \
	  openroad -exit -no_init -threads 4 scripts/floorplan/check_floorplan.tcl 2>&1 | tee $$(CHECKS)/$(1)/floorplan.log
	tail -n 1 $$(CHECKS)/$(1)/floorplan.log | grep -Eqx '[0-9]+ passed, 0 failed'

slvt-$(1):
	$$(call check_require,$$(call check_results,$(1))/$$(SLVT_STAGE).odb)
	mkdir -p $$(CHECKS)/$(1)
	CHECK_DB=$$(call check_results,$(1))/$$(SLVT_STAGE).odb \
	  openroad -exit -no_init -threads 4 scripts/measure/slvt_share.tcl 2>&1 | tee $$(CHECKS)/$(1)/slvt.log
	tail -n 1 $$(CHECKS)/$(1)/slvt.log | grep -Eqx '1 passed, 0 failed'
endef
$(foreach block,rmp_port vettore_rmp,$(eval $(call block_checks,$(block))))

# FAULT CASES
# Each case breaks one rule of the placed partition, and must fail that rule and no other.
FLOORPLAN_FAULTS = cells_removed:utilization halo_cell:keepouts pin_edge:pins-north port_stray:pins-all \
  sram_turn:replay-group regfile_drop:descriptors-north scan_unswap:scan-flops chain_cut:chains layer_raise:layers
.PHONY: check-floorplan-faults
check-floorplan-faults:
	$(call check_settings,rmp_port)
	$(call check_require,$(call check_results,rmp_port)/$(CHECK_STAGE).odb)
	$(call check_env,rmp_port) CHECK_DB=$(call check_results,rmp_port)/$(CHECK_STAGE).odb \
	  scripts/floorplan/check_faults.sh scripts/floorplan/check_floorplan.tcl $(CHECKS)/faults $(FLOORPLAN_FAULTS)
	FLOW_HOME=$(FLOW_HOME) CHECK_DB=$(call check_results,rmp_port)/$(CHECK_STAGE).odb \
	  scripts/floorplan/check_faults.sh scripts/measure/slvt_share.tcl $(CHECKS)/faults/slvt slvt_swap:slvt-share
