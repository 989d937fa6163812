# register load fractions on the workload run, and the register lockstep
# of the working tree's RTL against an older revision on every bench run
REGISTER_BUILD   ?= $(BUILD)/registers
REGISTER_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
REGISTER_OLD     ?= 5955cf1
REGISTER_FAULT   ?= tests/faults/lockstep_wrong_enable.patch

.PHONY: register-loads register-lockstep register-lockstep-fails

# flops of the synthesized netlist are counted per register group when it exists
register-loads:
	mkdir -p $(REGISTER_BUILD)
	$(PYTHON) scripts/register_loads.py --work $(REGISTER_BUILD)/loads \
	  $(if $(wildcard $(REGISTER_NETLIST)),--netlist $(REGISTER_NETLIST)) \
	  --output $(REGISTER_BUILD)/register_loads.tsv --summary $(REGISTER_BUILD)/register_units.tsv
	column -t -s $$'\t' $(REGISTER_BUILD)/register_units.tsv

register-lockstep:
	$(PYTHON) scripts/register_lockstep.py --old $(REGISTER_OLD) --work $(REGISTER_BUILD)/lockstep

# the drop counter behind a gate that misses the clear must break the lockstep
register-lockstep-fails:
	mkdir -p $(REGISTER_BUILD)
	! $(PYTHON) scripts/register_lockstep.py --old $(REGISTER_OLD) --patch $(REGISTER_FAULT) \
	  --work $(REGISTER_BUILD)/lockstep_fault | tee $(REGISTER_BUILD)/lockstep_fault.txt
	grep -E '^run [a-z]+: first mismatch u_stream_out\.drop_count_q at clk edge [0-9]+' \
	  $(REGISTER_BUILD)/lockstep_fault.txt

# Power by group at typical, the clock trees' cells and the register arrivals
# by branch at slow, on a sign-off run's layout, parasitics and workload
# activity (build/signoff/okanogan_pgc unless MEASURE_RUN names another).
MEASURE_RUN  ?= $(BUILD)/signoff/okanogan_pgc
MEASURE_OUT  ?= $(BUILD)/measure
MEASURE_SRAM  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
MEASURE_SLOW  = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,$(shell jq -r ".macros[]" design.json),$(MEASURE_SRAM)/$(cell)_slow_1p08V_125C.lib)

.PHONY: clock-power
clock-power:
	mkdir -p $(MEASURE_OUT)
	MEASURE_OUT=$(MEASURE_OUT) MEASURE_CORNER=typ MEASURE_ODB=$(MEASURE_RUN)/layout/final.odb \
	  MEASURE_SPEF=$(MEASURE_RUN)/parasitics/typ_1p20V_25C.spef MEASURE_ACTIVITY=$(MEASURE_RUN)/activity/activity.tcl \
	  MEASURE_LIBERTY="$(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(wildcard $(MEASURE_RUN)/power/macro*.lib)" \
	  openroad -no_splash -no_init -exit -threads 2 scripts/measure_clock_power.tcl > $(MEASURE_OUT)/measure_typ.log 2>&1
	MEASURE_OUT=$(MEASURE_OUT) MEASURE_CORNER=slow MEASURE_MODE=func MEASURE_ODB=$(MEASURE_RUN)/layout/final.odb \
	  MEASURE_SPEF=$(MEASURE_RUN)/parasitics/slow_1p08V_125C.spef MEASURE_LIBERTY="$(MEASURE_SLOW)" \
	  openroad -no_splash -no_init -exit -threads 2 scripts/measure_clock_power.tcl > $(MEASURE_OUT)/measure_slow.log 2>&1
	$(PYTHON) scripts/clock_power_report.py $(MEASURE_OUT) | tee $(MEASURE_OUT)/clock_power.tsv
