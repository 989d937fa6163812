puts "eco: [llength $added] cells added"

# scan
# Each new flop enters the scan path just ahead of a flop of its clock near
# it: a cfg_clk flop in chain 7, a clk flop in one of chains 0 to 6. Those
# must stay within one flop of each other, so the nearest flop whose chain is
# not yet longer than the shortest is taken.
proc scan_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}

proc walk_chains {} {
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set order {}
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set next [scan_next $net]
      if {[llength $next] != 1} {
        error "eco: chain $chain branches or breaks after [llength $order] flops"
      }
      lassign [lindex $next 0] kind target
      if {$kind eq "port"} {
        break
      }
      lappend order $target
      set net [[$target findITerm Q] getNet]
    }
    dict set chains $chain $order
  }
  return $chains
}

set chains [walk_chains]
set chain_of {}
set lengths {}
dict for {chain order} $chains {
  dict set lengths $chain [llength $order]
  foreach flop $order {
    dict set chain_of [$flop getName] $chain
  }
}

proc shortest_clk_chain {} {
  set shortest {}
  for {set chain 0} {$chain < 7} {incr chain} {
    lappend shortest [dict get $::lengths $chain]
  }
  return [tcl::mathfunc::min {*}$shortest]
}

# An ECO can ask that a new flop already stitched count at its
# partner's place, so that the next new flops of its chain join it rather
# than a far flop of the release.
set stitched {}
foreach entry $new_flops {
  lassign $entry flop partner
  set domain [expr {[string match u_regs.* [$flop getName]] ? "cfg" : "clk"}]
  set candidates {}
  dict for {name chain} $chain_of {
    if {($domain eq "cfg") == ($chain == 7)} {
      set place [inst $name]
      if {[info exists scan_join_new] && [dict exists $stitched $name]} {
        set place [inst [dict get $stitched $name]]
      }
      lappend candidates [list [distance $place [inst $partner]] [inst $name]]
    }
  }
  set target "NULL"
  foreach candidate [lsort -integer -index 0 $candidates] {
    set other [lindex $candidate 1]
    set chain [dict get $chain_of [$other getName]]
    if {$chain == 7 || [dict get $lengths $chain] <= [shortest_clk_chain]} {
      set target $other
      break
    }
  }
  if {$target eq "NULL"} {
    error "eco: no chain can take [$flop getName]"
  }
  set chain [dict get $chain_of [$target getName]]
  set scan_in [[$target findITerm SCD] getNet]
  [$flop findITerm SCD] connect $scan_in
  touch $scan_in
  move_pin [$target getName] SCD [[$flop findITerm Q] getNet]
  dict incr lengths $chain
  dict set chain_of [$flop getName] $chain
  dict set stitched [$flop getName] $partner
  puts "eco: [$flop getName] enters chain $chain ahead of [$target getName]"
}

# long scan hops
# An ECO can also ask for a buffer at each end of a scan hop longer than
# scan_buffer_um between a new flop and a flop of the release, beside the
# flop that drives it, so that neither flop's output carries the long wire.
set place_beside {}
if {[info exists scan_buffer_um]} {
  set limit [ord::microns_to_dbu $scan_buffer_um]
  set new_names {}
  foreach entry $new_flops {
    dict set new_names [[lindex $entry 0] getName] [lindex $entry 1]
  }
  set hops 0
  proc scan_buffer {net pin beside} {
    set hop [new_net "eco_net_scan_hop_[incr ::hops]"]
    set buffer [new_cell sg13g2_buf_1 "eco_scan_hop_$::hops" {}]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $hop
    touch $net
    $pin disconnect
    $pin connect $hop
    dict set ::place_beside [$buffer getName] $beside
    puts "eco: scan hop buffer [$buffer getName] beside $beside"
  }
  dict for {name partner} $new_names {
    set flop [inst $name]
    set q_net [[$flop findITerm Q] getNet]
    foreach iterm [$q_net getITerms] {
      set target [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" && ![dict exists $new_names [$target getName]]
          && [distance $target [inst $partner]] > $limit} {
        scan_buffer $q_net $iterm $partner
      }
    }
    set scan_in [$flop findITerm SCD]
    set source [driver [$scan_in getNet]]
    if {$source ne "NULL" && [[[$source getInst] getMaster] isSequential]
        && ![dict exists $new_names [[$source getInst] getName]]
        && [distance [$source getInst] [inst $partner]] > $limit} {
      scan_buffer [$scan_in getNet] $scan_in [[$source getInst] getName]
    }
  }
}

