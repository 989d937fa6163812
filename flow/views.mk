VIEWS_DIR     ?= $(FLOW_WORK)/views
VIEWS_COMMIT  ?= $(FLOW_PROJECT)/views
VIEWS_THREADS ?= 4
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_LOGS     = $(VIEWS_DIR)/logs

# Sessions run from the project's root, where the constraints source each other.
VIEWS_OPENROAD = openroad -no_splash -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_STA      = sta -no_splash -no_init -threads $(VIEWS_THREADS) -exit

# a setting of the flow as ORFS prints it, and the Liberty files of a corner
views_setting = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
views_libraries = $(call views_setting,$(if $(filter fast,$(1)),FAST,SLOW)_LIB_FILES)
VIEWS_BOTH_CORNERS = VIEWS_LIBERTY_slow="$(call views_libraries,slow)" \
  VIEWS_LIBERTY_fast="$(call views_libraries,fast)"

# the OpenSTA read-back fails on any of these
VIEWS_MISSING = Warning [0-9]+:.*(not found|no valid objects)

VIEWS_FILES = okanogan_pgc.gds okanogan_pgc.lef okanogan_pgc.v \
  okanogan_pgc_slow.lib okanogan_pgc_fast.lib okanogan_pgc_slow.spef okanogan_pgc_fast.spef \
  okanogan_pgc_func.sdc okanogan_pgc_shift.sdc okanogan_pgc_scan.tsv
VIEWS_CHECKS = check_layout.log check_timing_func.log check_timing_shift.log
VIEWS_COMMITTED = okanogan_pgc.lef okanogan_pgc_slow.lib okanogan_pgc_fast.lib

.PHONY: views views-commit views-check-fails
.NOTPARALLEL: views

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(addprefix $(VIEWS_LOGS)/,$(VIEWS_CHECKS))
	@ls -l $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))

# final layout
# The views take the final database as it stands. The flow runs only where a
# result is missing, because its stages compare digests of every input and
# would start again after any change to the sources.
VIEWS_LAYOUT = $(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.gds scan_chains.tsv)
$(VIEWS_LAYOUT) &:
	$(MAKE) --no-print-directory flow-final

$(VIEWS_DIR)/okanogan_pgc.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# abstract, netlist and parasitics
$(addprefix $(VIEWS_DIR)/,okanogan_pgc.lef okanogan_pgc.v okanogan_pgc_slow.spef okanogan_pgc_fast.spef) &: \
    $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/views_layout.tcl
	mkdir -p $(VIEWS_LOGS)
	cd $(FLOW_PROJECT) && VIEWS_ODB=$< VIEWS_DIR=$(VIEWS_DIR) RCX_RULES=$(call views_setting,RCX_RULES) \
	  $(VIEWS_OPENROAD) $(FLOW_DIR)/views_layout.tcl 2>&1 | tee $(VIEWS_LOGS)/views_layout.log

# constraints for the timing models
# The input arcs of write_timing_model take in the delay of the SDC's driving
# cell, and the clock arcs too, so the models are written from a copy of the
# functional constraints without it.
$(VIEWS_WORK)/func_undriven.sdc: $(FLOW_PROJECT)/constraints/func.sdc $(FLOW_PROJECT)/constraints/flow.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $(FLOW_PROJECT)/constraints/flow.sdc > $(VIEWS_WORK)/flow_undriven.sdc
	sed 's#^source constraints/flow.sdc$$#source $(VIEWS_WORK)/flow_undriven.sdc#' $< > $@
	grep -q '^source $(VIEWS_WORK)/flow_undriven.sdc$$' $@
	! grep -q set_driving_cell $@ $(VIEWS_WORK)/flow_undriven.sdc

# timing models, one session for each corner
$(VIEWS_DIR)/okanogan_pgc_%.lib: $(VIEWS_DIR)/okanogan_pgc_%.spef $(VIEWS_WORK)/func_undriven.sdc \
    $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/views_timing.tcl
	mkdir -p $(VIEWS_LOGS)
	cd $(FLOW_PROJECT) && VIEWS_CORNER=$* VIEWS_LIBERTY="$(call views_libraries,$*)" \
	  VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_WORK)/func_undriven.sdc VIEWS_OUT=$@ \
	  $(VIEWS_OPENROAD) $(FLOW_DIR)/views_timing.tcl 2>&1 | tee $(VIEWS_LOGS)/views_timing_$*.log

