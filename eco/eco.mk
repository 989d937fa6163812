# Revisions 2 (release 1.1), 3 (release 1.2) and 4 (release 1.3) are ECOs,
# each on the routed database of the release before it. The frozen sources
# stay as they are. Each revision's patches, applied in turn, make a patched
# copy of the project, whose RTL is synthesized again for the equivalence
# check, and the revision's ECO script edits the earlier database in a flow
# variant of its own. ECO selects the revision, and the eco3-* and eco4-*
# targets run the eco-* ones with ECO=3 and ECO=4.
ECO ?= 2

ifeq ($(ECO),2)
ECO_NAME          := eco
ECO_PATCHES       := eco/rtl.patch eco/bench.patch
ECO_SCRIPT        := eco/hold_phase.tcl
ECO_RELEASE_SLACK := eco/release_slack.tsv
ECO_START_VARIANT := base
ECO_START_TARGET  := flow-final
ECO_RELEASE_RUN   ?= sign-5
ECO_RELEASE_NAME  := 1.0
ECO_RELEASE_CONFIG := okanogan_pgc
else ifeq ($(ECO),3)
ECO_NAME          := eco3
ECO_PATCHES       := eco/rtl.patch eco/bench.patch eco/rev3/rtl.patch eco/rev3/bench.patch
ECO_SCRIPT        := eco/rev3/hold_state.tcl
ECO_RELEASE_SLACK := eco/rev3/release_slack.tsv
ECO_START_VARIANT := eco
ECO_START_TARGET  := eco-layout-2
ECO_RELEASE_RUN   ?= rel-2
ECO_RELEASE_NAME  := 1.1
ECO_RELEASE_CONFIG := okanogan_pgc_eco
else ifeq ($(ECO),4)
ECO_NAME          := eco4
ECO_PATCHES       := eco/rtl.patch eco/bench.patch eco/rev3/rtl.patch eco/rev3/bench.patch \
  eco/rev4/rtl.patch eco/rev4/bench.patch
ECO_SCRIPT        := eco/rev4/input_fade.tcl
ECO_RELEASE_SLACK := eco/rev4/release_slack.tsv
ECO_START_VARIANT := eco3
ECO_START_TARGET  := eco-layout-3
ECO_RELEASE_RUN   ?= rel-3
ECO_RELEASE_NAME  := 1.2
ECO_RELEASE_CONFIG := okanogan_pgc_eco3
else
$(error ECO must be 2, 3 or 4)
endif

ECO_BUILD   := $(BUILD)/$(ECO_NAME)
ECO_SRC     := $(ECO_BUILD)/src
ECO_CONFIG  := signoff/okanogan_pgc_$(ECO_NAME).toml
ECO_VARIANT := $(ECO_NAME)
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/okanogan_pgc/$(ECO_VARIANT)
ECO_SYNTH   := $(ECO_SRC)/build/flow/results/ihp-sg13g2/okanogan_pgc/base/1_2_yosys.v
ECO_START   := $(FLOW_WORK)/results/ihp-sg13g2/okanogan_pgc/$(ECO_START_VARIANT)

ECO_TARGETS := eco-src eco-bench eco-synth eco-layout eco-views eco-views-commit eco-own-checks \
  eco-release-slack eco-record
.PHONY: $(subst eco-,eco3-,$(ECO_TARGETS)) $(subst eco-,eco4-,$(ECO_TARGETS)) eco-layout-2 eco-layout-3
$(subst eco-,eco3-,$(ECO_TARGETS)): eco3-%:
	$(MAKE) --no-print-directory eco-$* ECO=3

$(subst eco-,eco4-,$(ECO_TARGETS)): eco4-%:
	$(MAKE) --no-print-directory eco-$* ECO=4

eco-layout-2:
	$(MAKE) --no-print-directory eco-layout ECO=2

eco-layout-3:
	$(MAKE) --no-print-directory eco-layout ECO=3

# patched copy
# The copy is made again from the checkout every time. Its build folder is
# kept, since the synthesis stage compares digests of its inputs.
.PHONY: eco-src
eco-src:
	mkdir -p $(ECO_SRC)
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git ls-files -z | xargs -0 cp --parents -t $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	jq --arg dir $(ECO_SRC)/ -f eco/design.jq $(ECO_SRC)/design.json > $(ECO_BUILD)/design.json
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests

# the testbench of the revision on the patched RTL
.PHONY: eco-bench
eco-bench: eco-src
	mkdir -p $(BUILD)/signoff
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(ECO_NAME)-bench 2>&1 \
	  | tee $(BUILD)/signoff/$(ECO_NAME)-bench.log
	tail -n 1 $(BUILD)/signoff/$(ECO_NAME)-bench.log | grep -q '^SIGNOFF PARTIAL'

# the patched RTL synthesized by the flow's own synthesis stage
.PHONY: eco-synth
eco-synth: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) flow-synth NUM_CORES=$(NUM_CORES)

# the ECO on the earlier release's database, then the flow's final report and GDS
.PHONY: eco-layout eco-layout-steps
eco-layout: $(ECO_START_TARGET)
	$(MAKE) --no-print-directory eco-layout-steps FLOW_VARIANT=$(ECO_VARIANT)

