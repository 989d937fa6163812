set block [ord::get_db_block]

# sram and spare gate clock pins onto leaves of the register tree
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

# A dummy load that the tree builder left on a full leaf makes room for the
# pin, since the pin loads the leaf as the dummy did.
proc dummy_loads {net} {
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkload* [$inst getName]]} {
      set out [[$inst getMaster] findMTerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
      if {$out eq "NULL" || [[$inst findITerm [$out getName]] getNet] eq "NULL"} {
        lappend dummies $inst
      }
    }
  }
  return $dummies
}

set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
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

# A spare gate's arrival matters to no path, so it takes the nearest net of
# the tree ahead of every gate with a free load, at any level.
proc tree_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set next [[$inst findITerm X] getNet]
    if {$next ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend found [list $next $x $y] {*}[tree_nets $next]
    }
  }
  return $found
}
set spare_nets [tree_nets [[$block findBTerm clk] getNet]]

set dummies_removed 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name source
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  if {[string match spare_* $inst_name]} {
    foreach candidate $spare_nets {
      lassign $candidate net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {[llength [$net getITerms]] < 9 && ($best eq "" || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 831 "no net of the clk tree with a free load for $inst_name/$pin_name"
    }
    $iterm connect $best
    puts [format "clock_tree_repair: %s/%s on %s, driver %.1f um away" $inst_name $pin_name [$best getName] \
      [ord::dbu_to_microns $best_distance]]
    continue
  }
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_source loads x y
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$leaf_source ne $source || ($loads >= 8 && [llength [dummy_loads $net]] == 0)} {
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
  if {[llength [$net getITerms]] - 1 >= 8} {
    odb::dbInst_destroy [lindex [dummy_loads $net] 0]
    incr dummies_removed
  }
  $iterm connect $net
  puts [format "clock_tree_repair: %s/%s on %s, driver %.1f um away" $inst_name $pin_name $best \
    [ord::dbu_to_microns $best_distance]]
}
puts "clock_tree_repair: $dummies_removed dummy loads removed for sram and spare gate clock pins"
dict for {name leaf} $leaves {
  set loads [expr {[llength [[lindex $leaf 0] getITerms]] - 1}]
  if {$loads > 8} {
    utl::error FLW 832 "leaf $name drives $loads loads, over the kit's fanout limit of 8"
  }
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

# leaf buffers
# The builder puts a sg13g2_buf_16 on every leaf, and a leaf drives at most
# eight sinks over a few tens of microns. A sg13g2_buf_8 there kept every
# arrival within 0.01 ns on release 2.0's tree and took 1.7 mW off the
# workload's power.
set leaf_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16" || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      incr loads [expr {[$master isSequential] || [$master isBlock] ? 1 : 1000}]
    }
  }
  if {$loads > 0 && $loads < 1000} {
    $inst swapMaster $half_buffer
    incr leaf_count
  }
}
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_UM)
estimate_parasitics -placement
puts "clock_tree_repair: port buffer on clk, $gate_count buffers behind clock gates halved, $leaf_count leaf buffers halved, clock wires over $::env(CLOCK_WIRE_UM) um repeated"

