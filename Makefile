SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 8

-include model/model.mk
-include flow/flow.mk
-include scripts/fourstate/fourstate.mk
-include scripts/scripts.mk

.PHONY: help ci lock bench mutants early signoff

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

# CONTINUOUS INTEGRATION
ci:
	scripts/ci/steps.sh scripts/ci/steps.txt
