SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 8

-include model/model.mk
-include flow/flow.mk
-include scripts/fourstate/fourstate.mk
-include scripts/scripts.mk

.PHONY: help ci lock bench mutants early early-rmp_port early-vettore_rmp views signoff

help:
	@echo "make ci        checks run on every landing (the README's test command)"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# SIGN-OFF, FUNCTION
lock:
	signoff lock

bench:
	signoff run signoff/vettore_rmp.toml --only lock,design,bench --out $(BUILD)/signoff/ci_bench

mutants:
	signoff run signoff/vettore_rmp.toml --only mutants --out $(BUILD)/signoff/ci_mutants

# SIGN-OFF, EARLY
# The partition is judged on its placed database, the top on its synthesized netlist
early: early-rmp_port early-vettore_rmp

early-rmp_port:
	signoff run signoff/rmp_port.toml --early $(BUILD)/flow/rmp_port/results/asap7/rmp_port/base/3_3_place_gp.odb \
	  --out $(BUILD)/signoff/early_rmp_port

early-vettore_rmp: synth-vettore_rmp
	signoff run signoff/vettore_rmp.toml --early $(BUILD)/flow/vettore_rmp/results/asap7/vettore_rmp/base/1_2_yosys.v \
	  --out $(BUILD)/signoff/early_vettore_rmp

# HAND-OFF VIEWS
# The partition's LEF and Liberty come from its placed database until the routed flow exists
views: abstract-rmp_port synth-vettore_rmp

# SIGN-OFF, WHOLE
# Every level from a clean checkout as far as the flow goes today, then the full sign-off of each level
signoff: flow abstract-rmp_port fourstate check-floorplan-rmp_port check-floorplan-vettore_rmp
	signoff run signoff/rmp_port.toml --out $(BUILD)/signoff/rmp_port
	signoff run signoff/vettore_rmp.toml --out $(BUILD)/signoff/vettore_rmp

# CONTINUOUS INTEGRATION
ci:
	scripts/ci/steps.sh scripts/ci/steps.txt
