set block [ord::get_db_block]

# sram clock pins onto leaves of the register tree
# Each pin joins the nearest leaf net that is fed from its old net through
# buffers alone and still has fewer than 8 loads, so no clock gate comes
# between the macro and its registers and the fanout limit holds.
proc clock_source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] x y
  dict set leaves [$net getName] [list $net [clock_source_of $net] $loads $x $y]
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name source
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_source loads x y
    if {$leaf_source ne $source || $loads >= 8} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 831 "no leaf of $source with a free load for $inst_name/$pin_name"
  }
  lassign [dict get $leaves $best] net leaf_source loads x y
  $iterm connect $net
  dict set leaves $best [list $net $leaf_source [expr {$loads + 1}] $x $y]
  puts [format "clock_tree_repair: %s/%s on %s, driver %.1f um away" $inst_name $pin_name $best \
    [ord::dbu_to_microns $best_distance]]
}

# clock wires as extracted
# With the platform's clock wires (2.49 ohm/um, 0.145 fF/um), the estimate put
# clk's mean arrival 0.23 ns (slow) and 0.40 ns (fast) after that of the
# extracted layout, while the cfg_clk chain, which is mostly cells, moved by
# 0.07 ns at most. At 0.5 ohm/um and 0.17 fF/um both clocks came within
# 0.06 ns at both corners, so the chain below and the repairs of this step
# use those values.
set_wire_rc -clock -resistance 5.0e-04 -capacitance 1.7e-04

# constraints against the built tree
# The stage times with sign-off's constraints of each mode, which hold
# test_mode and scan_en by case analysis, so no hold cell goes on their nets.
# The port delays now take the register nearest the mean arrival as their
# reference pin. The mode files name their includes from the project's root.
proc read_mode_constraints {mode} {
  set file [lsearch -inline $::env(MODE_SDC_FILES) */$mode.sdc]
  set directory [pwd]
  cd [file dirname [file dirname $file]]
  read_sdc $file
  cd $directory
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_mode_constraints func

# tree shaping against the clock-path slew limit
# The built tree leaves three kinds of pin over the limit: the clk port
# driving 1.5 mm of wire to the root buffers, each clock gate
# (sg13g2_slgcp_1) driving a sg13g2_buf_16 input, and leaves that reach the
# margin columns across the core. A buffer at the port, a sg13g2_buf_8 in
# place of the sg13g2_buf_16 behind each gate and repeaters on every clock
# wire longer than the limit below take these out before the delay chains
# are sized. A buffer after each gate instead put 0.15 ns between gated and
# free registers, which the tree builder had balanced.
set clk_box [[$block findBTerm clk] getBBox]
insert_buffer -buffer_cell sg13g2_buf_16 -net clk -buffer_name clk_port_buffer -net_name clk_port \
  -location [list [ord::dbu_to_microns [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {[[$block getCoreArea] yMin] + 4000}]]]
set half_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [[$load getMaster] getName] eq "sg13g2_buf_16"} {
      $load swapMaster $half_buffer
      incr gate_count
    }
  }
}
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_UM)
estimate_parasitics -placement
puts "clock_tree_repair: port buffer on clk, $gate_count buffers behind clock gates halved, clock wires over $::env(CLOCK_WIRE_UM) um repeated"

