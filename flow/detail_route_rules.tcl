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
