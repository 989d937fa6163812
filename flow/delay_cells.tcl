# delay cells next to their loads
# A delay cell has a weak output stage, and hold repair sometimes puts one
# far from its load (one drove 0.09 pF across 70 um in run sign-3). Each
# delay cell whose output net is longer than the limit moves to the middle
# of its loads, so the long wire is driven by the stronger cell before it.
proc delay_cell_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc delay_cell_net_length {inst} {
  set net [delay_cell_output_net $inst]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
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

proc delay_cell_loads_centre {inst} {
  set net [delay_cell_output_net $inst]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc delay_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc move_delay_cells_to_loads {limit_um} {
  set moved 0
  foreach inst [delay_cells] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    if {[delay_cell_net_length $inst] <= $limit_um} {
      continue
    }
    set centre [delay_cell_loads_centre $inst]
    if {$centre eq ""} {
      continue
    }
    lassign $centre x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# the longest output net of any delay cell, and how many are over the limit
proc delay_cell_report {label limit_um} {
  set longest 0.0
  set over 0
  set cells [delay_cells]
  foreach inst $cells {
    set length [delay_cell_net_length $inst]
    set longest [expr {max($longest, $length)}]
    if {$length > $limit_um} {
      incr over
      puts [format "delay_cells: %s drives %.1f um" [$inst getName] $length]
    }
  }
  puts [format "delay_cells: %s %d delay cells, longest output net %.1f um, %d over %.1f um" \
    $label [llength $cells] $longest $over $limit_um]
  return $over
}
