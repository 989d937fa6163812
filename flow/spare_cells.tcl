set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

namespace eval spare_cells {
  variable free {}
  variable orients {}
  variable site_width 0
}
set spare_cells::site_width $site_width

# cluster contents
# Gate inputs and the flops' D, SCD and SCE are tied low, RESET_B high. A low
# tie cell takes at most eight loads, the kit's fanout limit, although the
# timer leaves constant nets out of its fanout check. The chain stitch leaves
# the flops out: in the chains they added 7 mm to the scan path, a detour to
# every cluster.
set contents {
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1
  mux0 sg13g2_mux2_1 mux1 sg13g2_mux2_1 mux2 sg13g2_mux2_1
  mux3 sg13g2_mux2_1 mux4 sg13g2_mux2_1 mux5 sg13g2_mux2_1
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  and sg13g2_and2_1 or sg13g2_or2_1
  aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
  xor sg13g2_xor2_1
  inverter0 sg13g2_inv_1 inverter1 sg13g2_inv_1
  buffer sg13g2_buf_4
}
set flop_pins {D low SCD low RESET_B high CLK clock SCE low}
set tie_fanout 8
set low_loads 1
foreach {suffix master_name} $contents {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 870 "spare_cells: no master $master_name in the libraries"
  }
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getIoType] eq "INPUT" && (![dict exists $flop_pins $name] || [dict get $flop_pins $name] eq "low")} {
      incr low_loads
    }
  }
}
set low_ties [expr {($low_loads + $tie_fanout - 1) / $tie_fanout}]
for {set tie 0} {$tie < $low_ties} {incr tie} {
  lappend contents tie_low$tie sg13g2_tielo
}
lappend contents tie_high sg13g2_tiehi
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
foreach master_name {sg13g2_tielo sg13g2_tiehi sg13g2_slgcp_1} {
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
    utl::error FLW 870 "spare_cells: no master $master_name in the libraries"
  }
}

# clock net
# Each port's loads hang behind its input buffer, where there is one.
proc spare_cells::behind_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 875 "spare_cells: port $port is missing"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell ne "NULL" && [$cell is_buffer]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}
set clock_net [spare_cells::behind_port $block clk]
set cluster_size [expr {[llength $contents] / 2}]

# rows by level
# Rows are cut at every macro's halo, so the row segments are the area where
# logic may stand.
set levels {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax]]
  dict set spare_cells::orients [$box yMin] [$row getOrient]
}
set level_ys [lsort -integer [dict keys $levels]]

# free row spans, without fixed cells
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach y $level_ys {
  set spans [dict get $levels $y]
  if {[dict exists $fixed $y]} {
    foreach taken [dict get $fixed $y] {
      set kept {}
      foreach span $spans {
        lassign $span a b
        lassign $taken c d
        if {$d <= $a || $c >= $b} {
          lappend kept $span
          continue
        }
        if {$c > $a} {
          lappend kept [list $a $c]
        }
        if {$d < $b} {
          lappend kept [list $d $b]
        }
      }
      set spans $kept
    }
  }
  dict set spare_cells::free $y [lsort -integer -index 0 $spans]
}

# Places a cell at the free site nearest to x y (its centre) within the given
# number of rows, and takes that site out of the free spans. Returns the
# distance moved, or -1 if nothing is free.
proc spare_cells::place {inst x y reach} {
  variable free
  variable orients
  variable site_width
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  dict for {level spans} $free {
    set dy [expr {abs($level + $height / 2 - $y)}]
    if {$dy > $reach * $height || ([llength $best] > 0 && $dy >= [lindex $best 0])} {
      continue
    }
    foreach span $spans {
      lassign $span a b
      if {$b - $a < $width} {
        continue
      }
      set left [expr {min(max($x - $width / 2, $a), $b - $width)}]
      set left [expr {$a + (($left - $a) / $site_width) * $site_width}]
      set cost [expr {$dy + abs($left + $width / 2 - $x)}]
      if {[llength $best] == 0 || $cost < [lindex $best 0]} {
        set best [list $cost $level $left]
      }
    }
  }
  if {[llength $best] == 0} {
    return -1
  }
  lassign $best cost level left
  set kept {}
  foreach span [dict get $free $level] {
    lassign $span a b
    if {$left >= $a && $left + $width <= $b} {
      if {$left > $a} {
        lappend kept [list $a $left]
      }
      if {$left + $width < $b} {
        lappend kept [list [expr {$left + $width}] $b]
      }
    } else {
      lappend kept $span
    }
  }
  dict set free $level $kept
  $inst setOrient [dict get $orients $level]
  $inst setLocation $left $level
  $inst setPlacementStatus PLACED
  return $cost
}

