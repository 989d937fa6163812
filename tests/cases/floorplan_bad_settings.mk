# Flow settings that the placed database must not meet: a lower utilization,
# wider channels and keep-outs, pins on other layers and signals up to
# TopMetal2. scripts/check_floorplan.tcl must fail on each of them.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export UTILIZATION_TARGET = 40
export MACRO_CHANNEL    = 80
export MACRO_PLACE_HALO = 20 20
export IO_PLACER_H      = Metal5
export MAX_ROUTING_LAYER = TopMetal2
