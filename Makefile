SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD   := build
CONFIG  := signoff/okanogan_pgc.toml
SIGNOFF := signoff run $(CONFIG)
PYTHON  ?= python3

include flow/flow.mk

.PHONY: help
help:
	@echo "make test       continuous-integration suite (model, bench, mutants, flow to detailed placement, checks)"
	@echo "make cases      regenerate tests/cases from the model"
	@echo "make bench      testbench runs on the RTL"
	@echo "make place      flow through detailed placement, with the slice check and placed timing"
	@echo "make signoff    whole flow to GDS, then the sign-off command and the project's own checks"

# model and cases
.PHONY: cases model-test
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests

# function
.PHONY: bench mutants coverage
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) --only lock,design,bench,coverage --out $(BUILD)/signoff/coverage

# implementation
.PHONY: synth place
synth: flow-synth

place: flow-timing

# constraints and taps on the placed database
.PHONY: early
early: flow-ci
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/signoff/early

# the floorplan check must reject a settings file that breaks the floorplan
.PHONY: floorplan-check-fails
floorplan-check-fails: flow-ci
	! $(MAKE) --no-print-directory floorplan-check FLOORPLAN_ODB=$(FLOW_RESULTS)/3_place.odb \
	    FLOORPLAN_SETTINGS=$(CURDIR)/tests/cases/floorplan_bad_settings.mk

# continuous integration
.PHONY: test
test:
	@bash scripts/ci_suite.sh
