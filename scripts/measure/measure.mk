# LAYOUT MEASUREMENTS
# MEASURE_STAGE=4_cts MEASURE_SOURCE=database reads a partition's database before routing, with estimated wires
FLOW_HOME ?= /opt/orfs/flow
MEASURE_STAGE ?= 6_final
MEASURE_SOURCE ?= netlist
MEASURE_CORNERS ?= SS TT FF
MEASURE_CPUS ?= 14
MEASURE_FLOW ?= $(BUILD)/flow
MEASURE_OUT = $(BUILD)/measure

measure_env = MEASURE_BLOCK=$(1) MEASURE_FLOW=$(MEASURE_FLOW) MEASURE_STAGE=$(MEASURE_STAGE) \
  MEASURE_SOURCE=$(MEASURE_SOURCE) FLOW_HOME=$(FLOW_HOME)
measure_openroad = taskset -c $(MEASURE_CPUS) openroad -exit -no_init -threads 2
measure_sta = taskset -c $(MEASURE_CPUS) sta -no_init -no_splash -threads 2 -exit
measure_timer = $(if $(filter database,$(MEASURE_SOURCE)),$(measure_openroad),$(measure_sta))

# ONE SCRIPT, EVERY CORNER AND MODE
# $(1) script, $(2) block, $(3) modes, $(4) tool, $(5) corners if not all. Each session is one corner and one mode, and passes
# only on its own closing line, so a session that stops early fails.
define measure_sessions
	mkdir -p $(MEASURE_OUT)/$(2)
	status=0; \
	for mode in $(3); do \
	  for corner in $(or $(5),$(MEASURE_CORNERS)); do \
	    log=$(MEASURE_OUT)/$(2)/$(1).$$mode.$$corner.log; \
	    $(call measure_env,$(2)) MEASURE_CORNER=$$corner MEASURE_MODE=$$mode $(4) scripts/measure/$(1).tcl > $$log 2>&1 || true; \
	    grep -E '^(PASS|FAIL|INFO) |^$(1): ' $$log || true; \
	    tail -n 1 $$log | grep -Eqx '$(1): [0-9]+ passed, 0 failed' || { echo "FAILED $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status
endef

.PHONY: measure measure-rmp_port measure-vettore_rmp
measure: measure-rmp_port measure-vettore_rmp

# PARTITION
# Flat timing belongs to the top, which holds the eight copies
.PHONY: measure-clock_tree-rmp_port measure-clock_slew-rmp_port measure-hold_buffers-rmp_port
measure-rmp_port: measure-clock_tree-rmp_port measure-clock_slew-rmp_port measure-hold_buffers-rmp_port slvt-rmp_port

measure-clock_tree-rmp_port:
	$(call measure_sessions,clock_tree,rmp_port,func,$(measure_timer))

measure-clock_slew-rmp_port:
	$(call measure_sessions,clock_slew,rmp_port,func shift,$(measure_timer))

measure-hold_buffers-rmp_port:
	$(call measure_sessions,hold_buffers,rmp_port,func,$(measure_openroad),TT)

# TOP
# Clock trees, slews and timing are read flat, through both netlists and each copy's parasitics
.PHONY: measure-clock_tree-vettore_rmp measure-clock_slew-vettore_rmp measure-flat_timing measure-hold_buffers-vettore_rmp \
  measure-scan_enable-vettore_rmp
measure-vettore_rmp: measure-clock_tree-vettore_rmp measure-clock_slew-vettore_rmp measure-flat_timing \
  measure-scan_enable-vettore_rmp measure-hold_buffers-vettore_rmp slvt-vettore_rmp

measure-clock_tree-vettore_rmp:
	$(call measure_sessions,clock_tree,vettore_rmp,func shift,$(measure_sta))

measure-clock_slew-vettore_rmp:
	$(call measure_sessions,clock_slew,vettore_rmp,func shift,$(measure_sta))

measure-flat_timing:
	$(call measure_sessions,flat_timing,vettore_rmp,func shift,$(measure_sta))

# The tester's scan enable in shift, judged at SS like every setup check
measure-scan_enable-vettore_rmp:
	$(call measure_sessions,scan_enable,vettore_rmp,shift,$(measure_timer),SS)

measure-hold_buffers-vettore_rmp:
	$(call measure_sessions,hold_buffers,vettore_rmp,func,$(measure_openroad),TT)

# Hold misses by kind on a database and the SDC that the flow wrote with it (MEASURE_SOURCE=database, MEASURE_STAGE=4_cts)
.PHONY: measure-hold_kinds-vettore_rmp
measure-hold_kinds-vettore_rmp:
	$(call measure_sessions,hold_kinds,vettore_rmp,func,$(measure_openroad),SS FF)

# FAULT CASES
# $(1) script, $(2) block, $(3) corner, $(4) mode, $(5) tool, $(6) case, $(7) item. A case passes only when
# the script fails that item on the broken design and still reaches its closing line.
define measure_fault
	mkdir -p $(MEASURE_OUT)/faults
	$(call measure_env,$(2)) MEASURE_CORNER=$(3) MEASURE_MODE=$(4) MEASURE_FAULT=tests/cases/measure/$(6).tcl \
	  $(5) scripts/measure/$(1).tcl > $(MEASURE_OUT)/faults/$(6).log 2>&1 || true
	grep -E '^(FAIL|INFO fault) |^$(1): ' $(MEASURE_OUT)/faults/$(6).log || true
	grep -Eq '^FAIL $(7) ' $(MEASURE_OUT)/faults/$(6).log
	tail -n 1 $(MEASURE_OUT)/faults/$(6).log | grep -Eqx '$(1): [0-9]+ passed, [1-9][0-9]* failed'
	@echo "CAUGHT $(6)"
endef

.PHONY: measure-faults measure-fault-clock_late_leaf measure-fault-clock_overload measure-fault-hold_every_flop \
  measure-fault-flat_slow_edge measure-fault-unannotated_wire measure-fault-receive_slow_pointer \
  measure-fault-scan_enable_late
measure-faults: measure-fault-clock_late_leaf measure-fault-clock_overload measure-fault-hold_every_flop \
  measure-fault-flat_slow_edge measure-fault-unannotated_wire measure-fault-receive_slow_pointer \
  measure-fault-scan_enable_late

measure-fault-clock_late_leaf:
	$(call measure_fault,clock_tree,rmp_port,SS,func,$(measure_timer),clock_late_leaf,core_clk-skew)

measure-fault-clock_overload:
	$(call measure_fault,clock_slew,rmp_port,SS,func,$(measure_timer),clock_overload,core_clk-slew)

measure-fault-hold_every_flop:
	$(call measure_fault,hold_buffers,rmp_port,TT,func,$(measure_openroad),hold_every_flop,hold-share)

measure-fault-unannotated_wire:
	$(call measure_fault,clock_tree,rmp_port,SS,func,$(measure_timer),unannotated_wire,parasitics)

measure-fault-flat_slow_edge:
	$(call measure_fault,flat_timing,vettore_rmp,SS,func,$(measure_sta),flat_slow_edge,flat-setup)

measure-fault-receive_slow_pointer:
	$(call measure_fault,flat_timing,vettore_rmp,SS,func,$(measure_sta),receive_slow_pointer,flat-receive)

# The scan enable script reads the partition alone as it reads the flat top, and the partition's database comes first
measure-fault-scan_enable_late:
	$(call measure_fault,scan_enable,rmp_port,SS,shift,$(measure_timer),scan_enable_late,scan-enable)
