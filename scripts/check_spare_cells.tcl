read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  incr ::failures
  if {$::failures <= 40} {
    puts "check_spare_cells: FAIL  $message"
  }
}

set dbu_per_micron [$block getDbUnitsPerMicron]
proc um {dbu} {
  return [expr {$dbu / double($::dbu_per_micron)}]
}

set limit 300
if {[info exists ::env(SPARE_DISTANCE_LIMIT)] && $::env(SPARE_DISTANCE_LIMIT) ne ""} {
  set limit $::env(SPARE_DISTANCE_LIMIT)
}
puts "check_spare_cells: $::env(CHECK_ODB)"

# cluster contents
# Repair may upsize a spare flop, which is not dont_touch, so the flops may
# be any drive strength of the scan flop.
set contents {
  flop0 sg13g2_sdfrbpq_* flop1 sg13g2_sdfrbpq_*
  mux0 sg13g2_mux2_1 mux1 sg13g2_mux2_1 mux2 sg13g2_mux2_1
  mux3 sg13g2_mux2_1 mux4 sg13g2_mux2_1 mux5 sg13g2_mux2_1
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  and sg13g2_and2_1 or sg13g2_or2_1
  aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
  xor sg13g2_xor2_1
  inverter0 sg13g2_inv_1 inverter1 sg13g2_inv_1
  buffer sg13g2_buf_4
  tie_low0 sg13g2_tielo tie_low1 sg13g2_tielo tie_low2 sg13g2_tielo
  tie_low3 sg13g2_tielo tie_low4 sg13g2_tielo tie_low5 sg13g2_tielo
  tie_high sg13g2_tiehi
}
set max_fanout 8

# The clock gate of a cluster's flops is not a spare cell. Its centre must
# lie within gate_reach um (Manhattan) of the centre of its cluster's cells.
set gate_master sg13g2_slgcp_1
set gate_reach 100

# repeaters as the flow and the clock tree builder insert them
proc is_repeater {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the input port behind a pin, back through repeaters alone
proc root_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return ""
    }
    set net "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return ""
}

