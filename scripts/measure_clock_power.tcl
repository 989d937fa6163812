set root [file dirname [file dirname [file normalize [info script]]]]
set out $::env(MEASURE_OUT)
set corner $::env(MEASURE_CORNER)
file mkdir $out

# inputs
foreach file [list $::env(MEASURE_ODB) {*}$::env(MEASURE_LIBERTY)] {
  if {![file readable $file]} {
    utl::error FLW 901 "measure: $file is missing"
  }
}
foreach library $::env(MEASURE_LIBERTY) {
  read_liberty $library
}
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

# Parasitics come from a SPEF where one is given. Otherwise they are
# estimated from placement with the clock wires that the flow's clock-tree
# repair uses.
proc load_parasitics {} {
  if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    if {![file readable $::env(MEASURE_SPEF)]} {
      utl::error FLW 901 "measure: $::env(MEASURE_SPEF) is missing"
    }
    read_spef $::env(MEASURE_SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -resistance 5.0e-04 -capacitance 1.7e-04
    estimate_parasitics -placement
  }
}
load_parasitics

# clock network walk
# Every cell reached from a clock port through buffers, inverters and clock
# gates is part of the tree. Sinks are the register, macro and dummy-load pins
# it reaches, each with its depth, the gate and repeater above it, if any.
set tree {}
set sinks {}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
proc tree_kind {inst master parent_kind} {
  set name [$inst getName]
  if {[string match sg13g2_slgcp* $master]} {
    return gate
  }
  if {[string match clk_port_buffer* $name]} {
    return port_buffer
  }
  if {[string match clkload* $name] && [output_net $inst] eq ""} {
    return dummy_load
  }
  if {[string match wire* $name] || [string match max_length* $name]} {
    return repeater
  }
  if {$parent_kind eq "gate"} {
    return gate_buffer
  }
  if {[string match cfg_clk_delay* $name] || [string match *_delay_* $name] || [string match delaybuf* $name]} {
    return delay_buffer
  }
  return tree_buffer
}
proc walk {net clock depth gate repeater parent_kind parent} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      lappend ::sinks [list $name/[[$iterm getMTerm] getName] $master macro $clock $depth $gate $repeater $parent]
      continue
    }
    if {[[$inst getMaster] isSequential] && ![string match sg13g2_slgcp* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend ::sinks [list $name/CLK $master register $clock $depth $gate $repeater $parent]
      }
      continue
    }
    if {![regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
      continue
    }
    set kind [tree_kind $inst $master $parent_kind]
    dict set ::tree $name [list $master $kind $clock [expr {$depth + 1}] $gate $repeater $parent]
    set next [output_net $inst]
    if {$kind eq "dummy_load" || $next eq ""} {
      continue
    }
    walk $next $clock [expr {$depth + 1}] \
      [expr {$kind eq "gate" ? $name : $gate}] [expr {$kind eq "repeater" ? $name : $repeater}] $kind $name
  }
}
foreach clock {clk cfg_clk} {
  walk [[$block findBTerm $clock] getNet] $clock 0 "" "" port $clock
}

