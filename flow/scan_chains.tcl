set block [ord::get_db_block]

namespace eval scan_chains {
  variable registers {}
}

# Follows a clock pin back to the input port that drives it, through buffers
# and clock gates (cells other than registers with one clock input). Returns
# the port and the number of inversions on the way, or an empty list where
# something else drives it.
proc scan_chains::clock_root {iterm} {
  variable registers
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL"} {
      return {}
    }
    set inputs {}
    set clock_inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
          lappend clock_inputs $pin
        }
      }
    }
    if {[llength $clock_inputs] == 1 && ![dict exists $registers [$inst getName]]} {
      set next [lindex $clock_inputs 0]
    } elseif {[llength $inputs] == 1 && ([$cell is_buffer] || [$cell is_inverter])} {
      set next [lindex $inputs 0]
      if {[$cell is_inverter]} {
        incr inversions
      }
    } else {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

# Orders {inst x y} items up and down columns of equal count. An even number
# of columns puts both ends of the chain on the south side, near the scan pins.
proc scan_chains::serpentine {items} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {2 * max(1, round(sqrt(double($count) * $width / (3.0 * $height)) / 2.0))}]
  set columns [expr {min($columns, 2 * max(1, $count / 2))}]

  set by_x [lsort -integer -index 1 $items]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $direction -index 2 [lrange $by_x $first $last]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# scan ports
set chain_count 8
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 850 "scan_chains: port scan_en is missing"
}
set scan_enable [$scan_enable getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port {scan_in scan_out} {
    set bterm [$block findBTerm "$port\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 850 "scan_chains: port $port\[$chain\] is missing"
    }
    dict set ports $port $chain $bterm
  }
}

