set mode $::env(CLOCK_TREE_MODE)
set corner $::env(CLOCK_TREE_CORNER)
set label "$mode $corner"
set out $::env(CLOCK_TREE_OUT)
set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(CLOCK_TREE_ROOT)] && $::env(CLOCK_TREE_ROOT) ne ""} {
  set root $::env(CLOCK_TREE_ROOT)
}

# inputs
proc limit {name unit required} {
  set value [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
  if {$value eq "" && !$required} {
    return ""
  }
  if {![string is double -strict $value] || $value <= 0} {
    utl::error FLW 881 "clock_tree: $::label: $name must be a positive number of $unit, not '$value'"
  }
  return $value
}
set slew_limit [limit CLOCK_TREE_SLEW_LIMIT ps 1]
set skew_limit [limit CLOCK_TREE_SKEW_LIMIT ns 0]
set insertion_limit [limit CLOCK_TREE_INSERTION_LIMIT ns 0]

set sdc $root/constraints/$mode.sdc
if {[llength $::env(CLOCK_TREE_LIBERTY)] == 0} {
  utl::error FLW 882 "clock_tree: $label: no Liberty files"
}
foreach file [list $::env(CLOCK_TREE_ODB) $::env(CLOCK_TREE_SPEF) $sdc {*}$::env(CLOCK_TREE_LIBERTY)] {
  if {![file readable $file]} {
    utl::error FLW 882 "clock_tree: $label: $file is missing"
  }
}

foreach library $::env(CLOCK_TREE_LIBERTY) {
  read_liberty $library
}
read_db $::env(CLOCK_TREE_ODB)
read_spef $::env(CLOCK_TREE_SPEF)

# constraints of the mode, from the project's root
# The SDC measures the mean clock arrival for the port delays, and the timer
# keeps the reduced nets that it built for that, so the parasitics are read
# again after it.
set ::clock_tree_built 1
set directory [pwd]
cd $root
source constraints/$mode.sdc
cd $directory
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_TREE_SPEF)

# tree walk
proc net_pins {net} {
  set pins {}
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc instance_pins {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

# {role from_edge to_port inverting} for each arc set of the cell that starts at the port
proc arcs_from {cell port} {
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[[$arc_set from] name] ne [$port name]} {
      continue
    }
    set arc [lindex [$arc_set timing_arcs] 0]
    lappend arcs [list [$arc_set role] [$arc from_edge_name] [[$arc_set to] name] \
      [expr {[$arc from_edge_name] ne [$arc to_edge_name]}]]
  }
  return $arcs
}

proc arc_edge {arcs role} {
  foreach arc $arcs {
    if {[lindex $arc 0] eq $role} {
      return [lindex $arc 1]
    }
  }
  return ""
}

proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

# The walk follows every load of a tree net. Buffers, inverters and clock
# gates pass the clock on, and registers and macros end it. A buffer or an
# inverter whose output is left open is one of the tree builder's dummy loads.
set tree {}
set sinks {}
set others 0
foreach clock [sta::all_clocks] {
  set clock_name [get_name $clock]
  if {[$clock is_virtual] || [$clock is_generated]} {
    continue
  }
  set queue {}
  foreach source [$clock sources] {
    if {![$source is_top_level_port]} {
      utl::error FLW 883 "clock_tree: $label: $clock_name starts at [get_full_name $source], not at a port"
    }
    dict set tree [get_full_name $source] [list $source $clock_name port]
    lappend queue [list $source 0]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item driver inverted
    set net [pin_net $driver]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [net_pins $net] {
      set name [get_full_name $pin]
      if {![$pin is_load] || [$pin is_top_level_port] || [dict exists $tree $name]} {
        continue
      }
      set inst [$pin instance]
      set cell [$inst liberty_cell]
      if {$cell eq "NULL"} {
        utl::error FLW 884 "clock_tree: $label: [get_full_name $inst] ([[$inst cell] name]) has no Liberty cell"
      }
      set arcs [arcs_from $cell [$pin liberty_port]]

      # outputs that the clock passes to
      set passing {}
      foreach output [instance_pins $inst] {
        if {![$output is_driver] || [$output net] eq "NULL"} {
          continue
        }
        foreach arc $arcs {
          lassign $arc role edge to inverting
          if {$role eq "combinational" && $to eq [[$output liberty_port] name]} {
            lappend passing [list $output [expr {$inverted ^ $inverting}]]
          }
        }
      }

      set capture [arc_edge $arcs "Reg Clk to Q"]
      if {$capture eq "" && [is_macro $inst]} {
        set capture [arc_edge $arcs setup]
      }
      if {$capture ne ""} {
        set kind [expr {[is_macro $inst] ? "macro" : "register"}]
        dict set sinks $name [list $pin $clock_name $kind $capture $inverted]
      } elseif {([$cell is_buffer] || [$cell is_inverter]) && [llength $passing] == 0} {
        set kind dummy_load
      } elseif {[$cell is_buffer]} {
        set kind buffer
      } elseif {[$cell is_inverter]} {
        set kind inverter
      } elseif {[llength $passing] > 0 && [arc_edge $arcs setup] ne ""} {
        set kind gate
      } else {
        set kind other
        incr others
      }
      dict set tree $name [list $pin $clock_name [expr {$kind in {buffer inverter gate other} ? "${kind}_in" : $kind}]]

      foreach entry $passing {
        set output [lindex $entry 0]
        dict set tree [get_full_name $output] [list $output $clock_name ${kind}_out]
        lappend queue $entry
      }
    }
  }
}