# power, with sign-off's workload activity
if {[info exists ::env(MEASURE_ACTIVITY)] && $::env(MEASURE_ACTIVITY) ne ""} {
  # Sign-off's workload activity is read where it names a pin. A tree pin it
  # does not name, such as a new tree's buffer, gets the activity of the gate
  # or port above it.
  namespace eval ::so {}
  source $::env(MEASURE_ACTIVITY)
  proc pin_activity {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      return ""
    }
    lassign [get_property $pin activity] density duty origin
    return [expr {$origin eq "user" ? [list $density $duty] : ""}]
  }

  # A gate that the activity does not name passes its clock in the share of
  # cycles that its enable is high. Every activity is read before any is
  # set, since each setting makes the next reading propagate again.
  set source_activity [dict create clk [list 2e8 0.5] cfg_clk [list 1e8 0.5]]
  set gate_activity {}
  dict for {name entry} $tree {
    lassign $entry master kind clock
    if {$kind ne "gate"} {
      continue
    }
    set activity [pin_activity $name/GCLK]
    if {$activity eq ""} {
      set enable [pin_activity $name/GATE]
      set clock_density [lindex [dict get $source_activity $clock] 0]
      set activity [expr {$enable eq "" ? [list $clock_density 0.5] :
        [list [expr {$clock_density * [lindex $enable 1]}] [expr {0.5 * [lindex $enable 1]}]]}]
    }
    dict set gate_activity $name $activity
  }
  set settings {}
  dict for {name entry} $tree {
    lassign $entry master kind clock depth gate
    set activity [expr {$gate ne "" ? [dict get $gate_activity $gate] : [dict get $source_activity $clock]}]
    if {$kind eq "gate"} {
      if {[pin_activity $name/GCLK] eq ""} {
        lappend settings [get_pins $name/GCLK] [dict get $gate_activity $name]
      }
      continue
    }
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin direction] ni {power ground} && [pin_activity [get_full_name $pin]] eq ""} {
        lappend settings $pin $activity
      }
    }
  }
  # Densities are read per second and set per nanosecond, the libraries' time unit.
  foreach {pin activity} $settings {
    set_power_activity -pins $pin -density [expr {[lindex $activity 0] * 1e-9}] -duty [lindex $activity 1]
  }
  if {$settings ne ""} {
    lassign $settings pin activity
    set read [lindex [get_property $pin activity] 0]
    if {abs($read - [lindex $activity 0]) > 1e-6 * [lindex $activity 0]} {
      utl::error FLW 903 "measure: activity set at [lindex $activity 0] per second reads back as $read"
    }
  }
  set filled [expr {[llength $settings] / 2}]
  puts "measure: $filled tree pins given their source's activity"

  # power of every cell
  proc unit_of {name} {
    set first [lindex [split $name .] 0]
    switch -glob -- $first {
      g_lane* { return lanes }
      u_dump_queue { return dump_queue }
      u_backend { return back_end }
      u_stream_out { return stream_out }
      u_regs { return registers }
      u_trace_pipe { return trace_pipe }
      u_sample_in { return sample_in }
      u_carrier { return carrier }
      spare_* { return spare }
    }
    return other
  }
  proc class_of {inst master name} {
    if {[dict exists $::tree $name]} {
      return clock_[lindex [dict get $::tree $name] 1]
    }
    if {[string match spare_* $name]} {
      return spare
    }
    if {[[$inst getMaster] isBlock]} {
      return macro
    }
    if {[[$inst getMaster] isSequential]} {
      return register
    }
    if {[string match sg13g2_dlygate* $master]} {
      return hold
    }
    if {[string match sg13g2_fill* $master] || [string match sg13g2_antenna* $master]} {
      return fill
    }
    return combinational
  }
  set scene [sta::cmd_scene]
  set registers {}
  set channel [open $out/cells_$corner.tsv w]
  puts $channel [join {cell master class unit internal_w switching_w leakage_w} \t]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set class [class_of $inst $master $name]
    if {$class eq "fill"} {
      continue
    }
    set sta_inst [sta::find_instance $name]
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage
    puts $channel [join [list $name $master $class [unit_of $name] $internal $switching $leakage] \t]
    if {$class in {register spare} && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $name
    }
  }
  close $channel

  # register clock pins
  # A register's internal power with its data, scan and reset pins held still
  # is the part that its clock pin costs. The clock pin's own capacitance is
  # charged by the tree buffer that drives it, at the clock net's activity.
  set voltage [expr {$corner eq "slow" ? 1.08 : ($corner eq "fast" ? 1.32 : 1.2)}]
  set channel [open $out/register_clock_$corner.tsv w]
  puts $channel [join {cell master unit clock_internal_w pin_switching_w pin_cap_f} \t]
  foreach name $registers {
    foreach pin [get_pins -quiet $name/*] {
      set port [get_property $pin lib_pin_name]
      if {$port ni {CLK} && [get_property $pin direction] ni {power ground}} {
        set_power_activity -pins $pin -density 0 -duty 0
      }
    }
  }
  foreach name $registers {
    set inst [$block findInst $name]
    set internal [lindex [sta::instance_power [sta::find_instance $name] $scene] 0]
    set pin [get_pins $name/CLK]
    set capacitance [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/CLK] 0] capacitance]
    set density [lindex [get_property $pin activity] 0]
    set switching [expr {0.5 * $density * $voltage * $voltage * $capacitance * 1e-12}]
    puts $channel [join [list $name [[$inst getMaster] getName] [unit_of $name] $internal $switching \
      [expr {$capacitance * 1e-12}]] \t]
  }
  close $channel
}

# tree cells and sinks
set channel [open $out/tree.tsv w]
puts $channel [join {cell master kind clock depth gate repeater parent} \t]
dict for {name entry} $tree {
  puts $channel [join [list $name {*}$entry] \t]
}
close $channel
set channel [open $out/sinks.tsv w]
puts $channel [join {pin master kind clock depth gate repeater parent} \t]
foreach sink $sinks {
  puts $channel [join $sink \t]
}
close $channel
puts "measure: [dict size $tree] tree cells, [llength $sinks] sinks"

# arrivals at the sinks
# Midway between the early and the late arrival, from the rising edge at the
# port, with the constraints of the mode that MEASURE_MODE names.
if {[info exists ::env(MEASURE_MODE)] && $::env(MEASURE_MODE) ne ""} {
  set ::clock_tree_built 1
  set directory [pwd]
  cd $root
  source constraints/$::env(MEASURE_MODE).sdc
  cd $directory
  set_propagated_clock [all_clocks]
  load_parasitics
  set channel [open $out/arrivals_$::env(MEASURE_MODE)_$corner.tsv w]
  puts $channel [join {pin clock arrival_ns} \t]
  foreach sink $sinks {
    lassign $sink name master kind clock
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      utl::error FLW 902 "measure: no $clock arrival at $name"
    }
    puts $channel [join [list $name $clock [format %.4f [expr {($early + $late) / 2.0}]]] \t]
  }
  close $channel
}