# cfg_clk insertion delay
# cfg_clk is aligned with clk at the ports, but its tree is far shallower than
# the one that spans the core, and transfers between the clocks would see the
# whole difference as skew. A chain of buffers after the cfg_clk port brings
# its mean arrival to that of clk. The first buffer mostly unloads the port,
# so the step is measured on the second, and the chain length then minimizes
# the gap summed over both corners.
proc arrival_gaps {} {
  set gaps {}
  foreach corner {slow fast} {
    lappend gaps [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival cfg_clk $corner]}]
  }
  return $gaps
}
proc delay_cfg_clk {index} {
  upvar 1 chain_location location
  insert_buffer -buffer_cell sg13g2_buf_8 -net cfg_clk -location $location \
    -buffer_name cfg_clk_delay_$index -net_name cfg_clk_delay_$index
  estimate_parasitics -placement
}
set port_box [[$block findBTerm cfg_clk] getBBox]
set chain_location [list [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
  [ord::dbu_to_microns [expr {[[$block getCoreArea] yMin] + 10000}]]]
set gaps_before [arrival_gaps]
delay_cfg_clk 0
set gaps_first [arrival_gaps]
delay_cfg_clk 1
set gaps_second [arrival_gaps]
set steps [lmap first $gaps_first second $gaps_second {expr {$first - $second}}]
set extra 0
set best_error ""
for {set length 0} {$length <= 30} {incr length} {
  set error [tcl::mathop::+ {*}[lmap gap $gaps_second step $steps {expr {abs($gap - $length * $step)}}]]
  if {$best_error eq "" || $error < $best_error} {
    set best_error $error
    set extra $length
  }
}
for {set index 2} {$index < $extra + 2} {incr index} {
  delay_cfg_clk $index
}
puts [format "clock_tree_repair: cfg_clk delayed by %d buffers of %s ns, clk minus cfg_clk mean arrival %s ns before, %s ns after" \
  [expr {$extra + 2}] [lmap step $steps {format %.3f $step}] [lmap gap $gaps_before {format %.3f $gap}] \
  [lmap gap [arrival_gaps] {format %.3f $gap}]]

# trace stage clocks
# One leaf in the middle of the core drives both trace stage gates, 1.4 mm
# away in the margin columns, and the registers behind them received the
# clock 0.50 ns (slow) and 0.21 ns (fast) before the mean arrival, where the
# port registers' limit is 0.5 ns. A chain of buffers ahead of each gate's
# clock pin brings its registers to the mean, sized as for cfg_clk above.
proc trace_gaps {registers} {
  set gaps {}
  foreach corner {slow fast} {
    # the mean first, since it brings the arrivals up to date
    set mean [mean_clock_arrival clk $corner]
    set sum 0.0
    foreach pin $registers {
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
      set sum [expr {$sum + [sta::time_sta_ui $arrival]}]
    }
    lappend gaps [expr {$mean - $sum / [llength $registers]}]
  }
  return $gaps
}
proc delay_trace_gate {gate index} {
  set inst [[ord::get_db_block] findInst $gate.u_cell]
  lassign [$inst getLocation] x y
  set name [string map {. _} $gate]_delay_$index
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $gate.u_cell/CLK] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
  estimate_parasitics -placement
}
foreach {gate registers} {u_trace_pipe.u_gate1 u_trace_pipe.data1_q* u_trace_pipe.u_gate2 u_trace_pipe.data2_q*} {
  set pins [get_pins -hierarchical $registers/CLK]
  set gaps_before [trace_gaps $pins]

  # With the margin wires repeated, a stage can already arrive at or after
  # the mean, and a chain would only move it further.
  if {[lindex $gaps_before 0] < 0.06} {
    puts [format "clock_tree_repair: %s not delayed, mean minus its registers' arrival %s ns" $gate \
      [lmap gap $gaps_before {format %.3f $gap}]]
    continue
  }
  delay_trace_gate $gate 0
  set gaps_first [trace_gaps $pins]
  set steps [lmap before $gaps_before first $gaps_first {expr {$before - $first}}]
  set extra 0
  set best_error ""
  for {set length 0} {$length <= 12} {incr length} {
    set error [tcl::mathop::+ {*}[lmap gap $gaps_first step $steps {expr {abs($gap - $length * $step)}}]]
    if {$best_error eq "" || $error < $best_error} {
      set best_error $error
      set extra $length
    }
  }
  for {set index 1} {$index <= $extra} {incr index} {
    delay_trace_gate $gate $index
  }
  puts [format "clock_tree_repair: %s delayed by %d buffers of %s ns, mean minus its registers' arrival %s ns before, %s ns after" \
    $gate [expr {$extra + 1}] [lmap step $steps {format %.3f $step}] [lmap gap $gaps_before {format %.3f $gap}] \
    [lmap gap [trace_gaps $pins] {format %.3f $gap}]]
}

# setup and hold at both corners, sram inputs included
set earlier {}
foreach inst [$block getInsts] {
  dict set earlier [$inst getName] 1
}
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Shift paths into SCD are timed in the functional mode too, since the
# flops' SCD checks have no condition on SCE, so the shift mode adds hold
# repair only where its own clocks and ports differ.
read_mode_constraints shift
repair_timing_helper -hold
detailed_placement
read_mode_constraints func

# hold cells kept off long nets, as in the routed layout's repair
source $::env(DELAY_CELL_TCL)
puts [format "clock_tree_repair: %d delay cells moved to their loads, %d buffered" \
  [move_delay_cells_to_loads $earlier $::env(DELAY_CELL_MOVE_UM)] \
  [buffer_spread_delay_cells $earlier $::env(DELAY_CELL_MOVE_UM)]]
detailed_placement
estimate_parasitics -placement

# The hold cells crowd the rows along the sram pin edges, and legalizing them
# moves neighbours by up to 50 um, so setup is repaired once more.
repair_timing_helper -setup
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# slack by corner and at the sram inputs
proc worst_slack {corner delay args} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack {*}$args] 0]
  return [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
}
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "clock_tree_repair: %s setup %s ns (TNS %.3f), hold %s ns (TNS %.3f), sram input hold %s ns" $corner \
    [worst_slack $corner max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [worst_slack $corner min] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] \
    [worst_slack $corner min -to $sram_inputs]]
  puts [format "clock_tree_repair: %s mean arrival clk %.3f ns, cfg_clk %.3f ns" $corner [mean_clock_arrival clk $corner] \
    [mean_clock_arrival cfg_clk $corner]]
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set pin [get_pins $inst_name/$pin_name]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
    puts [format "clock_tree_repair: %s %s/%s arrival %.3f ns" $corner $inst_name $pin_name [sta::time_sta_ui $arrival]]
  }
}
report_clock_skew
