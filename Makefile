SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD   := build
CONFIG  := signoff/okanogan_pgc.toml
SIGNOFF := signoff run $(CONFIG)
PYTHON  ?= python3

include flow/flow.mk
include scripts/clock_tree.mk
include scripts/checks.mk
include scripts/spare_cells.mk
include scripts/measure.mk
include tests/lanes.mk

.PHONY: help
help:
	@echo "make test       continuous-integration suite (model, bench, mutants, flow to detailed placement, checks)"
	@echo "make cases      regenerate tests/cases from the model"
	@echo "make bench      testbench runs on the RTL"
	@echo "make lanes      testbench at LANES = 1 and 3 against the model"
	@echo "make place      flow through detailed placement, with the slice check and placed timing"
	@echo "make signoff    release 3.0 to GDS, its views, sign-off and the own checks"
	@echo "make own-checks the project's own checks on the final layout"
	@echo "make preflight  every tool and module that make signoff calls"
	@echo "make register-loads     load fraction of every register group on the workload"
	@echo "make register-lockstep  registers against release 2.0's RTL in every cycle of the twelve runs (release 2.1, 6f90e7b)"
	@echo "make clock-power        power by group and clock arrivals by branch on a sign-off run's layout"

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

# scan chains walked in the database against the chain report
SCAN_ODB ?= $(FLOW_RESULTS)/3_place.odb
.PHONY: scan-chains-check scan-chains-check-fails
scan-chains-check:
	CHECK_ODB=$(SCAN_ODB) SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.tsv \
	  openroad -no_splash -exit scripts/check_scan_chains.tcl

# a chain report that claims one flop more on chain 3 must be rejected
scan-chains-check-fails:
	mkdir -p $(BUILD)/checks
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "3" { $$3 = $$3 + 1 } { print }' \
	  $(FLOW_RESULTS)/scan_chains.tsv > $(BUILD)/checks/scan_chains_bad.tsv
	! CHECK_ODB=$(SCAN_ODB) SCAN_CHAINS=$(BUILD)/checks/scan_chains_bad.tsv \
	  openroad -no_splash -exit scripts/check_scan_chains.tcl | tee $(BUILD)/checks/scan_chains_bad.log
	grep -q 'chain 3 has [0-9]* flops, the chain report says' $(BUILD)/checks/scan_chains_bad.log

# continuous integration
.PHONY: test
test:
	@bash scripts/ci_suite.sh

# feed points for the IR-drop run, regenerated from the routed database and
# compared with the committed file, which the sign-off configuration includes
POWER_SOURCES ?= signoff/power_sources.toml
.PHONY: power-sources
power-sources:
	mkdir -p $(BUILD)/checks
	ODB=$(FLOW_RESULTS)/6_final.odb OUT=$(BUILD)/checks/power_sources.toml \
	  openroad -no_splash -exit scripts/power_sources.tcl
	diff -u $(POWER_SOURCES) $(BUILD)/checks/power_sources.toml

# a committed file with one feed point moved must be rejected
.PHONY: power-sources-fails
power-sources-fails:
	mkdir -p $(BUILD)/checks
	sed '0,/TopMetal1", /s/TopMetal1", \([0-9]*\)\./TopMetal1", 1\1./' signoff/power_sources.toml \
	  > $(BUILD)/checks/power_sources_moved.toml
	! $(MAKE) --no-print-directory power-sources POWER_SOURCES=$(BUILD)/checks/power_sources_moved.toml

# the project's own checks on the final layout, each run even if another fails
OWN_CHECKS := scan-flush xcheck floorplan-final scan-chains-final gds-layers power-sources \
  spare-cells-check spare-cells-check-opened clock-tree-check clock-tree-check-fails lef-compare \
  lef-compare-fails reset-reach reset-reach-fails reset-reach-data-port-fails reset-reach-ready-port-fails \
  clock-power
.PHONY: own-checks floorplan-final scan-chains-final gds-layers
own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "=== $$check: FAILED"; status=1; }; \
	done; exit $$status

floorplan-final:
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_ODB=$(FLOW_RESULTS)/6_final.odb

scan-chains-final:
	$(MAKE) --no-print-directory scan-chains-check SCAN_ODB=$(FLOW_RESULTS)/6_final.odb

gds-layers:
	$(PYTHON) scripts/check_gds_layers.py $(FLOW_RESULTS)/6_final.gds

# every tool and module that make signoff calls, checked before the flow starts
.PHONY: preflight
preflight:
	PYTHON=$(PYTHON) VIEWS_PYTHON=$(VIEWS_PYTHON) bash scripts/preflight.sh

# an interpreter without pytest must be named
.PHONY: preflight-check-fails
preflight-check-fails:
	mkdir -p $(BUILD)/checks
	rm -rf $(BUILD)/checks/bare_python
	python3 -m venv --without-pip $(BUILD)/checks/bare_python
	! $(MAKE) --no-print-directory preflight PYTHON=$(BUILD)/checks/bare_python/bin/python \
	  | tee $(BUILD)/checks/preflight_bare.log
	grep -q '^preflight: missing Python module pytest for ' $(BUILD)/checks/preflight_bare.log

# The release to GDS, its views, the sign-off command and the own checks,
# each run even if another fails (an item listed in signoff/pending leaves a
# verdict OPEN, which passes here).
SIGNOFF_THREADS ?= $(NUM_CORES)

.PHONY: signoff
signoff: preflight flow-final views
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) > $(BUILD)/signoff-okanogan_pgc.log 2>&1 || true; \
	cat $(BUILD)/signoff-okanogan_pgc.log; \
	tail -n 1 $(BUILD)/signoff-okanogan_pgc.log | grep -Eq '^SIGNOFF (PASS|OPEN)' || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
