# spare cell clusters on a placed or routed database (6_final.odb unless
# SPARE_ODB is given), against the table that the flow's spare cell step wrote
SPARE_ODB            ?= $(FLOW_RESULTS)/6_final.odb
SPARE_TABLE          ?= $(FLOW_RESULTS)/spare_cells.tsv
SPARE_DISTANCE_LIMIT ?= 300
SPARE_LEF            ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

.PHONY: spare-cells-check spare-cells-check-fails spare-cells-doc
spare-cells-check:
	CHECK_ODB=$(SPARE_ODB) SPARE_CELLS_TSV=$(SPARE_TABLE) SPARE_DISTANCE_LIMIT=$(SPARE_DISTANCE_LIMIT) \
	  openroad -no_splash -exit scripts/check_spare_cells.tcl

# a database with one spare gate removed, one spare input open and one clock
# gate enable tied low must be rejected
spare-cells-check-fails:
	mkdir -p $(BUILD)/checks
	CHECK_ODB=$(SPARE_ODB) BROKEN_ODB=$(BUILD)/checks/spare_cells_broken.odb \
	  openroad -no_splash -exit tests/cases/spare_cells_break.tcl
	! CHECK_ODB=$(BUILD)/checks/spare_cells_broken.odb SPARE_CELLS_TSV=$(SPARE_TABLE) \
	  openroad -no_splash -exit scripts/check_spare_cells.tcl | tee $(BUILD)/checks/spare_cells_broken.log
	grep -q 'spare_[0-9]*_[0-9]* lacks its nand1' $(BUILD)/checks/spare_cells_broken.log
	grep -q 'input spare_[0-9]*_[0-9]*_mux0/S is on no net' $(BUILD)/checks/spare_cells_broken.log
	grep -q 'enable spare_[0-9]*_[0-9]*_clock_gate/GATE is not driven by spare_[0-9]*_[0-9]*_flop0/Q' \
	  $(BUILD)/checks/spare_cells_broken.log

# a database with one spare clock gate opened by moving its enable to the
# cluster's high tie, as a metal-only ECO does, must pass and count it
.PHONY: spare-cells-check-opened
spare-cells-check-opened:
	mkdir -p $(BUILD)/checks
	CHECK_ODB=$(SPARE_ODB) OPENED_ODB=$(BUILD)/checks/spare_cells_opened.odb \
	  openroad -no_splash -exit tests/cases/spare_gate_open.tcl
	CHECK_ODB=$(BUILD)/checks/spare_cells_opened.odb SPARE_CELLS_TSV=$(SPARE_TABLE) \
	  openroad -no_splash -exit scripts/check_spare_cells.tcl | tee $(BUILD)/checks/spare_cells_opened.log
	grep -q '^check_spare_cells: 60 clock gates for 60 clusters, 1 opened' $(BUILD)/checks/spare_cells_opened.log
	tail -n 1 $(BUILD)/checks/spare_cells_opened.log | grep -q '^check_spare_cells: PASS'

# the integration notes' cluster table, from the table of a named run
# (make spare-cells-doc SPARE_RUN=NAME)
spare-cells-doc:
	test -n "$(SPARE_RUN)" || { echo "spare-cells-doc: name the run with SPARE_RUN=" >&2; exit 1; }
	$(PYTHON) scripts/spare_cells_table.py --table $(SPARE_TABLE) --lef $(SPARE_LEF) \
	  --run "$(SPARE_RUN)" --out doc/spare_cells.rst