# constraints by mode, with the port delays resolved on this layout
$(VIEWS_DIR)/okanogan_pgc_%.sdc: $(FLOW_PROJECT)/constraints/%.sdc $(FLOW_PROJECT)/constraints/flow.sdc \
    $(VIEWS_DIR)/okanogan_pgc_slow.spef $(VIEWS_DIR)/okanogan_pgc_fast.spef \
    $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/views_sdc.tcl
	mkdir -p $(VIEWS_LOGS)
	cd $(FLOW_PROJECT) && $(VIEWS_BOTH_CORNERS) VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb \
	  VIEWS_SPEF_slow=$(VIEWS_DIR)/okanogan_pgc_slow.spef VIEWS_SPEF_fast=$(VIEWS_DIR)/okanogan_pgc_fast.spef \
	  VIEWS_SDC=$< VIEWS_OUT=$@ \
	  $(VIEWS_OPENROAD) $(FLOW_DIR)/views_sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/views_sdc_$*.log

# scan chains, walked in the netlist view
$(VIEWS_DIR)/okanogan_pgc_scan.tsv: $(VIEWS_DIR)/okanogan_pgc.v $(FLOW_RESULTS)/scan_chains.tsv \
    $(FLOW_PROJECT)/scripts/scan_order.py
	python3 $(FLOW_PROJECT)/scripts/scan_order.py --netlist $< --chains $(FLOW_RESULTS)/scan_chains.tsv \
	  --out $(VIEWS_DIR)

# read-back: LEF and GDS in KLayout
$(VIEWS_LOGS)/check_layout.log: $(addprefix $(VIEWS_DIR)/,okanogan_pgc.lef okanogan_pgc.gds okanogan_pgc.v) \
    $(FLOW_PROJECT)/scripts/check_views_layout.py
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_PYTHON) $(FLOW_PROJECT)/scripts/check_views_layout.py --lef $(VIEWS_DIR)/okanogan_pgc.lef \
	  --gds $(VIEWS_DIR)/okanogan_pgc.gds --netlist $(VIEWS_DIR)/okanogan_pgc.v \
	  --map $(FLOW_PLATFORM)/sg13g2.map 2>&1 | tee $@.part
	mv $@.part $@

# read-back: netlist, SPEF and SDC of each mode in OpenSTA, and the Liberty
# models against the netlist with the functional mode
$(VIEWS_LOGS)/check_timing_%.log: $(addprefix $(VIEWS_DIR)/,okanogan_pgc.v okanogan_pgc_slow.spef \
    okanogan_pgc_fast.spef okanogan_pgc_%.sdc okanogan_pgc_slow.lib okanogan_pgc_fast.lib) \
    $(FLOW_PROJECT)/scripts/check_views_timing.tcl
	mkdir -p $(VIEWS_LOGS)
	cd $(FLOW_PROJECT) && $(VIEWS_BOTH_CORNERS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$* \
	  $(if $(filter func,$*),VIEWS_MODELS="$(VIEWS_DIR)/okanogan_pgc_slow.lib $(VIEWS_DIR)/okanogan_pgc_fast.lib") \
	  $(VIEWS_STA) $(FLOW_PROJECT)/scripts/check_views_timing.tcl 2>&1 | tee $@.part
	! grep -E '$(VIEWS_MISSING)' $@.part
	mv $@.part $@

# the committed copies and the pin table of the integration notes
views-commit: views
	mkdir -p $(VIEWS_COMMIT)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) $(VIEWS_COMMIT)/
	python3 $(FLOW_PROJECT)/scripts/pin_table.py --lef $(VIEWS_COMMIT)/okanogan_pgc.lef \
	  --out $(FLOW_PROJECT)/doc/pins.rst