# gated branches
# The tree builder balances each gate's subtree on its own, and in release
# 2.0 the registers behind the earliest gates arrived 0.24 ns before the free
# ones at the slow corner. A chain of buffers ahead of an early gate's clock
# pin brings its registers' mean arrival to that of the free registers, with
# the chain length fitted to both corners at once. The spare flops' gates are
# left as they are.
# Registers reached through buffers alone, and the design gates on the way,
# which are recorded and not entered. The latches count by their enables.
# The clk_mid gate is placed by a step of its own (below).
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set next [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
      if {$next ne "NULL"} {
        lappend pins {*}[registers_below $next]
      }
    } elseif {[string match sg13g2_slgcp* $master]} {
      if {![string match spare_* [$inst getName]]} {
        lappend ::clock_gates [$inst getName]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/CLK]
    } elseif {[[$iterm getMTerm] getName] eq "GATE" && [string match sg13g2_dl* $master]} {
      lappend pins [get_pins [$inst getName]/GATE]
    }
  }
  return $pins
}
proc mean_arrivals {pins} {
  set means {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin $pins {
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
      set sum [expr {$sum + [sta::time_sta_ui $arrival]}]
    }
    lappend means [expr {$sum / [llength $pins]}]
  }
  return $means
}
proc branch_gaps {} {
  # the clock's mean first, since it brings the arrivals up to date
  foreach corner {slow fast} {
    mean_clock_arrival clk $corner
  }
  set target [mean_arrivals $::free_pins]
  set gaps {}
  dict for {gate pins} $::gate_pins {
    dict set gaps $gate [lmap free $target mean [mean_arrivals $pins] {expr {$free - $mean}}]
  }
  return $gaps
}
proc delay_gate {gate index} {
  set inst [[ord::get_db_block] findInst $gate]
  lassign [$inst getLocation] x y
  set name [string map {. _ \\ {} \[ _ \] _} $gate]_delay_$index
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $gate/CLK] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
}
set ::clock_gates {}
set ::free_pins [registers_below [[$block findBTerm clk] getNet]]
set ::gate_pins {}
foreach gate $::clock_gates {
  set pins [registers_below [[[$block findInst $gate] findITerm GCLK] getNet]]
  if {[llength $pins] > 0 && $gate ne "u_mid_gate.u_gate.u_cell"} {
    dict set ::gate_pins $gate $pins
  }
}
# A gate whose registers arrive more than 0.06 ns after the free ones at
# slow takes its clock from higher in the tree instead: from the nearest
# ancestor net, with a free load and a driver within 400 um, that arrives
# earlier than the gate's own clock pin by the gap. The chains below then
# bring it back to the mean from the early side. Buffers left without a load
# on the old path are removed.
proc pin_arrival {pin} {
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]]
}
proc loadless_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
        continue
      }
      set input [$inst findITerm A]
      set output [$inst findITerm [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" : "Y"}]]
      if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      if {[[$input getNet] getSigType] ne "CLOCK" && ![string match *clk* [[$input getNet] getName]]} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}
set lifted 0
dict for {gate gaps} [branch_gaps] {
  set late [expr {-[lindex $gaps 0]}]
  if {$late <= 0.06} {
    continue
  }
  set gate_inst [$block findInst $gate]
  set clock_pin [$gate_inst findITerm CLK]
  lassign [$gate_inst getLocation] gate_x gate_y
  set own [pin_arrival [get_pins $gate/CLK]]
  set net [$clock_pin getNet]
  set choice ""
  for {set level 0} {$level < 12} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upper ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper $iterm
      }
    }
    if {$upper eq "" || [[[$upper getInst] getMaster] isSequential]} {
      break
    }
    lassign [[$upper getInst] getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > [ord::microns_to_dbu 400] || [llength [$net getITerms]] >= 8} {
      continue
    }
    set choice $net
    set gain [expr {$own - [pin_arrival [get_pins [[$upper getInst] getName]/[[$upper getMTerm] getName]]]}]
    if {$gain >= $late} {
      break
    }
  }
  if {$choice ne ""} {
    $clock_pin disconnect
    $clock_pin connect $choice
    incr lifted
    puts [format "clock_tree_repair: %s %.3f ns late, its clock taken from %s" $gate $late [$choice getName]]
  }
}
set removed [loadless_buffers]
estimate_parasitics -placement
puts "clock_tree_repair: $lifted late gates lifted, $removed buffers left without a load removed"

