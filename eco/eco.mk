# Revision 2 (release 1.1) is an ECO on the routed database of release 1.0.
# The frozen sources stay as they are. The patches make a patched copy of the
# project, whose RTL is synthesized again for the equivalence check, and
# hold_phase.tcl edits the release 1.0 database in a flow variant of its own.
ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CONFIG  := signoff/okanogan_pgc_eco.toml
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/okanogan_pgc/$(ECO_VARIANT)
ECO_SYNTH   := $(ECO_SRC)/build/flow/results/ihp-sg13g2/okanogan_pgc/base/1_2_yosys.v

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

# the testbench of revision 2 on the patched RTL
.PHONY: eco-bench
eco-bench: eco-src
	mkdir -p $(BUILD)/signoff
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco-bench 2>&1 \
	  | tee $(BUILD)/signoff/eco-bench.log
	tail -n 1 $(BUILD)/signoff/eco-bench.log | grep -q '^SIGNOFF PARTIAL'

# the patched RTL synthesized by the flow's own synthesis stage
.PHONY: eco-synth
eco-synth: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) flow-synth NUM_CORES=$(NUM_CORES)

# the ECO on the release 1.0 database, then the flow's final report and GDS
.PHONY: eco-layout eco-layout-steps
eco-layout: flow-final
	$(MAKE) --no-print-directory eco-layout-steps FLOW_VARIANT=$(ECO_VARIANT) ECO_START=$(FLOW_RESULTS)

ECO_SCRIPT_VARS = ECO_START=$(ECO_START) ECO_TIMING=$(FLOW_PROJECT)/eco/timing.tcl \
  ECO_TIMING_EXTRACT=$(FLOW_PROJECT)/eco/timing_extract.tcl \
  ECO_RELEASE_SLACK=$(FLOW_PROJECT)/eco/release_slack.tsv

eco-layout-steps:
	$(call flow_step,6_eco,final,$(addprefix $(ECO_START)/,6_final.odb 6_final.sdc scan_chains.tsv slice_sites.tsv trace_sites.tsv),6_1_fill.odb 6_1_fill.sdc 5_route.sdc scan_chains.tsv slice_sites.tsv trace_sites.tsv eco_cells.tsv,run RUN_SCRIPT=$(FLOW_PROJECT)/eco/hold_phase.tcl $(ECO_SCRIPT_VARS) RUN_LOG_NAME_STEM=6_eco)
	$(call flow_step,6_report,final,6_1_fill.odb 6_1_fill.sdc 5_route.sdc,6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef,do-6_final.sdc do-6_report)
	$(call flow_step,6_gds,final,6_final.def 6_final.odb,6_final.gds,do-gds)
	$(FLOW_KLAYOUT) -zz -r $(FLOW_DIR)/check_via_spacing.py -rd gds=$(FLOW_RESULTS)/6_final.gds
	$(call flow_script,$(FLOW_DIR)/check_slices.tcl,$(FLOW_RESULTS)/6_final.odb)
	$(FLOW_KLAYOUT) -zz -r $(FLOW_DIR)/layout_image.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd layers=$(FLOW_PLATFORM)/sg13g2.lyp -rd image=$(FLOW_WORK)/okanogan_pgc_eco_layout.png \
	  -rd marks=$(FLOW_RESULTS)/eco_cells.tsv

# hand-off views of the ECO layout, committed under views/eco
ECO_VIEWS = FLOW_VARIANT=$(ECO_VARIANT) VIEWS_DIR=$(FLOW_WORK)/views-eco VIEWS_COMMIT=$(FLOW_PROJECT)/views/eco

.PHONY: eco-views eco-views-commit
eco-views: eco-layout
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-views-commit: eco-views
	$(MAKE) --no-print-directory views-commit $(ECO_VIEWS)

# the own checks on the ECO layout, against the patched synthesis
.PHONY: eco-own-checks
eco-own-checks:
	$(MAKE) --no-print-directory own-checks FLOW_VARIANT=$(ECO_VARIANT) SYNTH_NETLIST=$(ECO_SYNTH) \
	  CHECKS_BUILD=$(BUILD)/checks-eco