# The ECO times all three corners of sign-off, so it reads the typical
# Liberty as well. Timing loads the design with the placement SDC of
# release 1.0, which every later release keeps.
ECO_PLACE_SDC := $(FLOW_WORK)/results/ihp-sg13g2/okanogan_pgc/base/3_place.sdc
ECO_SCRIPT_VARS = ECO_START=$(ECO_START) ECO_PLACE_SDC=$(ECO_PLACE_SDC) \
  ECO_BEGIN=$(FLOW_PROJECT)/eco/eco_begin.tcl ECO_FINISH=$(FLOW_PROJECT)/eco/eco_finish.tcl \
  ECO_TIMING=$(FLOW_PROJECT)/eco/timing.tcl \
  ECO_TIMING_EXTRACT=$(FLOW_PROJECT)/eco/timing_extract.tcl \
  ECO_TIMING_SESSION=$(FLOW_PROJECT)/eco/timing_session.tcl \
  ECO_RELEASE_SLACK=$(FLOW_PROJECT)/$(ECO_RELEASE_SLACK) "CORNERS=slow fast typ"
ECO_START_FILES = $(addprefix $(ECO_START)/,6_final.odb 6_final.sdc scan_chains.tsv slice_sites.tsv trace_sites.tsv) \
  $(ECO_PLACE_SDC)

eco-layout-steps:
	$(call flow_step,6_eco,final,$(ECO_START_FILES),6_1_fill.odb 6_1_fill.sdc 5_route.sdc scan_chains.tsv slice_sites.tsv trace_sites.tsv eco_cells.tsv eco_nets.txt eco_timing.tsv,run RUN_SCRIPT=$(FLOW_PROJECT)/$(ECO_SCRIPT) $(ECO_SCRIPT_VARS) RUN_LOG_NAME_STEM=6_eco)
	$(call flow_step,6_report,final,6_1_fill.odb 6_1_fill.sdc 5_route.sdc,6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef,do-6_final.sdc do-6_report)
	$(call flow_step,6_gds,final,6_final.def 6_final.odb,6_final.gds,do-gds)
	$(FLOW_KLAYOUT) -zz -r $(FLOW_DIR)/check_via_spacing.py -rd gds=$(FLOW_RESULTS)/6_final.gds
	$(call flow_script,$(FLOW_DIR)/check_slices.tcl,$(FLOW_RESULTS)/6_final.odb)
	$(FLOW_KLAYOUT) -zz -r $(FLOW_DIR)/layout_image.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd layers=$(FLOW_PLATFORM)/sg13g2.lyp -rd image=$(FLOW_WORK)/okanogan_pgc_$(ECO_NAME)_layout.png \
	  -rd marks=$(FLOW_RESULTS)/eco_cells.tsv

# hand-off views of the ECO layout, committed under views/eco (release 1.1),
# views/eco3 (release 1.2) and views/eco4 (release 1.3)
ECO_VIEWS = FLOW_VARIANT=$(ECO_VARIANT) VIEWS_DIR=$(FLOW_WORK)/views-$(ECO_NAME) \
  VIEWS_COMMIT=$(FLOW_PROJECT)/views/$(ECO_NAME)

.PHONY: eco-views eco-views-commit
eco-views: eco-layout
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

# The pin table written from the ECO's LEF must equal the committed one,
# since no ECO changes a pin.
eco-views-commit: eco-views
	mkdir -p views/$(ECO_NAME)
	cp $(addprefix $(FLOW_WORK)/views-$(ECO_NAME)/,$(VIEWS_COMMITTED)) views/$(ECO_NAME)/
	python3 scripts/pin_table.py --lef views/$(ECO_NAME)/okanogan_pgc.lef --out $(ECO_BUILD)/pins.rst
	diff <(tail -n +2 $(ECO_BUILD)/pins.rst) <(tail -n +2 doc/pins.rst)

# the own checks on the ECO layout, against the patched synthesis
.PHONY: eco-own-checks
eco-own-checks:
	$(MAKE) --no-print-directory own-checks FLOW_VARIANT=$(ECO_VARIANT) SYNTH_NETLIST=$(ECO_SYNTH) \
	  CHECKS_BUILD=$(BUILD)/checks-$(ECO_NAME)

# sign-off's slack on the earlier release's layout, which the ECO must match
# before it changes anything, taken from that release's sign-off report
ECO_RELEASE_REPORT ?= $(BUILD)/signoff/$(ECO_RELEASE_CONFIG)/report.json
.PHONY: eco-release-slack
eco-release-slack:
	{ echo "# generated by make eco-release-slack$(if $(filter-out 2,$(ECO)), ECO=$(ECO)) from the sign-off report of release $(ECO_RELEASE_NAME) (run $(ECO_RELEASE_RUN))"; \
	  echo "# check	mode	corner	slack_ns"; \
	  jq -r -f eco/release_slack.jq $(ECO_RELEASE_REPORT); } > $(ECO_RELEASE_SLACK)

# the ECO's tables for its run record: cells added, nets routed again, and
# slack before and after
ECO_RUN ?= eco-1
.PHONY: eco-record
eco-record:
	for table in eco_cells.tsv eco_nets.txt eco_timing.tsv; do \
	  { echo "# written by $(ECO_SCRIPT) in run $(ECO_RUN), copied by make eco-record"; \
	    cat $(ECO_RESULTS)/$$table; } > runs/$(ECO_RUN)-$${table#eco_}; \
	done