# A gate still late after that, whose own path lies beyond reach, takes the
# net of clk's own tree (no gated branch) within 400 um, driven by a buffer
# and with fewer than 8 loads, that is early enough by the least.
proc early_tree_net {gate late} {
  set block [ord::get_db_block]
  lassign [[$block findInst $gate] getLocation] gate_x gate_y
  set own [pin_arrival [get_pins $gate/CLK]]
  set choice ""
  set best_excess ""
  foreach candidate [$block getNets] {
    if {![regexp {^[^.\\]*_clk(_regs)?$} [$candidate getName]] || [llength [$candidate getITerms]] >= 8} {
      continue
    }
    set upper ""
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper $iterm
      }
    }
    if {$upper eq "" || ![string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$upper getInst] getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > [ord::microns_to_dbu 400]} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [[$upper getInst] getName]/X] vertices] 0] rise]
    if {![dict exists $arrivals clk]} {
      continue
    }
    set excess [expr {$own - [sta::time_sta_ui [dict get $arrivals clk slow]] - $late}]
    if {$excess < 0 || ($best_excess ne "" && $excess >= $best_excess)} {
      continue
    }
    set choice $candidate
    set best_excess $excess
  }
  return $choice
}
set moved 0
dict for {gate gaps} [branch_gaps] {
  set late [expr {-[lindex $gaps 0]}]
  if {$late <= 0.06} {
    continue
  }
  set choice [early_tree_net $gate $late]
  if {$choice ne ""} {
    set clock_pin [[$block findInst $gate] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $choice
    incr moved
    puts [format "clock_tree_repair: %s still %.3f ns late, its clock taken from %s" $gate $late [$choice getName]]
  }
}
set removed [loadless_buffers]
estimate_parasitics -placement
puts "clock_tree_repair: $moved gates still late moved, $removed buffers left without a load removed"

set gaps_before [branch_gaps]
set early {}
dict for {gate gaps} $gaps_before {
  if {[lindex $gaps 0] > 0.06} {
    lappend early $gate
    delay_gate $gate 0
  }
}
estimate_parasitics -placement
set gaps_first [branch_gaps]
set delayed 0
foreach gate $early {
  set steps [lmap before [dict get $gaps_before $gate] first [dict get $gaps_first $gate] {expr {$before - $first}}]
  set extra 0
  set best_error ""
  for {set length 0} {$length <= 12} {incr length} {
    set error [tcl::mathop::+ {*}[lmap gap [dict get $gaps_first $gate] step $steps {expr {abs($gap - $length * $step)}}]]
    if {$best_error eq "" || $error < $best_error} {
      set best_error $error
      set extra $length
    }
  }
  for {set index 1} {$index <= $extra} {incr index} {
    delay_gate $gate $index
  }
  incr delayed [expr {$extra + 1}]
  dict set chains $gate [list [expr {$extra + 1}] $steps]
}
estimate_parasitics -placement
set gaps_after [branch_gaps]
foreach gate $early {
  lassign [dict get $chains $gate] length steps
  puts [format "clock_tree_repair: %s delayed by %d buffers of %s ns, free minus its registers' mean arrival %s ns before, %s ns after" \
    $gate $length [lmap step $steps {format %.3f $step}] [lmap gap [dict get $gaps_before $gate] {format %.3f $gap}] \
    [lmap gap [dict get $gaps_after $gate] {format %.3f $gap}]]
}
puts [format "clock_tree_repair: %d of %d gates delayed, %d buffers, %d free registers" [llength $early] \
  [dict size $::gate_pins] $delayed [llength $::free_pins]]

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

# clk_mid gate
# The configuration latch behind it launches the ready outputs' reset at the
# middle edge, and their output delay counts from the mean arrival of
# cfg_clk, so the gate brings the latch to that mean at slow: from a clk tree
# net that is early enough, then through sg13g2_buf_4 ahead of its clock pin.
# With both corners loaded the timer gives clk_mid one latency at both
# corners, 2.828 ns on sign-22's tree where a session with the slow corner
# alone gives 3.756 ns, so the latch is placed by the gate's clock pin,
# which carries clk, and the gate's delay to the latch (0.131 ns at slow on
# that tree).
set mid_gate u_mid_gate.u_gate.u_cell
proc mid_latch_gap {} {
  set target [expr {[mean_clock_arrival cfg_clk slow] - 0.131}]
  return [expr {$target - [pin_arrival [get_pins u_mid_gate.u_gate.u_cell/CLK]]}]
}
set mid_before [mid_latch_gap]
if {$mid_before < -0.06} {
  set choice [early_tree_net $mid_gate [expr {-$mid_before}]]
  if {$choice ne ""} {
    set clock_pin [[$block findInst $mid_gate] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $choice
    loadless_buffers
    estimate_parasitics -placement
  }
}
set mid_buffers 0
while {[mid_latch_gap] > 0.09 && $mid_buffers < 20} {
  delay_gate $mid_gate mid_$mid_buffers
  estimate_parasitics -placement
  incr mid_buffers
}
puts [format "clock_tree_repair: clk_mid latch minus cfg_clk mean arrival at slow %.3f ns before, %.3f ns after %d buffers" \
  [expr {-$mid_before}] [expr {-[mid_latch_gap]}] $mid_buffers]

# latch inputs
source $::env(LATCH_INPUTS_TCL)
lassign [latch_inputs_kept] latch_inputs latch_input_nets clock_data_cells
set_dont_touch $latch_input_nets
set_dont_touch $clock_data_cells
puts "clock_tree_repair: [llength $latch_input_nets] latch input nets and [llength $clock_data_cells] buffers kept from repair"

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
unset_dont_touch $latch_input_nets
unset_dont_touch $clock_data_cells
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