# grid
# The pitch comes as close to 250 um as divides the core evenly, so that no
# standard cell is much more than 250 um (Manhattan) from a cluster.
set pitch [ord::microns_to_dbu 250]
set grid_columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set grid_rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set pitch_x [expr {[$core dx] / $grid_columns}]
set pitch_y [expr {[$core dy] / $grid_rows}]

# A site moves to the nearest point of the row area that lies 25 um from the
# area's north and south ends and 10 um from its east and west ends. That
# takes the sites off the macros and their halos, and leaves the slice rows
# along the macros' pin edges to the slices and their hold cells.
set clearance [expr {int(ceil(double([ord::microns_to_dbu 25]) / $row_height))}]
set inset [ord::microns_to_dbu 10]
set clear {}
for {set index 0} {$index < [llength $level_ys]} {incr index} {
  set y [lindex $level_ys $index]
  set first [expr {$index - $clearance}]
  set last [expr {$index + $clearance}]
  if {$first < 0 || $last >= [llength $level_ys] ||
      [lindex $level_ys $last] - [lindex $level_ys $first] != ($last - $first) * $row_height} {
    continue
  }
  set spans [dict get $levels $y]
  for {set other $first} {$other <= $last} {incr other} {
    set others [dict get $levels [lindex $level_ys $other]]
    set kept {}
    foreach span $spans {
      lassign $span a b
      foreach segment $others {
        set low [expr {max($a, [lindex $segment 0])}]
        set high [expr {min($b, [lindex $segment 1])}]
        if {$high > $low} {
          lappend kept [list $low $high]
        }
      }
    }
    set spans $kept
  }
  if {[llength $spans] > 0} {
    dict set clear [expr {$y + $row_height / 2}] $spans
  }
}

set sites {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$core xMin] + $column * $pitch_x + $pitch_x / 2}]
    set y [expr {[$core yMin] + $row * $pitch_y + $pitch_y / 2}]
    set best {}
    dict for {level_y spans} $clear {
      foreach span $spans {
        lassign $span a b
        if {$b - $a > 2 * $inset} {
          set site_x [expr {min(max($x, $a + $inset), $b - $inset)}]
        } else {
          set site_x [expr {($a + $b) / 2}]
        }
        set shift [expr {abs($site_x - $x) + abs($level_y - $y)}]
        if {[llength $best] == 0 || $shift < [lindex $best 0]} {
          set best [list $shift $site_x $level_y]
        }
      }
    }
    if {[llength $best] == 0} {
      utl::error FLW 871 "spare_cells: no row area for the site at row $row, column $column"
    }
    lappend sites [list {*}$best $row $column]
  }
}

# Sites that moved are dropped where they land within half a pitch of a site
# that moved less.
set kept {}
set spacing [expr {min($pitch_x, $pitch_y) / 2}]
foreach site [lsort -integer -index 0 $sites] {
  lassign $site shift x y row column
  set near ""
  foreach other $kept {
    if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) < $spacing} {
      set near "spare_[lindex $other 3]_[lindex $other 4]"
      break
    }
  }
  if {$near ne ""} {
    puts [format "spare_cells: site at row %d, column %d dropped, %.0f um off the grid and near %s" \
      $row $column [ord::dbu_to_microns $shift] $near]
    continue
  }
  lappend kept $site
}
set sites [lsort -integer -index 3 [lsort -integer -index 4 $kept]]
puts [format "spare_cells: %d by %d grid of %.1f by %.1f um, %d clusters" \
  $grid_columns $grid_rows [ord::dbu_to_microns $pitch_x] [ord::dbu_to_microns $pitch_y] [llength $sites]]

# clusters already in the database
set existing 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_clock_gate [$inst getName]]} {
    incr existing
  }
}
set expected [expr {[llength $sites] * $cluster_size}]
if {$existing > 0 && $existing != $expected} {
  utl::error FLW 872 "spare_cells: the database holds $existing spare cells, the grid needs $expected"
}