set clocks [lsort -unique [lmap {name entry} $tree {lindex $entry 1}]]
if {[llength $clocks] == 0} {
  utl::error FLW 885 "clock_tree: $label: no clock starts at a port"
}
foreach clock_name $clocks {
  set registers 0
  foreach {name entry} $sinks {
    if {[lindex $entry 1] eq $clock_name && [lindex $entry 2] eq "register"} {
      incr registers
    }
  }
  if {$registers == 0} {
    utl::error FLW 885 "clock_tree: $label: $clock_name reaches no register"
  }
}

# register clock pins that the timer clocks but the walk missed
set missed {}
foreach pin [sta::all_registers -clock_pins] {
  if {[sta::is_clock $pin] && ![dict exists $tree [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed] > 0} {
  utl::error FLW 885 "clock_tree: $label: [llength $missed] clocked register pins are off both trees, such as [lrange $missed 0 4]"
}

# parasitics of the tree nets
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  dict set unannotated [string trim $line] 1
}
set open_nets {}
foreach {name entry} $tree {
  set pin [lindex $entry 0]
  if {([$pin is_driver] || [$pin is_top_level_port]) && [dict exists $unannotated $name]} {
    lappend open_nets $name
  }
}
if {[llength $open_nets] > 0} {
  utl::error FLW 886 "clock_tree: $label: the nets of [llength $open_nets] tree drivers have no parasitics, such as [lrange $open_nets 0 4]"
}

# slew at every tree pin
proc net_facts {net} {
  set driver port
  set fanout 0
  foreach pin [net_pins $net] {
    if {[$pin is_top_level_port]} {
      continue
    }
    if {[$pin is_driver]} {
      set driver [[[$pin instance] liberty_cell] name]
    } elseif {[$pin is_load]} {
      incr fanout
    }
  }
  set box [[sta::sta_to_db_net $net] getTermBBox]
  return [list [get_full_name $net] $driver $fanout \
    [format %.1f [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]] \
    [format %.0f [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]]]
}

set rows {}
set facts {}
foreach {name entry} $tree {
  lassign $entry pin clock_name kind
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    utl::error FLW 887 "clock_tree: $label: no slew at $name"
  }
  set net [pin_net $pin]
  if {$net eq "NULL"} {
    set net_columns [list - - 0 0.0 0]
  } else {
    set net_name [get_full_name $net]
    if {![dict exists $facts $net_name]} {
      dict set facts $net_name [net_facts $net]
    }
    set net_columns [dict get $facts $net_name]
  }
  set slew [expr {max($rise, $fall) * 1000.0}]
  lappend rows [list $name $kind $slew [expr {$slew_limit - $slew}] $clock_name {*}$net_columns]
}
set rows [lsort -real -decreasing -index 2 $rows]

file mkdir $out
set channel [open $out/clock_tree_${mode}_$corner.tsv w]
puts $channel [join {pin kind slew_ps limit_ps margin_ps clock net driver fanout wire_ff span_um} \t]
foreach row $rows {
  lassign $row name kind slew margin clock_name net driver fanout wire span
  puts $channel [join [list $name $kind [format %.1f $slew] [format %.1f $slew_limit] [format %.1f $margin] \
    $clock_name $net $driver $fanout $wire $span] \t]
}
close $channel

