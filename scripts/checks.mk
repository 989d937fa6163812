PYTHON       ?= python3
CHECKS_BUILD ?= build/checks

# netlists and chain report of the flow, which these targets never run
SYNTH_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_NETLIST  ?= $(FINAL_NETLIST)
SCAN_CHAINS   ?= $(FLOW_RESULTS)/scan_chains.tsv

checks_need = @for file in $(1); do \
  test -f $$file || { echo "checks: $$file is missing; run the flow first" >&2; exit 1; }; done

# scan shift through all eight chains
.PHONY: scan-flush
scan-flush:
	$(call checks_need,$(SCAN_NETLIST) $(SCAN_CHAINS))
	$(PYTHON) scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --build $(CHECKS_BUILD)/scan_flush

# chain 3 loses its last flop, and the flush must find the stream one edge early
.PHONY: scan-flush-fails
scan-flush-fails:
	$(call checks_need,$(SCAN_NETLIST) $(SCAN_CHAINS))
	mkdir -p $(CHECKS_BUILD)
	! $(PYTHON) scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --build $(CHECKS_BUILD)/scan_flush_bypass --bypass 3 | tee $(CHECKS_BUILD)/scan_flush_bypass.txt
	grep -E '^chain 3: [0-9]+ mismatches after [0-9]+ edges; the stream comes out after [0-9]+ edges$$' \
	  $(CHECKS_BUILD)/scan_flush_bypass.txt

# four-state reset check, on the synthesized and the final netlist
.PHONY: xcheck
xcheck:
	$(call checks_need,$(SYNTH_NETLIST) $(FINAL_NETLIST))
	status=0; \
	$(PYTHON) scripts/xcheck.py --netlist $(SYNTH_NETLIST) --build $(CHECKS_BUILD)/xcheck_synth || status=1; \
	$(PYTHON) scripts/xcheck.py --netlist $(FINAL_NETLIST) --build $(CHECKS_BUILD)/xcheck_final || status=1; \
	exit $$status

# without rst_n the core's outputs must stay unknown
.PHONY: xcheck-fails
xcheck-fails:
	$(call checks_need,$(SYNTH_NETLIST))
	mkdir -p $(CHECKS_BUILD)
	! $(PYTHON) scripts/xcheck.py --netlist $(SYNTH_NETLIST) --build $(CHECKS_BUILD)/xcheck_no_reset \
	  --core-reset-cycles 0 | tee $(CHECKS_BUILD)/xcheck_no_reset.txt
	grep '^phase_tvalid: unknown' $(CHECKS_BUILD)/xcheck_no_reset.txt

# ports, pins and outline of the abstract against release 1.3's, read from
# the release commit, so that the chip takes this block where 1.3 sat
LEF_REFERENCE_COMMIT ?= dbf710e
LEF_REFERENCE_PATH   ?= views/eco4/okanogan_pgc.lef
LEF_CANDIDATE        ?= $(VIEWS_DIR)/okanogan_pgc.lef
.PHONY: lef-compare lef-compare-fails
lef-compare:
	$(call checks_need,$(LEF_CANDIDATE))
	mkdir -p $(CHECKS_BUILD)
	git show $(LEF_REFERENCE_COMMIT):$(LEF_REFERENCE_PATH) > $(CHECKS_BUILD)/reference.lef
	$(PYTHON) scripts/compare_lef.py $(CHECKS_BUILD)/reference.lef $(LEF_CANDIDATE)

# one pin moved by a track must be found
lef-compare-fails:
	mkdir -p $(CHECKS_BUILD)
	git show $(LEF_REFERENCE_COMMIT):$(LEF_REFERENCE_PATH) > $(CHECKS_BUILD)/reference.lef
	sed '0,/RECT  0 785.72 0.72 785.92/s//RECT  0 785.30 0.72 785.50/' $(CHECKS_BUILD)/reference.lef \
	  > $(CHECKS_BUILD)/moved_pin.lef
	! $(PYTHON) scripts/compare_lef.py $(CHECKS_BUILD)/reference.lef $(CHECKS_BUILD)/moved_pin.lef \
	  | tee $(CHECKS_BUILD)/moved_pin.txt
	grep -q '^compare_lef: pin adc_data\[0\] shapes' $(CHECKS_BUILD)/moved_pin.txt