# the read-back must reject a LEF cut off inside a pin, a Liberty model with
# one group left open, and a slow model written with the clock ports' driving
# cells, whose clock tree paths then take in the driver
views-check-fails: views
	mkdir -p $(VIEWS_WORK)/bad
	head -n $$(( $$(wc -l < $(VIEWS_DIR)/okanogan_pgc.lef) / 2 )) $(VIEWS_DIR)/okanogan_pgc.lef \
	  > $(VIEWS_WORK)/bad/okanogan_pgc.lef
	ln -sf $(addprefix $(VIEWS_DIR)/,okanogan_pgc.gds okanogan_pgc.v okanogan_pgc_slow.spef okanogan_pgc_fast.spef \
	  okanogan_pgc_func.sdc okanogan_pgc_fast.lib) $(VIEWS_WORK)/bad/
	! $(VIEWS_PYTHON) $(FLOW_PROJECT)/scripts/check_views_layout.py --lef $(VIEWS_WORK)/bad/okanogan_pgc.lef \
	  --gds $(VIEWS_WORK)/bad/okanogan_pgc.gds --netlist $(VIEWS_WORK)/bad/okanogan_pgc.v \
	  --map $(FLOW_PLATFORM)/sg13g2.map 2>&1 | tee $(VIEWS_WORK)/bad/check_layout.log
	grep -q 'Unexpected end of file' $(VIEWS_WORK)/bad/check_layout.log
	awk '/^    pin\("adc_valid"\)/ { open = 1 } open && /^    }$$/ { open = 0; next } { print }' \
	  $(VIEWS_DIR)/okanogan_pgc_slow.lib > $(VIEWS_WORK)/bad/okanogan_pgc_slow.lib
	! (cd $(FLOW_PROJECT) && $(VIEWS_BOTH_CORNERS) VIEWS_DIR=$(VIEWS_WORK)/bad VIEWS_MODE=func \
	  VIEWS_MODELS="$(VIEWS_WORK)/bad/okanogan_pgc_slow.lib $(VIEWS_WORK)/bad/okanogan_pgc_fast.lib" \
	  $(VIEWS_STA) $(FLOW_PROJECT)/scripts/check_views_timing.tcl 2>&1 | tee $(VIEWS_WORK)/bad/check_timing.log)
	grep -q 'okanogan_pgc_slow.lib line [0-9]*, syntax error' $(VIEWS_WORK)/bad/check_timing.log
	mkdir -p $(VIEWS_WORK)/driven
	ln -sf $(addprefix $(VIEWS_DIR)/,okanogan_pgc.v okanogan_pgc_slow.spef okanogan_pgc_fast.spef \
	  okanogan_pgc_func.sdc okanogan_pgc_fast.lib) $(VIEWS_WORK)/driven/
	cd $(FLOW_PROJECT) && VIEWS_CORNER=slow VIEWS_LIBERTY="$(call views_libraries,slow)" \
	  VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_DIR)/okanogan_pgc_slow.spef \
	  VIEWS_SDC=$(FLOW_PROJECT)/constraints/func.sdc VIEWS_OUT=$(VIEWS_WORK)/driven/okanogan_pgc_slow.lib \
	  $(VIEWS_OPENROAD) $(FLOW_DIR)/views_timing.tcl > $(VIEWS_WORK)/driven/views_timing.log 2>&1
	! (cd $(FLOW_PROJECT) && $(VIEWS_BOTH_CORNERS) VIEWS_DIR=$(VIEWS_WORK)/driven VIEWS_MODE=func \
	  VIEWS_MODELS="$(VIEWS_WORK)/driven/okanogan_pgc_slow.lib $(VIEWS_WORK)/driven/okanogan_pgc_fast.lib" \
	  $(VIEWS_STA) $(FLOW_PROJECT)/scripts/check_views_timing.tcl 2>&1 | tee $(VIEWS_WORK)/driven/check_timing.log)
	grep -q 'FAIL  okanogan_pgc_slow.lib clk max_clock_tree_path is' $(VIEWS_WORK)/driven/check_timing.log