# registers and their clock domains
# The sram macros are registers to the timer but have no scan pins.
set registers [lmap register [all_registers -edge_triggered] {sta::sta_to_db_inst $register}]
foreach inst $registers {
  dict set scan_chains::registers [$inst getName] 1
}
set domains {}
set left_out {}
set unknown {}
foreach inst $registers {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend left_out [list [$inst getName] "macro [$master getName], no scan pins"]
    continue
  }
  set scan_data [$inst findITerm SCD]
  set scan_select [$inst findITerm SCE]
  if {$scan_data eq "NULL" || $scan_select eq "NULL"} {
    lappend unknown "[$inst getName] ([$master getName]): not a scan flop"
    continue
  }
  if {[$scan_data getNet] ne "NULL" || [$scan_select getNet] ne "NULL"} {
    lappend unknown "[$inst getName]: SCD or SCE already connected"
    continue
  }
  set clock_pin ""
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
      set clock_pin $pin
    }
  }
  set root [expr {$clock_pin eq "" ? {} : [scan_chains::clock_root $clock_pin]}]
  if {[llength $root] == 0} {
    lappend unknown "[$inst getName]: clock pin reaches no clock port"
    continue
  }
  lassign $root port inversions
  if {$port ni {clk cfg_clk} || $inversions % 2 != 0} {
    lappend unknown "[$inst getName]: clocked by $port with $inversions inversions"
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
if {[llength $unknown] > 0} {
  foreach line [lrange $unknown 0 19] {
    puts "scan_chains: $line"
  }
  utl::error FLW 851 "scan_chains: [llength $unknown] registers cannot be stitched"
}
foreach item $left_out {
  puts "scan_chains: left out [join $item {: }]"
}

# A chain ends on a flop with an asynchronous reset from its domain's reset
# net, so scan_out is known after a functional reset. That rules out the reset
# synchronizers, whose reset is the raw port and whose first stage may feed
# only its second, flops without a reset (a tie cell) and flops that already
# drive a port.
proc scan_chains::may_end {inst} {
  set output_net [[$inst findITerm Q] getNet]
  set reset_net [[$inst findITerm RESET_B] getNet]
  if {($output_net ne "NULL" && [llength [$output_net getBTerms]] > 0)
      || $reset_net eq "NULL" || [llength [$reset_net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Takes the flop that may end a chain nearest to the point x y out of the
# {inst x y} items in the caller's variable.
proc scan_chains::take_end {items_name x y} {
  upvar 1 $items_name items
  set best -1
  set best_distance 0
  set index 0
  foreach item $items {
    lassign $item inst item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {($best < 0 || $distance < $best_distance) && [may_end $inst]} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 852 "scan_chains: no flop may end a chain"
  }
  set item [lindex $items $best]
  set items [lreplace $items $best $best]
  return $item
}

# Splits {inst x y} items by x into strips of equal count, each ended by the
# nearest flop that may end it to the strip's south-east corner, where its
# serpentine ends. The ends are taken out first, so lengths differ by one at
# most.
proc scan_chains::strips {items count} {
  set items [lsort -integer -index 1 $items]
  set ends {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * [llength $items] / $count}]
    set last [expr {($strip + 1) * [llength $items] / $count - 1}]
    set members [lrange $items $first $last]
    set east [tcl::mathfunc::max {*}[lmap item $members {lindex $item 1}]]
    set south [tcl::mathfunc::min {*}[lmap item $members {lindex $item 2}]]
    lappend ends [take_end items $east $south]
  }
  set chains {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * [llength $items] / $count}]
    set last [expr {($strip + 1) * [llength $items] / $count - 1}]
    set order [serpentine [lrange $items $first $last]]
    lappend chains [concat $order [list [lindex $ends $strip 0]]]
  }
  return $chains
}

# chains 0 to 6 hold the clk flops in vertical strips, chain 7 the cfg_clk
# flops
set cfg_chain 7
set chains {}
set chain 0
foreach order [scan_chains::strips [dict get $domains clk] [expr {$chain_count - 1}]] {
  dict set chains $chain $order
  incr chain
}
dict set chains $cfg_chain [lindex [scan_chains::strips [dict get $domains cfg_clk] 1] 0]

# Each reset synchronizer stage that feeds the next stage (both reset straight
# from a port) is placed just before it in the chain, so its output reaches
# the next stage alone in every mode. It trades places with the flop that
# stood there, which keeps the chains' lengths and ends.
proc scan_chains::position {chains inst} {
  dict for {chain order} $chains {
    set index [lsearch -exact $order $inst]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
  utl::error FLW 855 "scan_chains: [$inst getName] is in no chain"
}

proc scan_chains::swap {chains_name first second} {
  upvar 1 $chains_name chains
  lassign $first first_chain first_index
  lassign $second second_chain second_index
  set first_inst [lindex [dict get $chains $first_chain] $first_index]
  set second_inst [lindex [dict get $chains $second_chain] $second_index]
  dict set chains $first_chain [lreplace [dict get $chains $first_chain] $first_index $first_index $second_inst]
  dict set chains $second_chain [lreplace [dict get $chains $second_chain] $second_index $second_index $first_inst]
}

set synchronizers {}
dict for {chain order} $chains {
  foreach inst $order {
    set reset_net [[$inst findITerm RESET_B] getNet]
    if {$reset_net ne "NULL" && [llength [$reset_net getBTerms]] > 0} {
      lappend synchronizers $inst
    }
  }
}
set pairs {}
foreach stage $synchronizers {
  set output_net [[$stage findITerm Q] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    set next [$iterm getInst]
    if {[$iterm getMTerm] eq [[$next getMaster] findMTerm D] && $next in $synchronizers} {
      lappend pairs [list $stage $next]
    }
  }
}

# a move can part an earlier pair in a longer synchronizer, hence the passes
for {set pass 0} {$pass < 10} {incr pass} {
  set moved 0
  foreach pair $pairs {
    lassign $pair stage next
    lassign [scan_chains::position $chains $next] next_chain next_index
    if {$next_index == 0} {
      scan_chains::swap chains [list $next_chain 0] [list $next_chain 1]
      set next_index 1
    }
    set target [list $next_chain [expr {$next_index - 1}]]
    set current [scan_chains::position $chains $stage]
    if {$current ne $target} {
      scan_chains::swap chains $current $target
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}
foreach pair $pairs {
  lassign $pair stage next
  lassign [scan_chains::position $chains $stage] chain index
  if {[lindex [dict get $chains $chain] [expr {$index + 1}]] ne $next} {
    utl::error FLW 856 "scan_chains: [$stage getName] could not be placed before [$next getName]"
  }
  puts "scan_chains: [$stage getName] stands before [$next getName] in chain $chain"
}

# stitch
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tclock\tlength\tfirst\tlast\tpath_um"
set stitched 0
dict for {chain order} $chains {
  set previous [[dict get $ports scan_in $chain] getNet]
  set path 0
  set last_location {}
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_$stitched"]
      $output connect $previous
    }
    lassign [$inst getLocation] x y
    if {$last_location ne ""} {
      set path [expr {$path + abs($x - [lindex $last_location 0]) + abs($y - [lindex $last_location 1])}]
    }
    set last_location [list $x $y]
    incr stitched
  }

  # scan_out leaves its tie cell for the chain's last flop
  set port [dict get $ports scan_out $chain]
  set tie_net [$port getNet]
  set tie ""
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    foreach pin [$tie getITerms] {
      if {[$pin isInputSignal]} {
        set tie ""
      }
    }
  }
  if {$tie eq ""} {
    utl::error FLW 853 "scan_chains: scan_out\[$chain\] is not driven by a tie cell alone"
  }
  $port disconnect
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
  $port connect $previous

  set clock [expr {$chain == $cfg_chain ? "cfg_clk" : "clk"}]
  set first [[lindex $order 0] getName]
  set last [[lindex $order end] getName]
  set path_um [format %.0f [ord::dbu_to_microns $path]]
  puts $report "$chain\t$clock\t[llength $order]\t$first\t$last\t$path_um"
  puts "scan_chains: chain $chain ($clock) [llength $order] flops, $path_um um, $first to $last"
}
close $report

# every scan flop must now sit in exactly one chain
set open 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  set scan_select [$inst findITerm SCE]
  if {$scan_data ne "NULL" && ([$scan_data getNet] eq "NULL" || [$scan_select getNet] eq "NULL")} {
    puts "scan_chains: [$inst getName] left unstitched"
    incr open
  }
}
set distinct [llength [lsort -unique [concat {*}[dict values $chains]]]]
if {$open > 0 || $distinct != $stitched} {
  utl::error FLW 854 "scan_chains: $open scan flops left unstitched"
}
puts "scan_chains: $stitched flops in $chain_count chains"
