FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_DIR)/..)

FLOW_WORK    ?= $(FLOW_PROJECT)/build/flow
FLOW_VARIANT ?= base
FLOW_CONFIG  ?= $(FLOW_DIR)/config.mk
# Runs repeat exactly only at one thread count.
NUM_CORES    ?= 8

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/okanogan_pgc/$(FLOW_VARIANT)
FLOW_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/okanogan_pgc/$(FLOW_VARIANT)
FLOW_STAMPS  = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_KLAYOUT ?= klayout

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

# $(1) step, $(2) ORFS stage, $(3) inputs, $(4) outputs, $(5) ORFS targets
define flow_step
	@python3 $(FLOW_DIR)/stage.py --step $(1) --stage $(2) --config $(FLOW_CONFIG) \
	  --results $(FLOW_RESULTS) --stamps $(FLOW_STAMPS) --orfs "$(ORFS)" \
	  --inputs $(3) --outputs $(4) -- $(5)
endef

# the constraints that ci_checks.tcl reads afresh
CI_SDC ?= $(FLOW_PROJECT)/constraints/flow.sdc

# $(1) script, $(2) database, $(3) settings if not config.mk; the script logs
# to LOG_DIR under its own name
define flow_script
	$(ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) \
	  CHECK_ODB=$(2) PROJECT_DIR=$(FLOW_PROJECT) CI_SDC=$(CI_SDC) $(if $(3),DESIGN_CONFIG=$(3))
endef

# synthesis
.PHONY: flow-synth
flow-synth:
	$(call flow_step,1_synth,synth,,1_2_yosys.v 1_synth.odb 1_synth.sdc,do-yosys-canonicalize do-yosys do-1_synth)