# placement
# New cells go into runs of fill cells near the cells that they connect to.
# Fill cells under a new cell are removed, and the rest of a cut fill cell is
# filled again. No other cell moves.
set site [ord::microns_to_dbu 0.48]
set fill_widths {8 4 2 1}
set fill_masters {}
foreach width $fill_widths {
  dict set fill_masters [expr {$width * $site}] [$db findMaster sg13g2_fill_$width]
}

set rows {}
foreach cell [$block getInsts] {
  if {[string match sg13g2_fill_* [[$cell getMaster] getName]]} {
    lassign [$cell getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$cell getMaster] getWidth]}] $cell]
  }
}
dict for {y fills} $rows {
  dict set rows $y [lsort -integer -index 0 $fills]
}
set removed_fills {}
set fill_count 0

proc target_of {cell} {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [$inst isPlaced] && ([$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal])} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "eco: [$cell getName] has no placed neighbour"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# the fill run nearest to a point that can take a width
proc free_site {tx ty width} {
  set best {}
  set window [ord::microns_to_dbu 60]
  dict for {y fills} $::rows {
    if {abs($y - $ty) > $window} {
      continue
    }
    set start ""
    set end ""
    foreach fill [concat $fills [list {-1 -1 NULL}]] {
      lassign $fill x x_end
      if {$start ne "" && $x == $end} {
        set end $x_end
        continue
      }
      if {$start ne "" && $end - $start >= $width} {
        set left [expr {$tx - $width / 2}]
        set left [expr {$start + (($left - $start) / $::site) * $::site}]
        set left [expr {max($start, min($left, $end - $width))}]
        set cost [expr {abs($left + $width / 2 - $tx) + abs($y - $ty)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $left $y]
        }
      }
      set start $x
      set end $x_end
    }
  }
  if {$best eq ""} {
    error "eco: no free sites within 60 um of $tx $ty"
  }
  return [lrange $best 1 2]
}

# An earlier ECO's fill cells and diodes keep their names, so numbering
# skips the names in use.
proc unused_name {prefix} {
  while {1} {
    set name "${prefix}_[incr ::name_index($prefix)]"
    if {[$::block findInst $name] eq "NULL"} {
      return $name
    }
  }
}

proc refill {from to y orient} {
  while {$from < $to} {
    foreach width $::fill_widths {
      set length [expr {$width * $::site}]
      if {$from + $length <= $to} {
        break
      }
    }
    incr ::fill_count
    set fill [odb::dbInst_create $::block [dict get $::fill_masters $length] [unused_name eco_fill]]
    $fill setOrient $orient
    $fill setLocation $from $y
    $fill setPlacementStatus PLACED
    dict lappend ::rows $y [list $from [expr {$from + $length}] $fill]
    set from [expr {$from + $length}]
  }
}

proc place_cell {cell target} {
  lassign $target tx ty
  set width [[$cell getMaster] getWidth]
  lassign [free_site $tx $ty $width] x y
  set kept {}
  set orient R0
  foreach fill [dict get $::rows $y] {
    lassign $fill fill_x fill_end inst
    if {$fill_end <= $x || $fill_x >= $x + $width} {
      lappend kept $fill
      continue
    }
    set orient [$inst getOrient]
    lappend ::removed_fills [$inst getName]
    odb::dbInst_destroy $inst
    dict set ::rows $y $kept
    refill $fill_x $x $y $orient
    refill [expr {$x + $width}] $fill_end $y $orient
    set kept [dict get $::rows $y]
  }
  dict set ::rows $y [lsort -integer -index 0 $kept]
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return [format "%.1f" [ord::dbu_to_microns [expr {abs($x - $tx) + abs($y - $ty)}]]]
}

# Flops go first, beside their partners. The other cells follow from the
# output end back, so that a gate that drives new cells is placed among them.
set order {}
foreach cell $added {
  if {[[$cell getMaster] isSequential]} {
    lappend order $cell
  }
}
foreach cell [lreverse $added] {
  if {![[$cell getMaster] isSequential]} {
    lappend order $cell
  }
}
set partners {}
foreach entry $new_flops {
  lassign $entry flop partner
  dict set partners [$flop getName] [[inst $partner] getLocation]
}
set offsets {}
foreach cell $order {
  if {[dict exists $partners [$cell getName]]} {
    dict set offsets [$cell getName] [place_cell $cell [dict get $partners [$cell getName]]]
  } elseif {[dict exists $place_beside [$cell getName]]} {
    dict set offsets [$cell getName] [place_cell $cell [[inst [dict get $place_beside [$cell getName]]] getLocation]]
  } else {
    dict set offsets [$cell getName] [place_cell $cell [target_of $cell]]
  }
}
puts "eco: [llength $removed_fills] fill cells removed, $fill_count added"
global_connect
check_placement -verbose

