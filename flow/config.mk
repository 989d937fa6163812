export DESIGN_NAME     = okanogan_pgc
export DESIGN_NICKNAME = okanogan_pgc
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# design sources
RTL_FILES := $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_TOP_PARAMS = LANES 2
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# sram macros, with slow and fast views for the two-corner placement
SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS := $(shell jq -r '.macros[]' $(PROJECT_DIR)/design.json)

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# synthesis
# Mapping is done against the slow corner, where the clock is specified.
# Adders are left to abc, whose area script maps for delay on this kit.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 10000
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export REMOVE_ABC_BUFFERS = 1

# sg13g2_slgcp_1 stays on the platform's dont-use list. The RTL instantiates
# every clock gate itself, and the list only keeps synthesis and repair from
# adding or resizing into more of them.

# floorplan
# The outline is fixed since RTL freeze. It is what initialize_floorplan
# gave the frozen netlist at 52% utilization and aspect 0.5 with a 10 um
# margin, counting the logic without abc's buffers (floorplan_area.tcl
# removes them first) and the macros. check_floorplan.tcl holds the placed
# design to the same targets.
export DIE_AREA           = 0 0 2941.595 1480.795
export CORE_AREA          = 10.08 11.34 2931.36 1470.42
export UTILIZATION_TARGET = 52
export ASPECT_TARGET      = 0.5
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_area.tcl
export MAKE_TRACKS       = $(FLOW_DIR)/tracks.tcl

# Flops become scan flops here because scan_replace fails once the power
# grid exists. The chains are stitched by location after the first global
# placement and again on the detailed placement.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# The keep-out is two rows deep along the pin edges, so the read registers
# stand about 10 um from their sram pins.
export MACRO_PLACE_HALO    = 10 7.56
export MACRO_CHANNEL       = 60
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/trace_pipe.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2
export PLACE_PINS_ARGS   = -exclude top:*

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/slices.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl
export PRE_IO_PLACEMENT_TCL         = $(FLOW_DIR)/pins.tcl
export PIN_POSITIONS                = $(FLOW_DIR)/pin_positions.tsv
# Spare cell clusters for metal-only ECOs are added on the first global
# placement, and spare_cells.tcl ends with supplies.tcl.
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/spare_cells.tcl
export POST_RESIZE_TCL              = $(FLOW_DIR)/supplies.tcl
# scan_chains.tcl ends with supplies.tcl, so the detailed placement's hook
# still connects the supply pins of the cells that repair added.
export POST_DETAIL_PLACE_TCL        = $(FLOW_DIR)/scan_chains.tcl

# clock tree
# The kit's fanout limit of 8 holds on clock nets too. Leaf clusters hold at
# most 7 sinks, so that every leaf can take an sram clock pin after the tree
# is built, and the trunk from the south pins gets buffers every 100 um.
export CTS_CLUSTER_SIZE = 7
export CTS_BUF_DISTANCE = 100

# The sram clock pins are taken off before the tree is built and put on leaves
# of the register tree after it, because the tree builder gives macros a tree
# of their own with an earlier arrival.
export PRE_CTS_TCL  = $(FLOW_DIR)/sram_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_repair.tcl

# clock_tree_repair.tcl repeats every clock wire longer than 500 um. Gated
# branches of 500 to 700 um reached 143 to 168 ps at the slow corner on
# release 1.3, close to the limit. At 400 um it also repeated leaf nets that
# met the limit, and each repeater puts its branch about 0.15 ns later.
export CLOCK_WIRE_UM = 500

# The port delays count from the registers' mean arrival, which exists only
# once the tree is built, so the stock repair after the tree is skipped and
# clock_tree_repair.tcl reads the constraints again before repairing.
export SKIP_CTS_REPAIR_TIMING = 1
export MODE_SDC_FILES         = $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc

# Hold is repaired 0.1 ns past zero at both corners, since the sram inputs
# need up to 1 ns and the estimate at the tree runs ahead of the extracted
# wires. Setup keeps 0.1 ns for the detours of detailed routing.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.1

# The repair on the routed layout takes setup to 0.45 ns at the slow corner,
# past release 1.3's 0.354 ns at sign-off, and its hold cells keep 0.4 ns.
# It runs again on its own routed and extracted result until setup reaches
# 0.37 ns there, 16 ps over the goal for the difference between the flow's
# extraction and sign-off's, for at most three rounds.
export ECO_SETUP_MARGIN = 0.45
export ECO_SETUP_TARGET = 0.37
export ECO_ROUNDS       = 3

# Both the repair after the clock tree and the one on the routed layout keep
# their delay cells off long nets, since a delay cell's output stage is about
# as weak as sg13g2_buf_1's. One whose output net is longer than 30 um moves
# to its load, or gets a buffer beside it where its loads are spread, and the
# routed layout's repair fails on any output net still over 100 um, about the
# capacitance of a dozen gate inputs.
export DELAY_CELL_TCL     = $(FLOW_DIR)/delay_cells.tcl
export LATCH_INPUTS_TCL   = $(FLOW_DIR)/latch_inputs.tcl
export DELAY_CELL_MOVE_UM = 30
export DELAY_CELL_NET_UM  = 100

# global route
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl

# The stock repair at global route is skipped. On this layout the incremental
# route after it ran for over 20 minutes in maze routing without ending
# (release 1.0 took 5 s there), and the repairs after the clock tree and on
# the routed layout cover setup and hold.
export SKIP_INCREMENTAL_REPAIR = 1

# The stock antenna repair has no ratio margin, so it is replaced by the one
# in global_route_antennas.tcl.
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_antennas.tcl

# detailed route and fill
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_rules.tcl

# Markers that survive the stubborn-tile passes were not cleared by more of
# them, and each such pass takes about 6 minutes here, so routing stops after
# 16 passes and leaves what remains to the routing check.
export DETAILED_ROUTE_END_ITERATION = 16

# Decap cells break M1.b beside some cells, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