# floorplan, scan flops, macros, rows, trace pipe columns and power grid
.PHONY: flow-floorplan
flow-floorplan: flow-synth
	$(call flow_step,2_1_floorplan,floorplan,1_synth.odb 1_synth.sdc,2_1_floorplan.odb 2_1_floorplan.sdc,do-2_1_floorplan)
	$(call flow_step,2_2_floorplan_macro,floorplan,2_1_floorplan.odb 2_1_floorplan.sdc,2_2_floorplan_macro.odb,do-2_2_floorplan_macro)
	$(call flow_step,2_3_floorplan_tapcell,floorplan,2_2_floorplan_macro.odb,2_3_floorplan_tapcell.odb trace_sites.tsv,do-2_3_floorplan_tapcell)
	$(call flow_step,2_4_floorplan_pdn,floorplan,2_3_floorplan_tapcell.odb 2_1_floorplan.sdc,2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

# slices, pins and global placement
.PHONY: flow-global-place
flow-global-place: flow-floorplan
	$(call flow_step,3_1_place_gp_skip_io,place,2_floorplan.odb 2_floorplan.sdc,3_1_place_gp_skip_io.odb slice_sites.tsv,do-3_1_place_gp_skip_io)
	$(call flow_step,3_2_place_iop,place,3_1_place_gp_skip_io.odb,3_2_place_iop.odb,do-3_2_place_iop)
	$(call flow_step,3_3_place_gp,place,3_2_place_iop.odb 2_floorplan.sdc,3_3_place_gp.odb spare_cells.tsv,do-3_3_place_gp)

# repair and detailed placement
.PHONY: flow-place
flow-place: flow-global-place
	$(call flow_step,3_4_place_resized,place,3_3_place_gp.odb 2_floorplan.sdc,3_4_place_resized.odb,do-3_4_place_resized)
	$(call flow_step,3_5_place_dp,place,3_4_place_resized.odb 2_floorplan.sdc,3_5_place_dp.odb 3_place.odb 3_place.sdc scan_chains.tsv,do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call flow_script,$(FLOW_DIR)/check_slices.tcl,$(FLOW_RESULTS)/3_place.odb)

# clock trees, then repair against the built trees
.PHONY: flow-cts
flow-cts: flow-place
	$(call flow_step,4_1_cts,cts,3_place.odb 3_place.sdc,4_1_cts.odb 4_cts.odb 4_cts.sdc,do-4_1_cts do-4_cts)

# global route, antenna repair and the congestion picture
.PHONY: flow-global-route
flow-global-route: flow-cts
	$(call flow_step,5_1_grt,grt,4_cts.odb 4_cts.sdc,5_1_grt.odb 5_1_grt.sdc,do-5_1_grt)
	$(call flow_script,$(FLOW_DIR)/congestion_image.tcl,$(FLOW_RESULTS)/5_1_grt.odb)

# detailed route and fill
.PHONY: flow-route
flow-route: flow-global-route
	$(call flow_step,5_2_route,route,5_1_grt.odb 5_1_grt.sdc,5_2_route.odb,do-5_2_route)
	$(call flow_step,5_3_fillcell,route,5_2_route.odb 5_1_grt.sdc,5_3_fillcell.odb,do-5_3_fillcell)

# hold repair on the extracted layout, antenna repair, routing and fill again
.PHONY: flow-eco
flow-eco: flow-route
	$(call flow_step,5_4_eco,route,5_3_fillcell.odb 5_1_grt.sdc,5_route.odb 5_route.sdc,run RUN_SCRIPT=$(FLOW_DIR)/route_eco.tcl ECO_EXTRACT_SCRIPT=$(FLOW_DIR)/route_eco_extract.tcl ECO_FILL_SCRIPT=$(FLOW_DIR)/route_eco_fill.tcl RUN_LOG_NAME_STEM=5_4_eco)

# extraction, final timing at both corners, gds and the layout picture
.PHONY: flow-final
flow-final: flow-eco
	$(call flow_step,6_report,final,5_route.odb 5_route.sdc,6_1_fill.odb 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call flow_step,6_gds,final,6_final.def 6_final.odb,6_final.gds,do-gds)
	$(FLOW_KLAYOUT) -zz -r $(FLOW_DIR)/check_via_spacing.py -rd gds=$(FLOW_RESULTS)/6_final.gds
	$(call flow_script,$(FLOW_DIR)/check_slices.tcl,$(FLOW_RESULTS)/6_final.odb)
	$(FLOW_KLAYOUT) -zz -r $(FLOW_DIR)/layout_image.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd layers=$(FLOW_PLATFORM)/sg13g2.lyp -rd image=$(FLOW_WORK)/okanogan_pgc_layout.png

# sliced registers against their sites (slice_sites.tsv unless SLICE_SITES is given)
SLICES_ODB ?= $(FLOW_RESULTS)/3_place.odb
.PHONY: slices-check
slices-check:
	$(call flow_script,$(FLOW_DIR)/check_slices.tcl,$(SLICES_ODB))

# a trace register whose site lies in the band must be found off its site
.PHONY: slices-check-fails
slices-check-fails:
	! $(MAKE) --no-print-directory slices-check TRACE_SITES=$(FLOW_PROJECT)/tests/cases/trace_sites_moved.tsv \
	  | tee $(FLOW_LOGS)/check_slices_moved.txt
	grep -q 'data2_q.*um from its site' $(FLOW_LOGS)/check_slices_moved.txt

# placed timing at both corners
.PHONY: flow-timing
flow-timing: flow-place
	$(call flow_script,$(FLOW_DIR)/placed_timing.tcl,$(FLOW_RESULTS)/3_place.odb)

# floorplan targets on a placed database, against the flow's settings
# (3_place.odb and config.mk unless FLOORPLAN_ODB and FLOORPLAN_SETTINGS say otherwise)
FLOORPLAN_ODB      ?= $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_SETTINGS ?= $(FLOW_CONFIG)
.PHONY: floorplan-check
floorplan-check:
	$(call flow_script,$(FLOW_PROJECT)/scripts/check_floorplan.tcl,$(FLOORPLAN_ODB),$(FLOORPLAN_SETTINGS))

# Continuous integration runs the flow through detailed placement, since
# check_placement needs legal cells, and stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro, an unconnected supply, a
# slice off its site or a floorplan target missed.
.PHONY: flow-ci
flow-ci: flow-place
	$(call flow_script,$(FLOW_DIR)/ci_checks.tcl,$(FLOW_RESULTS)/3_place.odb)
	test -f $(FLOW_LOGS)/1_synth.log -a -f $(FLOW_LOGS)/ci_checks.log
	! grep -H -E '\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/ci_checks.log
	$(call flow_script,$(FLOW_PROJECT)/scripts/check_floorplan.tcl,$(FLOW_RESULTS)/3_place.odb)

# hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC of the final layout
include $(FLOW_DIR)/views.mk
