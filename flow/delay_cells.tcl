# delay cells next to their loads
# A delay cell has a weak output stage, and hold repair sometimes puts one
# far from its load (one drove 0.09 pF across 70 um in run sign-3). Each
# delay cell that this stage adds and whose output net is longer than the
# limit moves to the middle of its load pins, so the long wire is driven by
# the stronger cell before it. Lengths count between pins, since an SRAM pin
# lies at the macro's edge, far from its centre.
proc delay_cell_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc delay_cell_net_length {inst} {
  set net [delay_cell_output_net $inst]
  if {$net eq "NULL"} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns $length]
}

proc delay_cell_loads {inst} {
  set net [delay_cell_output_net $inst]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# delay cells whose names are not keys of the dict of earlier instances
proc new_delay_cells {earlier} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![dict exists $earlier [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# A chain of delay cells moves from its load end, so two passes settle it.
proc move_delay_cells_to_loads {earlier limit_um} {
  set moved {}
  foreach pass {1 2} {
    foreach inst [new_delay_cells $earlier] {
      set loads [delay_cell_loads $inst]
      if {[llength $loads] == 0 || [delay_cell_net_length $inst] <= $limit_um} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [pin_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set box [$inst getBBox]
      $inst setLocation [expr {$sum_x / [llength $loads] - ([$box xMax] - [$box xMin]) / 2}] \
        [expr {$sum_y / [llength $loads] - ([$box yMax] - [$box yMin]) / 2}]
      $inst setPlacementStatus PLACED
      dict set moved [$inst getName] 1
    }
  }
  return [dict size $moved]
}

# A delay cell whose loads spread wider than the limit gets a buffer beside
# it, which drives the loads, since no place of the delay cell serves them all.
proc buffer_spread_delay_cells {earlier limit_um} {
  set buffered 0
  foreach inst [new_delay_cells $earlier] {
    if {[llength [delay_cell_loads $inst]] < 2 || [delay_cell_net_length $inst] <= $limit_um} {
      continue
    }
    lassign [$inst getLocation] x y
    set name [$inst getName]_load
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [[delay_cell_output_net $inst] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
    incr buffered
  }
  return $buffered
}

# Returns the number of new delay cells that still drive a longer net than
# the limit.
proc delay_cell_report {earlier label limit_um} {
  set longest 0.0
  set over 0
  set cells [new_delay_cells $earlier]
  foreach inst $cells {
    set length [delay_cell_net_length $inst]
    set longest [expr {max($longest, $length)}]
    if {$length > $limit_um} {
      incr over
      puts [format "delay_cells: %s drives %.1f um to %d loads" [$inst getName] $length \
        [llength [delay_cell_loads $inst]]]
    }
  }
  puts [format "delay_cells: %s %d new delay cells, longest output net %.1f um, %d over %.1f um" \
    $label [llength $cells] $longest $over $limit_um]
  return $over
}
