# top layer over the macros
# The global router gives its top layer no capacity over a macro that blocks
# the layer below, so with Metal5 on top the trace bus could not cross the
# north macro row, where the SRAMs have no Metal5 shape. TopMetal1 joins the
# range with no capacity of its own, and the detailed router still stops at
# MAX_ROUTING_LAYER.
make_tracks TopMetal1 -x_offset 0 -x_pitch 2.28 -y_offset 0 -y_pitch 2.28
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
