# IMPLEMENTATION FLOW
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
FLOW_BUILD = $(CURDIR)/build/flow

# The platform sets its own list, so ours goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# One ORFS make for a block, in its own work folder, on a fixed set of cores and threads
orfs = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# One OpenROAD session of our own on a block's results, with the block's settings
openroad = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/$(2).tcl RUN_LOG_NAME_STEM=$(2)

# True when a file is missing or older than the database it is made from
stale = [ ! -f $(1) ] || [ $(2) -nt $(1) ]

# Views follow the content of the database they are written from, since stamp.sh touches every
# stage's results: a digest of the database is kept beside the views and compared
views_current = { [ -f $(1) ] && [ "$$(cat $(1).source 2>/dev/null)" = "$$(sha256sum < $(2) | cut -d' ' -f1)" ]; }
views_record = sha256sum < $(2) | cut -d' ' -f1 > $(1).source

# Stages follow the content of their inputs, not their dates (see flow/lib/stamp.sh)
stamp = $(CURDIR)/flow/lib/stamp.sh $(1) $(call results,$(1))

# A global route of a placed floorplan is a congestion probe. On the first top floorplan each
# of the router's rounds against overflow took two to three minutes and 24 had not converged,
# so the probe stops after ten and reports what overflows.
GROUTE_ITERATIONS ?= 10

# STAGES
# Each stage restarts from the saved database of the last stage whose inputs changed
define block_stages
.PHONY: synth-$(1) floorplan-$(1) place-$(1) repair-$(1) groute-$(1) report-$(1) picture-$(1)
synth-$(1):
	$$(call stamp,$(1))
	$$(call orfs,$(1)) synth
	$$(call openroad,$(1),synth_report)

floorplan-$(1): synth-$(1)
	$$(call orfs,$(1)) floorplan

place-$(1): floorplan-$(1)
	$$(call orfs,$(1)) place
	if $$(call stale,$$(FLOW_BUILD)/$(1)/$(1).png,$$(call results,$(1))/3_place.odb); then \
	  $$(call openroad,$(1),place_report) && $$(call openroad,$(1),picture); fi

# Timing repair on the placed database, for its report only: the clock tree starts from 3_place
repair-$(1): place-$(1)
	$$(call orfs,$(1)) $$(call results,$(1))/3_6_place_repair_timing.odb
	$$(call openroad,$(1),place_report) REPORT_STAGE=3_6_place_repair_timing

groute-$(1): place-$(1)
	$$(call openroad,$(1),groute) GROUTE_ITERATIONS=$$(GROUTE_ITERATIONS)

report-$(1):
	$$(call openroad,$(1),place_report)

# Clock tree, routing and GDS
.PHONY: cts-$(1) route-$(1) final-$(1)
# A block with a SHIFT_SDC has its shift hold repaired after the tree, in a session of its own,
# unless its config sets SHIFT_REPAIR = 0
cts-$(1): place-$(1)
	$$(call orfs,$(1)) cts
	if grep -q '^export SHIFT_SDC' flow/$(1)/config.mk && ! grep -q '^export SHIFT_REPAIR = 0' flow/$(1)/config.mk && \
	  { $$(call stale,$$(call results,$(1))/4_2_shift.odb,$$(call results,$(1))/4_1_cts.odb); }; then \
	  $$(call openroad,$(1),clock_shift) && \
	  cp $$(call results,$(1))/4_2_shift.odb $$(call results,$(1))/4_cts.odb; fi

# The repair rounds on the routed database replace 5_route.odb, from which the finish starts.
# A block turns it on with ROUTE_REPAIR = 1 in its config, and the edits of the last slew and
# hold misses with ROUTE_ECO = 1.
route-$(1): cts-$(1)
	$$(call orfs,$(1)) route
	if grep -q '^export ROUTE_REPAIR = 1' flow/$(1)/config.mk && \
	  { $$(call stale,$$(call results,$(1))/5_4_eco.odb,$$(call results,$(1))/5_3_fillcell.odb); }; then \
	  $$(call openroad,$(1),route_repair_shift) && $$(call openroad,$(1),route_repair) && \
	  cp $$(call results,$(1))/5_4_eco.odb $$(call results,$(1))/5_route.odb; fi
	if grep -q '^export ROUTE_ECO = 1' flow/$(1)/config.mk && \
	  { $$(call stale,$$(call results,$(1))/5_5_eco.odb,$$(call results,$(1))/5_3_fillcell.odb); }; then \
	  $$(call openroad,$(1),route_eco) && $$(call openroad,$(1),route_eco_apply) && \
	  cp $$(call results,$(1))/5_5_eco.odb $$(call results,$(1))/5_route.odb; fi

final-$(1): route-$(1)
	$$(call orfs,$(1)) finish

picture-$(1):
	$$(call openroad,$(1),picture)
endef
$(foreach block,rmp_port vettore_rmp,$(eval $(call block_stages,$(block))))

.PHONY: flow
flow: groute-vettore_rmp

# PARTITION VIEWS
# Written from the routed partition with its extracted parasitics, one corner a session, because
# with several loaded every view gets the slow clock-to-output. They are written only when the
# database's content changes, because each new view resynthesizes the top.
# CI gives the top views of the placed partition (PARTITION_VIEW_STAGE=3_place), which need no route.
PARTITION_VIEW_STAGE ?= 6_final
partition_view_step = $(if $(filter 6_final,$(PARTITION_VIEW_STAGE)),final-rmp_port,place-rmp_port)

.PHONY: abstract-rmp_port
abstract-rmp_port: $(partition_view_step)
	if ! $(call views_current,$(call results,rmp_port)/rmp_port_slow.lib,$(call results,rmp_port)/$(PARTITION_VIEW_STAGE).odb); then \
	  for corner in slow fast typical; do \
	    $(call openroad,rmp_port,abstract) ABSTRACT_STAGE=$(PARTITION_VIEW_STAGE) ABSTRACT_CORNER=$$corner || exit 1; \
	  done; \
	  $(call views_record,$(call results,rmp_port)/rmp_port_slow.lib,$(call results,rmp_port)/$(PARTITION_VIEW_STAGE).odb); fi

synth-vettore_rmp: abstract-rmp_port

# TOP VIEWS
# The top's LEF and Liberty come from its routed database with its SPEF, one corner a session
# as for the partition; its netlist, SPEF and GDS are the finish stage's 6_final.*
.PHONY: abstract-vettore_rmp
abstract-vettore_rmp: final-vettore_rmp
	if ! $(call views_current,$(call results,vettore_rmp)/vettore_rmp_slow.lib,$(call results,vettore_rmp)/6_final.odb); then \
	  for corner in slow fast typical; do \
	    $(call openroad,vettore_rmp,abstract) ABSTRACT_CORNER=$$corner || exit 1; \
	  done; \
	  $(call views_record,$(call results,vettore_rmp)/vettore_rmp_slow.lib,$(call results,vettore_rmp)/6_final.odb); fi

# CONTINUOUS INTEGRATION
# The partition through global placement, then the checks that stop a landing
.PHONY: ci-flow
ci-flow:
	$(call orfs,rmp_port) $(call results,rmp_port)/3_3_place_gp.odb
	$(call openroad,rmp_port,ci_check)
	$(call openroad,rmp_port,picture) PICTURE_STAGE=3_3_place_gp