# asynchronous reach of the synchronized resets in functional mode
RESET_REACH_RTL   ?= rtl
RESET_REACH_FAULT ?= tests/cases/reset_reach_async_ready.patch
RESET_REACH_PORT  ?= tests/cases/reset_reach_data_port.patch
RESET_REACH_READY ?= tests/cases/reset_reach_ready_port.patch
.PHONY: reset-reach reset-reach-fails reset-reach-data-port-fails reset-reach-ready-port-fails
reset-reach:
	$(PYTHON) scripts/check_reset_reach.py --rtl $(RESET_REACH_RTL) --build $(CHECKS_BUILD)/reset_reach

# the configuration port's ready flops cleared asynchronously again must reach the table gates
reset-reach-fails:
	rm -rf $(CHECKS_BUILD)/reset_reach_async_ready
	mkdir -p $(CHECKS_BUILD)/reset_reach_async_ready
	cp -r $(RESET_REACH_RTL) $(CHECKS_BUILD)/reset_reach_async_ready/rtl
	patch -s -p1 -d $(CHECKS_BUILD)/reset_reach_async_ready < $(RESET_REACH_FAULT)
	! $(PYTHON) scripts/check_reset_reach.py --rtl $(CHECKS_BUILD)/reset_reach_async_ready/rtl \
	  --build $(CHECKS_BUILD)/reset_reach_async_ready/work | tee $(CHECKS_BUILD)/reset_reach_async_ready.txt
	grep -E '^reset reach: FAIL, [0-9]+ ends reached within the cycle' $(CHECKS_BUILD)/reset_reach_async_ready.txt
	grep -E '^config: sg13g2_slgcp_1 u_regs\.g_table\[31:0\]\.u_gate\.u_cell pin GATE \(32 ends\) via .* > u_regs\.write_ready_q > ' \
	  $(CHECKS_BUILD)/reset_reach_async_ready.txt

# a data bit of the stream that falls with the core's reset is no allowed port
reset-reach-data-port-fails:
	rm -rf $(CHECKS_BUILD)/reset_reach_data_port
	mkdir -p $(CHECKS_BUILD)/reset_reach_data_port
	cp -r $(RESET_REACH_RTL) $(CHECKS_BUILD)/reset_reach_data_port/rtl
	patch -s -p1 -d $(CHECKS_BUILD)/reset_reach_data_port < $(RESET_REACH_PORT)
	! $(PYTHON) scripts/check_reset_reach.py --rtl $(CHECKS_BUILD)/reset_reach_data_port/rtl \
	  --build $(CHECKS_BUILD)/reset_reach_data_port/work | tee $(CHECKS_BUILD)/reset_reach_data_port.txt
	grep -E '^reset reach: FAIL, 0 ends reached within the cycle, 1 port bits outside the table' \
	  $(CHECKS_BUILD)/reset_reach_data_port.txt
	grep -E '^core: port phase_tdata\[0\] is not allowed to fall with the reset \(1 bits\) via .*core_rst_n_port' \
	  $(CHECKS_BUILD)/reset_reach_data_port.txt

# the configuration port's ready signals taken from the synchronizer again are no allowed ports
reset-reach-ready-port-fails:
	rm -rf $(CHECKS_BUILD)/reset_reach_ready_port
	mkdir -p $(CHECKS_BUILD)/reset_reach_ready_port
	cp -r $(RESET_REACH_RTL) $(CHECKS_BUILD)/reset_reach_ready_port/rtl
	patch -s -p1 -d $(CHECKS_BUILD)/reset_reach_ready_port < $(RESET_REACH_READY)
	! $(PYTHON) scripts/check_reset_reach.py --rtl $(CHECKS_BUILD)/reset_reach_ready_port/rtl \
	  --build $(CHECKS_BUILD)/reset_reach_ready_port/work | tee $(CHECKS_BUILD)/reset_reach_ready_port.txt
	grep -E '^reset reach: FAIL, 0 ends reached within the cycle, 3 port bits outside the table' \
	  $(CHECKS_BUILD)/reset_reach_ready_port.txt
	for port in s_axil_arready s_axil_awready s_axil_wready; do \
	  grep -E "^config: port $$port is not allowed to fall with the reset \(1 bits\) via .*config_rst_n_port" \
	    $(CHECKS_BUILD)/reset_reach_ready_port.txt || exit 1; \
	done