# loads reached from a net across repeaters that are not SCD pins or
# scan_out ports
proc foreign_scan_loads {net} {
  set foreign {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        lappend foreign [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      if {[is_repeater $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      } else {
        lappend foreign "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $foreign
}

# the tie cell of a cluster that alone drives a net, or ""
proc tie_of {net cluster} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  set inst [lindex $drivers 0]
  if {![string match ${cluster}_tie_* [$inst getName]]} {
    return ""
  }
  return [$inst getName]
}

# pins on a net, as inst/pin and port names
proc pins_on {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc check_placement {inst} {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  } elseif {[$box xMin] < [$::core xMin] || [$box yMin] < [$::core yMin] ||
            [$box xMax] > [$::core xMax] || [$box yMax] > [$::core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
}

# spare cells and clock gates by cluster
set clusters {}
set gates {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_(\w+)$} [$inst getName] -> cluster suffix]} {
    continue
  }
  if {$suffix eq "clock_gate"} {
    dict set gates $cluster $inst
  } else {
    dict set clusters $cluster $suffix $inst
  }
}
if {[dict size $clusters] == 0} {
  puts "check_spare_cells: FAIL  no spare cell in the database"
  exit 1
}
foreach cluster [dict keys $gates] {
  if {![dict exists $clusters $cluster]} {
    fail "${cluster}_clock_gate has no cluster"
  }
}

set cell_count 0
set area 0.0
set centres {}
set gate_count 0
set opened_gates 0
set farthest_gate {0 ""}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]

  # masters and count
  foreach {suffix pattern} $contents {
    if {![dict exists $cells $suffix]} {
      fail "$cluster lacks its $suffix ($pattern)"
    } elseif {![string match $pattern [[[dict get $cells $suffix] getMaster] getName]]} {
      fail "${cluster}_$suffix is a [[[dict get $cells $suffix] getMaster] getName], not $pattern"
    }
  }
  dict for {suffix inst} $cells {
    if {![dict exists $contents $suffix]} {
      fail "[$inst getName] is no part of a cluster"
    }
  }

  set x_sum 0.0
  set y_sum 0.0
  dict for {suffix inst} $cells {
    set name [$inst getName]
    set master [$inst getMaster]
    set flop [string match flop* $suffix]
    set tie [string match tie_* $suffix]
    incr cell_count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]

    # inputs
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "$name/[$mterm getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "input $pin is on no net"
        continue
      }
      set driver [tie_of $net $cluster]
      switch -glob -- [expr {$flop ? [$mterm getName] : "gate"}] {
        CLK {
          set source [driver_of $net]
          if {$source eq "NULL" || "[[$source getInst] getName]/[[$source getMTerm] getName]" ne "${cluster}_clock_gate/GCLK"} {
            fail "clock pin $pin is not driven by ${cluster}_clock_gate/GCLK (net [$net getName])"
          }
        }
        RESET_B {
          if {![string match *_tie_high $driver]} {
            fail "reset $pin is not tied high by its cluster's tie cell"
          }
        }
        default {
          if {![string match *_tie_low* $driver]} {
            fail "input $pin is not tied low by its cluster's tie cell (net [$net getName])"
          }
        }
      }
    }

    # outputs
    # flop0's Q is the clock gate's enable, checked with the gate.
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin "$name/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$tie} {
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        if {$loads < 1 || $loads > $max_fanout} {
          fail "tie cell $name drives $loads loads, not 1 to $max_fanout"
        }
        if {$net ne "NULL"} {
          foreach load [$net getITerms] {
            if {![string match ${cluster}_* [[$load getInst] getName]]} {
              fail "tie cell $name drives [[$load getInst] getName], outside its cluster"
            }
          }
        }
      } elseif {$suffix ne "flop0" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail "output $pin is connected (net [$net getName])"
      }
    }

    # The flops are left free: the tree builder stops on a dont_touch
    # register (ODB-0370).
    if {$flop && [$inst isDoNotTouch]} {
      fail "flop $name is dont_touch"
    } elseif {!$flop && ![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }

    # placement
    check_placement $inst
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [dict size $cells]
  set centre_x [expr {$x_sum / $count}]
  set centre_y [expr {$y_sum / $count}]
  lappend centres [list $cluster $centre_x $centre_y]

  # clock gate of the flops
  if {![dict exists $gates $cluster]} {
    fail "$cluster lacks its clock gate ${cluster}_clock_gate ($gate_master)"
    continue
  }
  set gate [dict get $gates $cluster]
  set name [$gate getName]
  incr gate_count
  if {[[$gate getMaster] getName] ne $gate_master} {
    fail "$name is a [[$gate getMaster] getName], not $gate_master"
    continue
  }
  check_placement $gate
  set box [$gate getBBox]
  set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) +
                          abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]]
  if {$distance > $gate_reach} {
    fail [format "%s is %.1f um from the centre of its cluster, over %s um" $name $distance $gate_reach]
  }
  if {$distance >= [lindex $farthest_gate 0]} {
    set farthest_gate [list $distance $name]
  }

  set net [[$gate findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail "clock pin $name/CLK is on no net"
  } elseif {[root_port [$gate findITerm CLK]] ne "clk"} {
    fail "clock pin $name/CLK does not come from clk through buffers alone (net [$net getName])"
  }

  set net [[$gate findITerm SCE] getNet]
  if {![string match *_tie_low* [tie_of $net $cluster]]} {
    fail "input $name/SCE is not tied low by its cluster's tie cell (net [expr {$net eq "NULL" ? "none" : [$net getName]}])"
  }

  # A gate that a metal-only ECO has opened takes its enable from the
  # cluster's high tie.
  set net [[$gate findITerm GATE] getNet]
  set source [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
  if {$source ne "NULL" && [[$source getInst] getName] eq "${cluster}_tie_high"} {
    incr opened_gates
  } elseif {$source eq "NULL" || "[[$source getInst] getName]/[[$source getMTerm] getName]" ne "${cluster}_flop0/Q"} {
    fail "enable $name/GATE is not driven by ${cluster}_flop0/Q (net [expr {$net eq "NULL" ? "none" : [$net getName]}])"
  } elseif {[pins_on $net] ne [lsort [list ${cluster}_flop0/Q $name/GATE]]} {
    fail "enable net [$net getName] of $name has other pins: [join [pins_on $net]]"
  }

  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  if {$net ne "NULL"} {
    set loads [lsearch -all -inline -exact -not [pins_on $net] $name/GCLK]
  }
  if {$loads ne [lsort [list ${cluster}_flop0/CLK ${cluster}_flop1/CLK]]} {
    fail "$name/GCLK drives [expr {[llength $loads] == 0 ? "nothing" : [join $loads]}], not the clock pins of its cluster's two flops alone"
  }
}
if {$gate_count > 0} {
  puts [format "check_spare_cells: %d clock gates for %d clusters, %d opened, the farthest %s at %.1f um from its cluster's centre" \
    $gate_count [dict size $clusters] $opened_gates [lindex $farthest_gate 1] [lindex $farthest_gate 0]]
} else {
  puts "check_spare_cells: no clock gate for [dict size $clusters] clusters"
}

# distance from every standard cell to the nearest cluster
# Fill and decap cells (CORE SPACER) are left out, and the kit has no tap
# cells.
set checked 0
set over 0
set worst {0 "" ""}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER" ||
      [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  set distance 0
  foreach centre $centres {
    lassign $centre cluster cluster_x cluster_y
    set candidate [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
    if {$nearest eq "" || $candidate < $distance} {
      set nearest $cluster
      set distance $candidate
    }
  }
  incr checked
  if {[um $distance] > $limit} {
    incr over
  }
  if {$distance > [lindex $worst 0]} {
    set worst [list $distance [$inst getName] $nearest]
  }
}
lassign $worst distance worst_cell worst_cluster
puts [format "check_spare_cells: %d standard cells, the farthest %s at %.1f um (Manhattan) from %s" \
  $checked $worst_cell [um $distance] $worst_cluster]
if {$over > 0} {
  fail [format "%d standard cells are more than %s um from every cluster" $over $limit]
}

# cells against the hook's table, where one is given
if {[info exists ::env(SPARE_CELLS_TSV)] && $::env(SPARE_CELLS_TSV) ne ""} {
  if {![file exists $::env(SPARE_CELLS_TSV)]} {
    puts "check_spare_cells: FAIL  no table $::env(SPARE_CELLS_TSV)"
    exit 1
  }
  set stream [open $::env(SPARE_CELLS_TSV)]
  gets $stream
  set listed 0
  set moved {0 ""}
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] cluster name master site_x site_y
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$name of the table is missing"
      continue
    }
    lassign [$inst getLocation] x y
    set move [expr {abs([um $x] - $site_x) + abs([um $y] - $site_y)}]
    if {$move > [lindex $moved 0]} {
      set moved [list $move $name]
    }
  }
  close $stream
  if {$listed != $cell_count} {
    fail "the table lists $listed spare cells, the database holds $cell_count"
  }
  puts [format "check_spare_cells: legalization moved spare cells by up to %.1f um (%s)" {*}$moved]
}

puts [format "check_spare_cells: %d clusters, %d cells, %.1f um2" [dict size $clusters] $cell_count \
  [expr {$area / pow($dbu_per_micron, 2)}]]
if {$failures > 0} {
  puts "check_spare_cells: $failures failures"
  exit 1
}
puts "check_spare_cells: PASS"