# arrivals at the sinks
# An arrival is taken midway between the early and the late one, as the SDC
# takes it for the mean arrival, and counts from the clock's edge at the port.
set arrivals {}
foreach {name entry} $sinks {
  lassign $entry pin clock_name kind capture inverted
  set source_edge [expr {$inverted ? ($capture eq "rise" ? "fall" : "rise") : $capture}]
  set early [get_property $pin arrival_min_$capture]
  set late [get_property $pin arrival_max_$capture]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 887 "clock_tree: $label: no $clock_name arrival at $name"
  }
  set edge_time [sta::time_sta_ui [[sta::find_clock $clock_name] time $source_edge]]
  # Spare flops hold their inputs tied and start no path, so they are
  # counted apart from the registers.
  if {$kind eq "register" && [string match spare_* $name]} {
    set kind spare
  }
  lappend arrivals [list $name $clock_name $kind [expr {($early + $late) / 2.0 - $edge_time}]]
}
set arrivals [lsort -real -index 3 $arrivals]

set channel [open $out/clock_arrival_${mode}_$corner.tsv w]
puts $channel [join {pin clock kind arrival_ns} \t]
foreach row $arrivals {
  lassign $row name clock_name kind arrival
  puts $channel [join [list $name $clock_name $kind [format %.4f $arrival]] \t]
}
close $channel

# summary
set summary {}
proc summary {text} {
  lappend ::summary "clock_tree $::label: $text"
  puts "clock_tree $::label: $text"
}

set over [lmap row $rows {expr {[lindex $row 3] < 0 ? $row : [continue]}}]
lassign [lindex $rows 0] name kind slew margin
summary [format "slew %d pins, worst %.1f ps at %s (%s), margin %.1f ps, %d over the limit of %.1f ps" \
  [llength $rows] $slew $name $kind $margin [llength $over] $slew_limit]
foreach clock_name $clocks {
  foreach kind {port buffer_in buffer_out inverter_in inverter_out gate_in gate_out dummy_load register macro other_in other_out} {
    set group [lmap row $rows {expr {[lindex $row 4] eq $clock_name && [lindex $row 1] eq $kind ? $row : [continue]}}]
    if {[llength $group] == 0} {
      continue
    }
    lassign [lindex $group 0] name kind slew margin
    summary [format "slew %s %s %d pins, worst %.1f ps at %s, margin %.1f ps" $clock_name $kind [llength $group] \
      $slew $name $margin]
  }
}

set failures {}
foreach row $over {
  lassign $row name kind slew margin
  lappend failures [format "%s (%s) %.1f ps" $name $kind $slew]
}
foreach clock_name $clocks {
  foreach kind {register spare macro} {
    set times [lmap row $arrivals {expr {[lindex $row 1] eq $clock_name && [lindex $row 2] eq $kind ? [lindex $row 3] : [continue]}}]
    if {[llength $times] == 0} {
      continue
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    summary [format "arrival %s %s %d pins, min %.3f max %.3f spread %.3f mean %.3f ns" $clock_name $kind \
      [llength $times] $least $most [expr {$most - $least}] $mean]
    if {$kind ne "register"} {
      continue
    }
    # skew and insertion are targets of the plan, reported and not failed
    if {$skew_limit ne "" && $most - $least > $skew_limit} {
      summary [format "target missed: %s register spread %.3f ns over %.3f ns" $clock_name [expr {$most - $least}] \
        $skew_limit]
    }
    if {$insertion_limit ne "" && $most > $insertion_limit} {
      summary [format "target missed: %s register arrival %.3f ns over %.3f ns" $clock_name $most $insertion_limit]
    }
  }
}
if {$others > 0} {
  summary "$others pins on cells that are neither buffers, inverters, clock gates, registers nor macros"
}

set channel [open $out/clock_tree_${mode}_$corner.txt w]
puts $channel [join $summary \n]
close $channel

if {[llength $failures] > 0} {
  utl::error FLW 888 "clock_tree: $label: [llength $failures] over the limits: [join [lrange $failures 0 9] {, }]"
}