if {$existing == 0} {
  set dont_touch {}
  set worst_move 0
  foreach site $sites {
    lassign $site shift x y row column
    set cluster spare_${row}_${column}

    # cells, flops first so they stand nearest the site
    set low_pins {}
    set high_pins {}
    foreach {suffix master_name} $contents {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${cluster}_$suffix]
      set move [spare_cells::place $inst $x $y 12]
      if {$move < 0} {
        utl::error FLW 873 "spare_cells: no free site near the site of $cluster"
      }
      set worst_move [expr {max($worst_move, $move)}]
      if {![string match flop* $suffix]} {
        lappend dont_touch ${cluster}_$suffix
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set role [expr {[dict exists $flop_pins [$mterm getName]] ? [dict get $flop_pins [$mterm getName]] : "low"}]
        switch $role {
          low {lappend low_pins $iterm}
          high {lappend high_pins $iterm}
          clock {$iterm connect $clock_net}
        }
      }
    }

    # ties
    set tie 0
    foreach {suffix master_name} $contents {
      if {$master_name eq "sg13g2_tielo"} {
        set net [odb::dbNet_create $block ${cluster}_low$tie]
        [[$block findInst ${cluster}_$suffix] findITerm L_LO] connect $net
        foreach iterm [lrange $low_pins [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
          $iterm connect $net
        }
        incr tie
      }
    }
    set net [odb::dbNet_create $block ${cluster}_high]
    [[$block findInst ${cluster}_tie_high] findITerm L_HI] connect $net
    foreach iterm $high_pins {
      $iterm connect $net
    }

    # clock gate of the flops
    # The workload must clock neither flop, but check_setup lists a flop
    # behind a tied gate as unclocked, since the timer propagates the
    # constant. The gate's enable is flop0's own output, so a flop that
    # powers up high clears itself at the next edge and the gate stays shut.
    # A metal-only ECO opens it by moving GATE to the cluster's high tie.
    set gate [odb::dbInst_create $block $gate_master ${cluster}_clock_gate]
    set move [spare_cells::place $gate $x $y 12]
    if {$move < 0} {
      utl::error FLW 873 "spare_cells: no free site near the site of $cluster"
    }
    set worst_move [expr {max($worst_move, $move)}]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SCE] connect [$block findNet ${cluster}_low[expr {$low_ties - 1}]]
    set net [odb::dbNet_create $block ${cluster}_enable]
    [[$block findInst ${cluster}_flop0] findITerm Q] connect $net
    [$gate findITerm GATE] connect $net
    set net [odb::dbNet_create $block ${cluster}_clock]
    [$gate findITerm GCLK] connect $net
    foreach suffix {flop0 flop1} {
      set iterm [[$block findInst ${cluster}_$suffix] findITerm CLK]
      $iterm disconnect
      $iterm connect $net
    }
  }

  # Supplies are connected ahead of set_dont_touch, since global_connect
  # skips dont_touch cells (ODB-0383). The gates and tie cells are kept from
  # repair and buffer removal. The flops are left free, because the tree
  # builder stops on a dont_touch register (ODB-0370).
  global_connect
  set_dont_touch [get_cells $dont_touch]
  puts [format "spare_cells: %d cells in %d clusters, at most %.1f um from their sites" \
    [expr {[llength $sites] * $cluster_size}] [llength $sites] [ord::dbu_to_microns $worst_move]]
} else {
  puts "spare_cells: $existing spare cells already placed, none added"
}

# cluster table for the integration notes
set table_file $::env(RESULTS_DIR)/spare_cells.tsv
set stream [open $table_file w]
puts $stream "cluster\tcell\tmaster\tx_um\ty_um"
set area 0
foreach site $sites {
  lassign $site shift x y row column
  foreach {suffix master_name} $contents {
    set inst [$block findInst spare_${row}_${column}_$suffix]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
      utl::error FLW 874 "spare_cells: spare_${row}_${column}_$suffix is missing or not a $master_name"
    }
    lassign [$inst getLocation] cell_x cell_y
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    puts $stream [format "spare_%d_%d\t%s\t%s\t%.2f\t%.2f" $row $column [$inst getName] $master_name \
      [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $cell_y]]
  }
}
close $stream
puts [format "spare_cells: %d clusters, %d cells, %.1f um2, table in %s" [llength $sites] \
  [expr {[llength $sites] * $cluster_size}] [expr {$area / pow([$block getDbUnitsPerMicron], 2)}] $table_file]

# supply pins of the cells that placement and repair added
source [file join [file dirname [info script]] supplies.tcl]