# routing
# Only the listed nets lose their wires. The detailed router keeps the rest
# unless a new cell or wire is in its way.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set nets_file [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

source $::env(PRE_DETAIL_ROUTE_TCL)
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb

# antennas
# The stock repair legalizes its diodes among the fill cells and fails, and
# its jumpers did not clear the long scan nets to far chains. A diode goes
# beside each failing pin instead, in place of fill like the other new cells,
# and only the failing nets are routed again.
proc antenna_violations {report} {
  set found {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      dict set found "$inst/$pin" [list $net $inst]
    }
  }
  close $channel
  return [dict values $found]
}

set round 0
set diodes 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_$round.log]} {
  if {[incr round] > 2} {
    error "eco: antenna violations remain after two rounds of diodes"
  }
  global_route -start_incremental
  foreach violation [antenna_violations $::env(REPORTS_DIR)/6_eco_antennas_[expr {$round - 1}].log] {
    lassign $violation net_name inst_name
    set net [$block findNet $net_name]
    incr diodes
    # a diode goes on the failing net itself, which may have no load slot
    # left, since diodes do not count toward the fanout limit
    set diode [new_cell sg13g2_antennanp [unused_name eco_antenna] {}]
    [$diode findITerm A] connect $net
    dict set offsets [$diode getName] [place_cell $diode [[inst $inst_name] getLocation]]
    # a net with two failing pins loses its wire at the first
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: diode [$diode getName] on $net_name at $inst_name"
  }
  global_route -end_incremental
  global_connect
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]} {
  error "eco: antenna violations remain after $round rounds of repair"
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 5_route.sdc} {
  file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/$name
}
foreach name {slice_sites.tsv trace_sites.tsv} {
  file copy -force $::env(ECO_START)/$name $::env(RESULTS_DIR)/$name
}

# cells added, with their distance from the place that they were meant for
set report [open $::env(RESULTS_DIR)/eco_cells.tsv w]
puts $report "cell\tmaster\tx_um\ty_um\tfrom_target_um"
foreach cell $added {
  lassign [$cell getLocation] x y
  set offset [expr {[dict exists $offsets [$cell getName]] ? [dict get $offsets [$cell getName]] : ""}]
  puts $report [format "%s\t%s\t%.2f\t%.2f\t%s" [$cell getName] [[$cell getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $offset]
}
close $report

# scan chain report of the ECO layout
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tclock\tlength\tfirst\tlast\tpath_um"
dict for {chain order} [walk_chains] {
  set path 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    incr path [distance [lindex $order [expr {$index - 1}]] [lindex $order $index]]
  }
  set clock [expr {$chain == 7 ? "cfg_clk" : "clk"}]
  puts $report [format "%d\t%s\t%d\t%s\t%s\t%.0f" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName] [ord::dbu_to_microns $path]]
}
close $report

# the ECO layout as sign-off times it
# The ECO adds no repair of its own, so it must leave every slack positive
# and add no slew, capacitance or fanout violation.
set after [measure 6_1_fill.odb end]
set failures 0
set report [open $::env(RESULTS_DIR)/eco_timing.tsv w]
puts $report "mode\tcorner\tcheck\tsignoff_ns\tbefore_ns\tafter_ns"
foreach mode {func shift} {
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      set slack [dict get $after $mode $corner $check]
      puts [format "eco: %s %s %s slack %.3f ns before, %.3f ns after" $mode $corner $check \
        [dict get $before $mode $corner $check] $slack]
      puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $mode $corner $check \
        [dict get $signoff $mode $corner $check] [dict get $before $mode $corner $check] $slack]
      if {$slack < 0} {
        incr failures
      }
    }
  }
  foreach limit {slew capacitance fanout} {
    set count [dict get $after $mode electrical $limit]
    set start_count [dict get $before $mode electrical $limit]
    puts "eco: $mode $limit violations $start_count before, $count after"
    incr failures [expr {max(0, $count - $start_count)}]
  }
}
close $report
if {$failures > 0} {
  error "eco: $failures timing or electrical failures on the ECO layout"
}
