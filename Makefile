SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 8

-include model/model.mk
-include flow/flow.mk
-include scripts/fourstate/fourstate.mk
-include scripts/scripts.mk
-include scripts/scan/scan.mk
-include scripts/measure/measure.mk

.PHONY: help ci lock bench coverage mutants mutants-rmp_port early early-rmp_port early-vettore_rmp views signoff

help:
	@echo "make ci        checks run on every landing (the README's test command)"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# SIGN-OFF, FUNCTION
lock:
	signoff lock

bench:
	signoff run signoff/vettore_rmp.toml --only lock,design,bench --out $(BUILD)/signoff/ci_bench

# Coverage and mutants need only the sources. The partition's are drawn inside the top's bench.
coverage:
	signoff run signoff/vettore_rmp.toml --only coverage --out $(BUILD)/signoff/ci_coverage
	signoff run signoff/rmp_port.toml --only coverage --out $(BUILD)/signoff/ci_coverage_rmp_port

mutants:
	signoff run signoff/vettore_rmp.toml --only mutants --out $(BUILD)/signoff/ci_mutants

mutants-rmp_port:
	signoff run signoff/rmp_port.toml --only mutants --out $(BUILD)/signoff/ci_mutants_rmp_port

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
# LEF and Liberty of both levels from their routed databases, one corner a session, and the
# top's routed netlist, SPEF and GDS
views: abstract-rmp_port abstract-vettore_rmp

# SIGN-OFF, WHOLE
# Every level from a clean checkout to GDS, our own measurements, then the full sign-off of each
# level. Each step runs even when an earlier one fails, and the summary lists what failed.
signoff:
	scripts/ci/steps.sh scripts/signoff_steps.txt

# CONTINUOUS INTEGRATION
ci:
	scripts/ci/steps.sh scripts/ci/steps.txt
