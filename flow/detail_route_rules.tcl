# signal layers
# Global route takes TopMetal1 into its range with no capacity (see
# global_route_layers.tcl). The detailed router reads the range from the
# database, so it is set back to the flow's layers here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock nets without non-default rules
# The tree's nets carry double spacing from the tree builder. Where such a net
# passes the Metal2 pins of a small cell the router cannot meet both, and one
# such spot stayed in every stubborn-tile pass, so clock nets are routed with
# the default rule.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "detail_route_rules: $released nets back on the default rule"

# via cut spacing
# Magic rebuilds via arrays by merging cuts that stand 0.22 um apart, the
# kit's minimum, so two vias of different nets at exactly that spacing (seen
# on adjacent pins of sg13g2_nor3_1) extract as a short in LVS. The router
# keeps cuts on Via1 to Via4 at least 0.23 um apart.
set tech [ord::get_db_tech]
set cut_spacing [ord::microns_to_dbu 0.23]
foreach layer_name {Via1 Via2 Via3 Via4} {
  foreach rule [[$tech findLayer $layer_name] getV54SpacingRules] {
    if {[$rule getSpacing] < $cut_spacing} {
      $rule setSpacing $cut_spacing
    }
  }
}
